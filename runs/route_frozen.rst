=====================================
Routing the frozen RTL
=====================================

The frozen RTL's clock tree (cts-3) was taken through global routing with
repair, layout fixes found on the trial layout, detailed routing, the ECO
stage, the final GDS and the whole sign-off run. All runs are at eight
threads from the committed flow.

1 Repair after global routing
=============================

The repair hook inside the global-route step stopped twice (grt-4)::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232

The error came from the resizer's own incremental routing during
repair_design, with the global router's state of the same session. The same
script on the written database had finished on the trial netlist (grt-3).
The stock step now only routes and its database is kept as
5_1_grt_unrepaired.odb; flow/grt_repair.tcl loads a written database and runs
repair_design, setup repair, hold repair at 100 fixes a pass and antenna
repair, each followed by legalization and an incremental route (grt-5).

2 Layout fixes ahead of repair
==============================

The drc check on route-1 found three faults of the layout itself, and the
clock figures found a fourth. flow/grt_fixes.tcl mends them on the written
global route, ahead of the repair (grt-6).

* NW.b1 (209 markers): rows began 2.18 um from the west state memories, so a
  cell's NWell stood 1.715 um from the macro's NWell on another net. A
  placement blockage over the first site column beside each macro moved 337
  cells one site away.
* TV1.a and TV1.b (33 markers): where a macro grid's Metal5 stripe crosses a
  row rail under a TopMetal1 stripe, the rail's via stack ended in a TopVia1
  row that overlapped the stripe's own. The 10 rail TopVia1 rows beside a
  macro grid via are removed; the stripe joins the rail's Metal5 landing.
* Clock branches round the sample buffers: the fe_clk tree had its level-4
  buffers below the sample buffer stack and their leaf buffers above it. The
  branches detoured round the stack with no buffer; at global route their
  leaf buffers saw 3.75 ns of slew and the collar registers' clock arrived
  at 5.35 ns. flow/clock_repeaters.tcl puts an sg13g2_buf_16 every 250 um on
  a path beside the macro for each clock net with a load over 0.3 ns of slew
  (33 repeaters on 12 nets, eight of them in the fe_clk tree).

The fourth fault, metal density, lies in the fill (Section 5).

3 Layers of the later sessions
==============================

The first detailed route of grt-6 counted 41,350 violations after its first
pass, against 30,360 on route-1. The picture of the repaired global route
(scripts/congestion_png.py) showed 19,352 gcells over capacity, where the
stock route had none, and about 50,000 tracks of demand moved from Metal4
and Metal5 to Metal2 and Metal3. A session that loads a global-routed
database starts with the router's default layers and no reserves, so the
incremental routes of the layout fixes and of every repair ran without
fastroute.tcl and the reserves of pre_global_route.tcl. The run was stopped.
flow/layer_reserves.tcl now sets both in each such session, and the repair
stage ends with a whole global route (grt-7), which reported no overflow but
moved setup to -1.871 ns::

    [INFO FLW-0985] Global route after the final global route: slow corner setup WNS -1.871 ns, TNS -33.827 ns, hold WNS -0.113 ns, TNS -0.710 ns
    [INFO FLW-0985] Global route after the final global route: fast corner setup WNS 0.695 ns, TNS 0.000 ns, hold WNS -0.381 ns, TNS -18.665 ns

flow/grt_final.tcl repairs setup and hold once more on that route (grt-8)::

    [INFO FLW-0984] Final global route after hold repair: slow corner setup WNS 0.012 ns, TNS 0.000 ns, hold WNS 0.008 ns, TNS 0.000 ns
    [INFO FLW-0984] Final global route after hold repair: fast corner setup WNS 0.695 ns, TNS 0.000 ns, hold WNS -0.260 ns, TNS -0.623 ns

The five fast-corner hold misses left are scan data pins (SCD) in the flow
view, where scan_en is free. Its incremental routes leave 4,196 gcells with
one layer over capacity in the picture (runs/congestion.png), most of them
Metal2 beside the west memories and in the centre east of the sample
buffers; the peak over all layers is 108%.

4 Detailed routing
==================

