=====================================
Clock tree, routing and the trial GDS
=====================================

The placed trial netlist was taken through a second clock tree, global and
detailed routing, the final report, the stream and the GDS stage with seal ring
and fill, and a sign-off run of the layout and timing checks. The layout that
reached the GDS (route-1) is dirty. It was built before the repair after global
routing worked, and its steps differ from the committed flow in the ways listed
in Section 4. The main line with the committed flow stopped in global routing
(grt-4), so the signed-off database, the ECO and a clean-checkout make signoff
have not been run.

1 Clock tree
============

The first tree (cts-1) left the pad's net to the tree root unbuffered. A buffer
put on it ahead of the tree made the tree builder skip the whole core tree::

    [WARNING CTS-0105] Net "core_clk_core_buffered38861" already has clock buffer
    u_pad_core_clk_clock_buffer38862. Skipping...

The pad buffers now go in after the tree, as a chain of sg13g2_buf_16 from the
core edge to the centre of the loads, one every 500 um (three stages for
core_clk and fe_clk, two for spi_sck). The fe and SPI clock muxes are moved to
the centroid of their sinks before the tree. Trying delay cells in front of a
mux input by inserting and deleting them stopped the estimator::

    [ERROR EST-0104] inconsistent parasitics state

so one cell is inserted and its master swapped. With the sinks of the new RTL
the SPI tap lands 0.099 ns early without a cell; on the first tree it needed a
sg13g2_dlygate4sd1_1 to go from -0.221 to -0.007 ns. The fe tap is 0.016 ns
late.

The register tree had 16 to 17 buffer levels with a buffer every 100 um. With
200 um it has 11 to 12, and the bulk of the core registers moved from 3.2-3.3
to 2.8-2.9 ns at the slow corner, placement parasitics. Four root buffers of
small trees drove 16 loads each against the kit's fanout limit of 8
(clkbuf_0_u_core/spi_clock and three code-window gates). Each is cloned after
the tree, and a check of the new tree finds no clock net over 8.

The tree builder hangs the clock gates on its macro tree, whose leaves run long
wires (about 2,500 um on average). With global-route parasitics those wires,
and H-tree branches that pass round the sample buffers, move the gated
registers' clocks by up to 1.6 ns against placement estimates. That is the
source of the hold misses in Section 2. The tree itself was not changed for it
in this pass.

==================================== ============== =========== ================
tree                                 core registers fe_clk max  SPI tap
==================================== ============== =========== ================
cts-1, a buffer every 100 um         1.96-3.60 ns   3.05 ns     -0.221 ns
cts-1 tree with 200 um, same netlist 2.5-3.5 ns     2.89 ns     -0.010 ns, cell
cts-2, 200 um, new RTL               not measured   not measured -0.099 ns
==================================== ============== =========== ================

The figures are at the slow corner with placement parasitics (flow/
stage_report.tcl and a latency script on 4_cts.odb).

2 Global route
==============

Global routing had no overflow in every run (Metal2 39.6%, Metal3 37.4%,
Metal4 25.6%, Metal5 17.7%). The SRAM antenna diodes (3,480) left no antenna
violation after global routing. The stock repair after global routing fixes one
hold endpoint a pass and routes its nets again each time. On grt-2 it found
2,325 hold endpoints (WNS -1.808 ns) and moved TNS only from -542 to -347 ns
in 25 minutes, so it was stopped. The same steps run with up to 100 repairs a
pass took a copy of that database (grt-3) to the figures below in about 20
minutes:

===================== ================= =================
step                  slow setup / hold fast setup / hold
===================== ================= =================
before repair         -2.921 / -1.803   -0.128 / -1.808
after setup repair    +0.005 / -1.803   +0.645 / -1.808
after hold repair     -0.138 / -0.459   +0.645 / -0.839
===================== ================= =================

In the flow (grt-4), the same hook stopped at its first incremental route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

An earlier grt-4 attempt stopped with EST-0104 because the stock antenna
repair had inserted diodes ahead of the hook's repair_design, so that repair
now runs at the end of the hook. A third attempt lowered the layer reserves to
the uniform 0.3 of fastroute.tcl inside the hook and stopped the same way, so
that change was taken out again. The copy differed from the flow in two ways
that remain suspects: it was loaded from the database, with the reserves and
incremental state that loading gives, and the flow runs one incremental round
of its own (power recovery) just before the hook. The cause is not found.

3 Detailed route and GDS (route-1)
==================================

route-1 is the first tree's database after global routing without repair. The
router finished with no violation after 33.5 minutes on six threads::

    [INFO DRT-0199]   Number of violations = 0.

Antenna repair after routing inserted 389 diodes and routed again, and left no
violation. The final report extracted the wires with the kit's RCX rules, the
stream merged the pads, bond pads and SRAMs, and final-gds added the seal ring
and fill (Activ 8.2% and GatPoly 9.7% of the die as fill) in 211 s.

4 How route-1 differs from the committed flow
=============================================

route-1 comes from commit 6ad635a's scripts with these differences:

* RTL before the soft-reset change (Section 6).
* The first tree: buffers every 100 um and no fanout clones.
* Global routing with SKIP_INCREMENTAL_REPAIR and SKIP_ANTENNA_REPAIR set on
  the command line, so no repair of slew, capacitance, setup or hold after
  the tree.
* The 1,718 scan-enable nets renamed in the global-routed database by a
  one-off script, since their buffers shared their names (fixed at the source
  since).

It is a trial layout, and no figure of it stands for the chip.

5 Sign-off of route-1
=====================

The sign-off command ran its layout, logic and timing checks on route-1 with a
configuration that differs from signoff/lualaba.toml only in [files] (the
route-1 database and GDS, and the synthesized netlist of the old RTL). The
function checks (bench, coverage, mutants, gatesim) and equiv and rtl were left
out, because the RTL changed after route-1. The results are in
runs/signoff_route1.txt.

6 Own checks and the RTL change
===============================

On the clock-tree netlist and on route-1's final netlist, make scan-flush lost
data on chain 2::

    SCAN FLUSH FAIL chain 2 scan_out is x at pattern bit 241, after the chain was loaded

CONTROL's core_reset and fe_reset bits are scan flops on chain 2. While they
shifted ones they cleared the reset synchronizers' flops on the same chain. A
copy of the netlist with those two inputs tied low passed. test_mode now blocks
both soft resets (commit b3102e5). On the placed netlist of the new RTL the
four chains flush in full (2,995, 2,995, 2,995 and 2,994 flops), and the twelve
bench runs pass. On route-1's final netlist xcheck passes (every control output
at its level for 1,000 cycles after reset); bist-netlist and the figures were
run as Section 7 of the README states.

7 Next
======

The repair after global routing became stages of their own, and the frozen
RTL's layout was routed, repaired by ECO and signed off as runs/route_frozen.rst
records.
