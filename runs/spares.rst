=======================================
Spare cells
=======================================

Release 1.2 places clusters of spare cells after global placement
(specification, Section 5.4). The runs below are make place, make cts and
make global-route at four threads in a separate checkout, with
flow/spare_cells.tcl and flow/post_global_place.tcl as committed in 572c5d8. The tree and global-route runs also
carried one local change to flow/post_cts.tcl, described in Section 2, which
is not committed. Release 1.1's figures are those of its clean-checkout run
of 4d39de5, whose synthesis, floorplan and global placement are the same, as
the unit centroids of both runs agree to the micron.

1 Placement
===========

The hook placed 78 clusters and left out the three grid points inside the
sample buffer stack::

    [INFO FLW-0957] Spare cells: 78 clusters of 18 cells (272 um2) on a 9 x 9 grid, 1404 cells in all
    [INFO FLW-0957] Spare cells: grid points without a legal spot: x1y4, x2y4, x3y4

The cells by kind are given in the following table, as make spare-list
counted them on 3_place.odb (runs/spare_clusters.txt).

========== ================ ============ ========
kind       cell             per cluster  in all
========== ================ ============ ========
nand2      sg13g2_nand2_2   3            234
nor2       sg13g2_nor2_2    3            234
inv        sg13g2_inv_2     2            156
mux2       sg13g2_mux2_1    1            78
a21oi      sg13g2_a21oi_1   1            78
o21ai      sg13g2_o21ai_1   1            78
xor2       sg13g2_xor2_1    1            78
xnor2      sg13g2_xnor2_1   1            78
dfrbpq     sg13g2_dfrbpq_1  2            156
buf        sg13g2_buf_4     1            78
tielo      sg13g2_tielo     1            78
tiehi      sg13g2_tiehi     1            78
total                       18           1,404
========== ================ ============ ========

The farthest point of the standard-cell area from a cluster centre is at
(0, 274) um from the core's lower-left corner, on the west edge below the
south state memory, 195 um from cluster x0y1. The list samples every third
row every 10 um and at its ends, so the true figure can be up to about 8 um
higher. The spare cells take 21,228 um2.

Detailed placement legalized the logic around the clusters with no
overlap, and its displacement stayed as in release 1.1 (average 2.4 um,
maximum 195.0 um). The placement figures of both runs are compared in the
following table, from the flow's summary lines (FLW-0960, FLW-0961) and the
first legalization's report.

=================================== ============== ==============
figure                              release 1.1    with spares
=================================== ============== ==============
placed cells                        73,387         74,791
cell area (um2)                     1,418,113      1,439,342
utilization                         54.3%          54.7%
legalized HPWL (um)                 5,770,719      5,777,658
slow corner setup WNS, ideal clocks -2.824 ns      -2.824 ns
slow corner setup TNS, ideal clocks -60.632 ns     -56.994 ns
=================================== ============== ==============

make floorplan-check fails on the spare flops, which are plain flops by
design. The chains themselves are those of release 1.1::

    FAIL  flop spare_x8y1_dfrbpq_1 is a sg13g2_dfrbpq_1, not a scan flop
    FAIL  151 more flops are not scan flops
    ok    4 chains of 3035 3035 3034 3034 flops from scan_in to scan_out

An earlier placement of the same hook with 22 cells a cluster and a search
within a third of a pitch placed 66 clusters (1,452 cells), and left a point
at (948, 1,034) um, beside the sample buffer stack, 220 um from every
cluster. The smaller mix and the search within half a pitch replaced it.

2 Clock tree
============

The tree builder ran with the spares present and found the same 10,733 sinks
on 82 clock nets as in release 1.1. No spare flop is a sink, and make
spare-list passes on 4_cts.odb, which includes the test that no spare flop
is on a clock net. The spare flops keep dont_touch. The tree builder never
reconnects them, since their clocks are tied, so ODB-0370 does not arise.

The first tree run stopped in flow/post_cts.tcl, whose sweep of buffers
without loads tried to delete the spare buffers::

    [INFO FLW-0963] Buffers without loads: spare_x0y6_buf_0 (sg13g2_buf_4) deleted
    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_x0y6_buf_0

With the sweep made to pass over dont_touch instances (the local change of
this record), the stage ended. The figures of both runs are compared in the
following table, from the FLW-0970 lines at the end of the tree stage.

