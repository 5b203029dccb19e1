=======================================
Clock tree and global route, first pass
=======================================

The placed database of place-5 was taken through clock tree synthesis and
global routing in a separate build folder (make cts, make global-route), at 8
threads. The pass is not closed; it records what the next session starts from.

1 Clock tree
============

The first attempt was stopped: hold repair found 13,858 violating endpoints,
most of them scan_en at the clock gates' and flops' scan-enable pins, whose
input delay the flow SDC sets against an ideal clock edge while the tree is
3 ns deep. The hook now excludes scan_en from hold repair, since every
sign-off mode fixes scan_en by case analysis. -balance_levels was tried and
the tool answered::

    CTS-0132 -balance_levels is obsolete

The tree builder put both test clock muxes' core_clk inputs on a leaf of its
macro tree. The hook moves each to a tap nearer its own domain's registers::

    FLW-0971 ... u_fe_clock_mux.u_mux/A1 moved from clknet_leaf_0_core_clk_core
    to clknet_1_0_1_core_clk_core_regs, fe_clk registers from 0.424 to -0.004 ns
    after the core mean

The SPI side went from -0.692 to -0.215 ns, still outside the specification's
0.1 ns. The final tree stage took 374 s and inserted 1,911 hold buffers.

2 Global route
==============

Global routing had no overflow once Metal2, Metal3 and Metal4-5 had
adjustments of 0.65, 0.5 and 0.15; usage was 39.6, 37.5, 25.4 and 17.6% on
Metal2 to Metal5, 9.40 m of wire. Its own hold repair stalled (2,505 endpoints,
10 iterations in 12 minutes), so the final run skipped incremental and antenna
repair.

3 Figures
=========

Slack in ns at the slow and fast corners.

========== ============================ ================= ===============
stage      view                         setup WNS         hold WNS
========== ============================ ================= ===============
CTS        flow SDC, scan_en hold out   +0.052 / +0.619   +0.051 / -0.017
CTS        func                         -3.406 / -2.252   +0.051 / -0.037
CTS        bist                         +0.052 / +4.589   +0.142 / +0.048
global     func, no repair              -4.460 / -2.532   -1.230 / -1.572
========== ============================ ================= ===============

The func view's setup misses at CTS are two scan-chain joins between clock
domains (scan data pins of spi_slave hold_data[6] and a port A collar), which
the func SDC still times; without them core_clk is at +0.052 ns and spi_sck at
+0.054 ns. Clock latency at the slow corner grew from 1.85-3.85 ns (core_clk)
and 1.61-2.94 ns (fe_clk) after the tree to 2.11-5.29 and 2.04-4.42 ns with
global-route parasitics, so fe_clk then breaks its 3.5 ns limit. The causes
seen on the worst path are the unbuffered wire from the core_clk pad to the
tree root (0.33 pF, 1.05 ns; CTS-0116 skips the pad's net), the fe clock mux
placed near the north centre (1.04 ns on its output) and a 0.446 pF fe_clk
branch whose leaf buffer takes 1.06 ns.

4 Next
======

Buffer the pad-to-root wires, place each clock mux beside its domain's tree
root, repair the tree at global route before hold, release the scan joins
between clock domains in the func SDC, and only then route in detail.
