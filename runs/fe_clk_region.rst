=========================
fe_clk fences, first runs
=========================

The fe_clk tree was over the specification's 3.5 ns insertion delay on every
routed layout, with its worst sink a port A collar register that the placer
had left some 500 um from the rest of the domain. The flow was run to the
clock tree with the fe_clk registers held in fences beside the sample buffers
(flow/place_regions.tcl, PLACE_REGIONS=1), in a separate build folder at 2 to
4 threads, from the working tree's RTL. A run of the same netlist without
fences gives the comparison.

1 One region of three rectangles
================================

The first hook put all 239 registers in one region, a band 22.68 um thick up
the west face of the buffer stack and along both pin edges. The global placer
spread the group over the bounding box of the three rectangles, so after global
placement 207 of the registers lay over the sample buffers, up to 224 um from
the band, and detailed placement gave up::

    [ERROR DPL-0017] cannot place instance u_core/u_fe_capture.instant_index\[6\]$_DFFE_PN0P_.

Its global placement also ended at 6.72 m of HPWL against 5.26 m without a
region. The hook now builds three fences of one rectangle each, one for each
port A collar along its buffer's pin edge and one for every other fe_clk
register against the stack's west face.

2 Timing-driven placement
=========================

With the three fences, the timing-driven placer's second rebuffering pass
stopped::

    [CRITICAL RSZ-2008] buffering pin u_pad_scan_en/p2c: wire step options empty

The fenced variant of the flow therefore turns GPL_TIMING_DRIVEN off. Global
placement then completed, every register stayed in its fence and no other
cell entered one.

3 Figures
=========

The insertion delay is the own fe_clk figure at the slow corner on a plain
global route of each tree database (estimated parasitics). The fenced figure
was read on a copy of the tree stage with the post-tree repair left out, since
that repair is not part of the clock tree.

======================= ================= ================= =================
figure                  det_a (older RTL) no fences         fences
======================= ================= ================= =================
fe_clk insertion (ns)   5.079             4.357             3.190
fe_clk tree depth       4-5               4-5               3-4
fe_clk leaf buffers     58                46                37
clock mux at (um)       (1086.3, 1425.8)  (1087.4, 1445.7)  (710.1, 1452.5)
global place HPWL (m)   n/a               5.26              5.13
placed setup WNS (ns)   n/a               -2.358            -8.119
tree setup WNS (ns)     n/a               +0.115            -1.942
global route overflow   0                 0                 77
======================= ================= ================= =================

The fenced figure passes, with its worst pin now g_sbuf[1]'s A_CLK. The
fenced run is not usable as it stands: without timing-driven placement the
placed slack is 6 ns worse, the tree stage ends at -1.942 ns, and the
unrepaired global route has 77 overflow and 12.3 m of wire against 9.57 m.
It is not yet known how much of this comes from the fences and how much from
timing-driven placement being off. Nothing after the clock tree was run.

4 Outcome
=========

The fences are not taken. The hook (flow/place_regions.tcl, PLACE_REGIONS=1)
stands in commit 1579769 and was removed in the next commit, so the flow
keeps its timing-driven placement and no fence. fe_clk insertion stays an
open own-check figure. The next try should keep timing-driven placement and
work round RSZ-2008 (for example by buffering the scan_en pad net before
global placement), and move the fe clock mux to the pad side of the
capture fence rather than to the centroid of its sinks.