=================================== ============== ==============
figure                              release 1.1    with spares
=================================== ============== ==============
clock sinks                         10,733         10,733
hold buffers inserted               1,471          1,435
buffers without loads deleted       11             12
slow corner setup WNS               -0.017 ns      -0.004 ns
slow corner hold WNS                +0.139 ns      +0.114 ns
fast corner setup WNS               +0.606 ns      +0.608 ns
fast corner hold WNS                +0.049 ns      -0.036 ns
=================================== ============== ==============

The fast-corner hold miss of -0.036 ns appears after the legalization that
follows hold repair, which ended at +0.050 ns. Its endpoint was not traced.

3 Global route
==============

The global route of the stock step (5_1_grt.log) is compared with release
1.1's in the following table. Neither has overflow, and the router cleared
its first overflow in 12 extra iterations, against 23.

=========== ============== ============== ============== ==============
layer       usage 1.1      usage spares   overflow 1.1   overflow spares
=========== ============== ============== ============== ==============
Metal2      41.84%         40.59%         0              0
Metal3      39.49%         38.56%         0              0
Metal4      25.68%         25.96%         0              0
Metal5      18.68%         17.75%         0              0
total       27.98%         27.36%         0              0
=========== ============== ============== ============== ==============

Total wire length is 9,562,989 um against 9,747,108 um, over 79,148 routed
nets against 79,057. The largest net degree in the router's log rose from 17
to 31. Each cluster's low tie net has 33 pins.

scripts/congestion_png.py was run on both 5_1_grt_unrepaired.odb files,
with its picture kept outside the repository. Both peak at 100% of all
layers near the north code memory row's pin face, with no gcell over
capacity, but the layout with spares has 1,209 gcells at 80% or more
against 607. To see whether these lie at the clusters or on the two kept
paths, the demand from the route guides (tracks that cross each gcell's
edges, all layers) was summed by a scratch script over two sets of 7.2 um
gcells in both layouts. The sets are the gcells within 50 um of a cluster
centre and those within 50 um of the keep-out lines of the sample word and
the epoch loop. The following table gives the result.

=================================== ========= ============== ==============
gcells                              count     mean 1.1       mean spares
=================================== ========= ============== ==============
within 50 um of a cluster           11,804    14.64          14.35
within 50 um of a kept path         8,524     15.99          16.10
=================================== ========= ============== ==============

The maximum is 36 tracks in every set and layout. The clusters thus raise
no demand around them, and the kept paths carry 0.7% more. The added
gcells at 80% or more lie elsewhere and were not located further.

The repair stages after the stock step ran to 5_1_grt.odb. make spare-list
on that database gives the same list as on 3_place.odb, so every spare is
still in place, tied and dont_touch. The slack after the last repair is
compared in the following table, from the FLW-0984 lines of the final
repair. The spares change the placement of the logic slightly, and the
differences have not been traced to them.

=================================== ============== ==============
figure                              release 1.1    with spares
=================================== ============== ==============
slow corner setup WNS               -0.551 ns      -0.193 ns
slow corner setup TNS               -4.287 ns      -1.154 ns
slow corner hold WNS                +0.201 ns      +0.196 ns
fast corner hold WNS                +0.048 ns      -0.084 ns
fast corner hold TNS                0              -0.084 ns
=================================== ============== ==============

4 Sign-off, early
=================

signoff run --early on 3_place.odb passes lock, sdc and exceptions, and
fails constrained on the spare flops alone::

    FAIL  constrained  22 of 26 items passed, 94 s
            fail clock/func: 156 register clock pins have no clock: spare_x0y0_dfrbpq_0/CLK, ...
            fail clock/shift: 156 register clock pins have no clock: ...
            fail clock/bist: 156 register clock pins have no clock: ...
            fail registers: 156 registers are clocked in no mode: spare_x5y1_dfrbpq_1/CLK, ...

A register whose clock is tied is unclocked for the timer, and the
configuration has no entry that admits one. A spare flop clocked by core_clk
would pass, but it would then be a sink of the tree, and so could not keep
dont_touch (ODB-0370), and would add clock power.

report_check_types -max_fanout -max_capacitance -max_slew on 3_place.odb with
the slow Liberty and the flow SDC lists no spare pin. The low tie net of 32
loads is over the kit's fanout limit of 8, but the timer does not judge
constant pins. The sign-off's electrical check was not run.

5 Checks of the list
====================

make spare-list was seen to fail on three bad inputs. Release 1.1's
3_place.odb, which has no spares, gives::

    spare_clusters: no spare cells in .../3_place.odb