Detailed routing of grt-8 (route-2) at eight threads took 1,836 s. The first
pass left 32,481 violations (30,360 on route-1), the second 8,753, and the
seventh none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Antenna repair then inserted 40 diodes and one more route left no violation;
the whole step took 41 minutes. The final report extracted the wires with
the kit's rules.

5 ECO on the routed database
============================

make eco (flow/eco.tcl) read route-2 with its extracted wires at both
corners. The extracted timing was well off the global-route estimate::

    [INFO FLW-0990] ECO before: slow corner setup WNS -3.685 ns, TNS -52.482 ns, hold WNS -0.305 ns, TNS -0.914 ns
    [INFO FLW-0990] ECO before: fast corner setup WNS 0.725 ns, TNS 0.000 ns, hold WNS -0.537 ns, TNS -136.515 ns

The worst setup path ran through a nand2_1 in the register file's read
multiplexer that drove 0.689 pF with 6.45 ns of slew, a net that the whole
global route of grt-7 had made long after repair_design had run; grt_final
repairs only setup and hold. The ECO's repair_design resized 65 cells and
inserted 24 buffers, setup repair resized 34 more (-0.189 ns left on four
endpoints in its own view), and hold repair inserted 1,918 hold buffers,
mostly at the fast corner. With unchanged cells locked, 4,175 nets were
routed again; detailed routing ended with no violation, antenna repair added
57 diodes and routed once more, and fill followed. The ECO variant's final
report and stream wrote eco/6_final.odb and eco/6_final.gds, and make
final-gds added the seal ring and fill in 4 minutes 20 seconds.

The chip after the ECO holds 102,164 standard cells (fill, pads and covers
left out) of 1,759,280 um2, with 9 macros of 1,181,251 um2, which is 61.4% of
the 4,787,300 um2 core.

6 Whole sign-off run
====================

`signoff run signoff/lualaba.toml -j 8` ran every check on the ECO database
and its sealed, filled GDS in 58 minutes, in the func, shift and bist modes
at the slow, typical and fast corners. The design is flat, so its timing is
the flat timing of the chip. runs/signoff_final.txt has the report and
runs/paths_final.txt the worst path of each group, mode and corner.

=========== =============================================================
result      checks
=========== =============================================================
pass        lock, design, size, structure, bench, equiv, crossings,
            coverage, antenna, placement, grid, parasitics, corners,
            macros, power, gatesim, ir, mutants, exceptions, sdc, rtl,
            lvs, goals
open        constrained (scan_out output delay in func and bist, tool)
fail        slack, electrical, clocks, drc (one NW.b1), routing
            (bond pads on TopMetal2), record (no runs/signoff.csv row)
=========== =============================================================

The following table compares the trial layout with this one.

==================================== ================ ====================
figure                               route-1 (trial)  ECO database
==================================== ================ ====================
setup, func, slow                    -10.165 ns       -1.593 ns
hold, func, fast                     -1.044 ns        -0.091 ns
slew pins over, func, slow           658              173
capacitance pins over, func, slow    248              138
clock pins over 150 ps, typ          7                1
DRC markers counted                  not finished     1 (NW.b1)
density                              M2.j, 47 windows none
fe_clk insertion, slow               3.927 ns         4.387 ns
==================================== ================ ====================

Every miss stands in signoff/pending with its figure and cause. The kit's
extra DRC rules were not run (decks.extra_rules is false).

7 Own checks on the final netlist
=================================

make scan-flush flushed all four chains (2,995, 2,995, 2,995 and 2,994
flops) at the shift period in 376 s. make xcheck found every control output
at its level, and the scan_out pads at z, for 1,000 core cycles after reset.
make bist-netlist passed its 15 runs, each in 10,250 cycles, with each
faulty memory flagged alone. make figures gave 61.4% utilization, chain
spread of one flop and DC EM ratios of at most 0.209 (Metal1), and failed
fe_clk insertion at 4.387 ns against 3.5 ns (runs/figures_final.txt).

8 Next
======

A second ECO round on the ECO variant's own extraction, for the host read
paths, the long nets and the memory BIST pins; the well strip one row beyond
each macro end; an own fe_clk tree with its branch point beside the sample
buffers; and a whole make signoff from a clean checkout, which has not run.