A copy of a spare database with one gate freed, its input taken off the tie
net and a mux left PLACED gives::

    FAIL  spare_x0y0_nand2_0/A is not on its cluster's tie net
    FAIL  spare_x0y0_nand2_0 is not dont_touch
    FAIL  spare_x4y4_mux2_0 is PLACED, not FIRM

The earlier placement of Section 1 gives::

    FAIL  point (948, 1034) um of the standard-cell area is 220 um from the nearest cluster, over 200 um

6 What followed
===============

The runs above were made with the hook of 572c5d8. Its tie loop passed over
pins of the CLOCK type, so the spare flops' clock pins were left unconnected
rather than tied low, as Sections 2 and 4 assumed. The timer reads both
alike: a register without a clock. The following changes answer the
objections of this record.

* flow/post_cts.tcl passes over dont_touch buffers in its sweep of buffers
  without loads, and the ECO's tie-cell step passes over dont_touch tie cells
  (3dfc7bf). The same ODB-0362 stop was met in run x1 of the
  whole flow (runs/runs.rst).
* scripts/check_floorplan.tcl leaves the spare flops out of the scan-flop
  rule and counts them apart (2857bc3).
* The spare flops take core_clk at the root net of its tree, with data low
  and reset high, and are not dont_touch (2857bc3). With set_case_analysis 0
  on their clock pins, check_setup -no_clock still listed the 156 pins, so
  case analysis does not answer the constrained check. With the flops on
  core_clk_core, check_setup -no_clock -unconstrained_endpoints on a placed
  database read clean (a script outside the repository). The flops are then
  156 more sinks of the tree. make spare-list now requires a clock on every
  spare flop and no scan pins.

The fast-corner hold endpoint of Section 3 was not traced; the flow's hold
repair after global route and the ECO's rounds run on it in the release
run. Detailed routing, the ECO, DRC and LVS of a layout with spares are in
the release run's record (runs/release_1.2.rst).

7 Tie nets of at most 8 inputs
==============================

In the clean-checkout run of 1f2adb1 each cluster had one tielo for its 30
low inputs, and the sign-off's parasitics check read two of those nets,
spare_x4y3_low and spare_x0y6_low, with partial parasitics (the release
1.2 record, Section 6.2). The routed database's own wires of
spare_x4y3_low were read by a scratch OpenROAD session (dbWireDecoder on
5_2_route.odb of that run): a Via2 from the tielo's Metal3 run lands at
(1474.08, 1229.34) um in the middle of a Metal2 segment from y = 1226.82 to
1230.18 um, and the extraction's resistor network joins the via to the
segment's upper half only. Its network then holds the tie cell and the
a21oi's two inputs at the top end, and the other 28 inputs apart. The
drawn wires are whole; the network that the timer reads is not.

Two changes followed (7534514):

* Each cluster has four tielo cells, each on a net of its own with at most
  8 inputs, the Liberty fanout limit, taken from the nearest spares
  (spare_<cluster>_low_<n>); the tiehi keeps the two reset pins
  (spare_<cluster>_high_0). make spare-list fails on a tie net with more
  than 8 inputs or with a driver that is not a tie cell of its value.
* Each ECO round lists the nets of its extraction whose pins do not form
  one resistor network (flow/spef_split.py) and routes them again; when
  timing needs no repair, in a round of their own. On the ECO input of
  1f2adb1's fifth round the script lists exactly the two nets above, and
  make spef-split-selftest checks it on a hand-written SPEF and sees it fail
  on an unread resistor line.

The hook was run on a scratch copy of 1f2adb1's 3_3_place_gp.odb with its
spares removed. It placed the same 78 clusters, now of 21 cells (294 um2),
1,638 cells in all (1,248 spare gates and flops and 390 tie cells), and
left out the same three grid points. Cluster x0y0's low nets took 8, 8, 6
and 8 inputs. make spare-list's script passed on it, farthest point
195 um, and failed on a copy whose four low nets of x0y0 were merged into
one::

    FAIL  spare_x0y0_low_0 has 30 inputs, over 8

In the clean-checkout run of 7534514 the hook placed the same 78 clusters
of 21 cells, and no ECO round's extraction split a net (the release 1.2
record, Section 2). runs/spare_clusters.txt and runs/spares.png are made
by make spare-list's script and make spare-picture's script from that
run's 3_place.odb: 78 clusters, 1,638 cells (22,927 um2), farthest point
of the standard-cell area 195 um from a cluster centre, at (0, 274) um.
