=======================================
fe_clk placement and tree
=======================================

The fe_clk domain holds 239 registers and the four port A clock pins of the
two sample buffers (A_CLK and A_BIST_CLK of each). The specification limits
its insertion delay to 3.5 ns at the slow corner, and release 1.1 aims at
3.3 ns or less from the placement and the tree alone, without the ECO's
repeater chains. All runs below start from the RTL and synthesis of commit
543caae (area mapping, sg13g2_buf_4 leaves), in one build folder at four
threads. The plain run is make cts of that commit. The trials ran the same
ORFS place and cts steps in flow variants that reused its synthesis and
floorplan, with the hooks of the working tree. The final run is make
global-route of the commit that takes the change.

The insertion delay is the latest arrival at a fe_clk register or macro
clock pin at the slow corner, taken from the fe_clk port with the func SDC's
derates, as scripts/figures/fe_clk_insertion.tcl takes it. At the tree stage
it is read on 4_cts.odb with placement estimates (the flow's fitted wire RC),
which read lower than the routed layout. Coordinates are die coordinates in
um. The sample buffers stand at x 635 to 1,320 and y 1,247 to 1,690, with
their pins on the north edge of g_sbuf[0] and the south edge of g_sbuf[1],
and the fe_clk pad sits at (140, 1,511) on the west side.

1 Cause of the spread
=====================

In the plain run the domain's sinks spread over x 622 to 1,763 and y 1,113
to 1,789, and 64 of them lay east of the buffer stack. The registers wired to
a sample buffer pin sat along the two pin edges, as they must. Every register
east of the stack has no macro pin, and its other nets run into the core. All
of these crossings are bounded at one core period, so wire length alone placed
them, next to their core ends. The groups that reach east of the stack are
listed in the following table, from the placed database.

================================================ ========== ============= ============= ==============================================
registers                                        count      x             y             pulled by
================================================ ========== ============= ============= ==============================================
epoch_countdown, epoch_pulse, epoch_stb,         28         1,622-1,763   1,113-1,267   MEAS_PERIOD and meas_enable from the register
u_meas_sync                                                                             file, epoch strobe to the east pad
record_index, record_valid, record_source,       44         1,179-1,643   1,570-1,733   block record and toggle to the register file
instant_index, instant_found, sample_index,                                             and the sample reader
block_toggle, block_end, u_mark_sync
u_fe_reset_sync, u_mbist/u_fe_reset_sync         4          1,328-1,715   1,567-1,721   CONTROL.fe_reset in the register file
port A collar fail_flag                          2          1,133-1,336   1,230-1,351   BIST results to mbist_ctrl
================================================ ========== ============= ============= ==============================================

The tree made it worse. The fe clock mux was put at the sinks' centroid,
(1,121.5, 1,564.0), which lies inside g_sbuf[0], and ended at (1,322, 1,470)
at the stack's east end. The clock thus crossed the die from the pad in three
sg13g2_buf_16 stages over 1,024 um and came back west to the worst sink,
pack[8] at (677, 1,746), at 2.872 ns. The mux alone took 0.49 ns, driving
0.132 pF with 0.43 ns of slew.

2 Changes
=========

2.1 Fence
---------

flow/pre_global_place.tcl follows the clock from the pad and fences the
registers that reach no macro pin, 115 of the 239, in one rectangle against
the west face of the buffer stack (x 591.8 to 625.0, y 1,247.4 to 1,689.7,
50% filled), with a 10 um channel at the macro. The registers on a pin stay
free, and their fan-in in the fence now pulls most of them west as well.
flow/pre_cts.tcl removes the fence before the tree, since tree and repair
buffers join no group.

2.2 Scan enable
---------------

Its 12,019 loads are taken off the pad net for global placement and put back
in flow/post_global_place.tcl ahead of the scan enable tree, so the
timing-driven passes have no scan enable net to buffer. Release 1.0 had
stopped there on RSZ-2008 with fences. The first fenced run held the net out
with dont_touch instead. RSZ-2008 occurred in no run here, and no fenced run
was made without one of the two.

2.3 Placer triggers
-------------------

The global placer averages the overflow of its regions without weighting
them. The fence settles within 280 iterations, so the average reached the
routability snapshot value of 0.6 with the core still at 0.95::

          230 |   0.9474 |  2.627317e+06 |   +5.42% |  6.31e-12 |
          230 |   0.2578 |  2.627317e+06 |   +5.42% |  1.96e-08 |  (fe_clk_fence)

The routability passes then ran on a half-spread core and inflated the cells
by 81 and 106% (14% in the plain run). GLOBAL_PLACEMENT_ARGS in
flow/config.mk now sets the timing passes at 45 and 15% and the routability
snapshot and check at 0.43 and 0.2, which brought the inflation to 15.5% and
the legalized wire length to 5.92 m (plain run 5.75 m).

2.4 Clock mux
-------------

The tree builder moves the fe mux, as the root of the macro tree, to the
centroid of the four macro clock pins, inside the stack. In a trial on
fence-b's placement it stood at (566.9, 1,561.1) before clock_tree_synthesis
and at (977.0, 1,468.8) after it, and legalization then put it on the north
edge. Held FIRM it stayed. pre_cts.tcl now puts it in the place of the
register sink nearest the pad and holds it there, so the pad's wire is one
stage of 192 um. The register tree still starts at the centre of the sinks'
box, some 400 um from the mux, so post_cts.tcl gives the mux a sg13g2_buf_16
beside it, which took the mux from 0.44 to 0.21 ns.

3 Tree-stage runs
=================

The runs are compared in the following table. Slack is after the post-tree
repair (the FLW-0970 lines of 4_1_cts), setup at the slow corner and hold at
the slow and fast corners. Hold buffers are those of that repair.

========= ===================================== ======== ========= ========= ============= ======= ========= =======================
run       change                                GPL area setup WNS setup TNS hold WNS      hold    insertion worst sink
                                                         (ns)      (ns)      slow/fast     buffers (ns)
========= ===================================== ======== ========= ========= ============= ======= ========= =======================
plain     543caae                               +13.8%   -0.016    -0.016    0.061/0.042   2,339   2.872     pack[8] (677, 1,746)
fence-a   fence, scan enable dont_touch, mux at +81.4%   -0.072    -0.089    0.069/0.036   2,079   2.324     g_sbuf[1] collar,
          the sinks' box edge nearest the pad                                                                south-east
fence-b   scan enable loads off the net, mux    +105.9%  -0.081    -0.130    0.115/0.020   843     2.232     g_sbuf[1] collar,
          beside the sink nearest the pad                                                                    south-east
fence-c   placer triggers lowered, mux held     +15.5%   -0.024    -0.034    0.091/-0.023  3,049   2.243     g_sbuf[1] collar,
          FIRM                                                                                               south-west
fence-d   fence-c's placement, mux buffer       +15.5%   -0.789    -0.823    0.057/-0.023  3,375   2.054     g_sbuf[1] collar,
                                                                                                             south-west
final     commit df8f3f8, make global-route     +15.5%   -0.789    -0.823    0.057/-0.023  3,375   2.054     g_sbuf[1] collar,
                                                                                                             south-west
========= ===================================== ======== ========= ========= ============= ======= ========= =======================

In fence-a and fence-b the tree builder had moved the mux onto the north
edge of the stack, (943, 1,693) and (976, 1,693), so the pad's wire took two
stages over 710 and 744 um. From fence-c on the sinks' box is x 553 to 1,282
and y 1,205 to 1,776, and no sink lies east of the stack.

The setup misses at the tree are in core_clk logic, not in the fe_clk domain.
fence-c's fast-corner hold miss is the first flop of scan chain 3, reached
from scan_in[3] (-0.02 ns, u_code_store mem_addr[27] SCD), which hold repair
at global route covers. fence-d's -0.789 ns is a chain of 38 rebuffer cells
that repair strung on a loop filter path (u_loop_filter new_carrier_rate[11])
and then left, on the same placement on which fence-c repaired it.

4 Global route
==============

make global-route of the final commit stopped in the stock global route
with 11 overflows (GRT-0116), all in GCells of no capacity at the east,
pin edge of the two west state memories (x 446 to 453, y 677 to 835 and
1,505 to 1,562) and once west of the core (x 310, y 1,476 to 1,490)::

    Metal2          451110        177421           39.33%             0 /  1 /  1
    Metal3          837669        332774           39.73%             1 /  0 /  2
    Metal5         1446841        319406           22.08%             1 /  0 /  8
    Total          3832698       1129046           29.46%             2 /  1 / 11
    [INFO GRT-0018] Total wirelength: 10171267 um

The nets there are lane 0 and lane 2 state memory pins (tie nets of A_BM
and A_BIST_BM) and lane_ctrl nets driven from buffers in the channel
between the state memories and the sample buffers, which the fence and its
logic now share with those pins. The repair stages of global routing (clock
repeaters, repair, final repair) were therefore not run, and neither was
detailed routing.

For a comparison the stock global route was run once more with
-allow_congestion on the plain run's tree database and on the final one, in
separate flow variants, and the insertion delay was read on the global route
estimate in func mode (test_mode and scan_en held at 0) in the same
session. The results are given in the following table.

========= ========== ============= ============== ============================================
run       overflow   wire (m)      insertion (ns) note
========= ========== ============= ============== ============================================
plain     0          9.33          5.136          after the router relaxed fe_clock's NDR
final     11         10.17         3.945          overflow as in make global-route
========= ========== ============= ============== ============================================

In both runs one branch buffer of the register tree drives a wire round
the stack (1.097 pF in the plain run, 0.780 pF in the final one), and the
leaf behind it takes 2.444 and 2.236 ns. In the final run that branch
reaches the port A collar of g_sbuf[1] on the south edge, from a tree that
starts at 1.707 ns. The flow's clock repeaters at global route are made for
such a wire, but they run after the stock global route and so were not run
here.

5 Outcome
=========

The fe_clk insertion delay falls from 2.872 to 2.054 ns at the clock tree
stage and from 5.136 to 3.945 ns on the unrepaired global route, both on
estimates, and every fe_clk sink now lies within x 553 to 1,282 instead of
616 to 1,752. No run reached 3.3 ns on the global route estimate, and the
specification's figure, read on the extracted layout, was not reached by
any run. What limits it is the branch that detours round the sample buffer
stack to the south pin edge without a buffer (2.24 ns in one leaf), which
the fence does not change.

The change also costs. Setup at the tree stage reads -0.789 ns on the loop
filter's rebuffer chain and fast-corner hold -0.023 ns at scan chain 3's
first flop, against -0.016 ns and +0.042 ns in the plain run. The tree's
hold repair placed 3,375 hold buffers against 2,339, most of them on scan
hops in the lanes. The final run's global route overflows by 11, so make
global-route stops at GRT-0116, where the plain run's route with
-allow_congestion ended clean.

The change is not taken, since it stops the flow at global route and
loses setup and hold at the tree. The hooks stand in commit df8f3f8, which
the main line records without its flow files, so the flow keeps no fence
and the mux at the centroid. This counts as the first of the three tries
that the release asks for before the target is listed with its best
figure. The next try should buffer the detour at the tree stage, since the
clock repeaters of the global route stage come only after a clean stock
route.

6 Not done
==========

- No run reached detailed routing or extraction, so the sign-off figure of
  the fe_clk insertion delay was not measured.
- The global route overflow of the final run was not resolved, and the
  global route repair stages did not run.
- RSZ-2008 was never seen here. Every fenced run held the scan enable out
  of the timing-driven passes, so whether the fence alone still triggers it
  was not tried.
- The effect of the fence and of the lowered placer triggers on the
  overflow was not separated.
- make global-route of the plain commit was not run, only its stock global
  route with -allow_congestion.

7 Second try: the mux at the stack's face
=========================================

Run e6 (every clock gate, runs/runs.rst) reached 4.262 ns of fe_clk
insertion on its routed layout, read by a partial sign-off run, with its
worst sink sample[0] of fe_capture. Its tree, read on the tree and routed
databases, shows three causes:

- pre_cts.tcl had moved the fe mux to its sinks' centroid, which
  lies inside the sample buffer stack; legalized, it stood at (1,075, 1,236)
  on the stack's south edge. The pad's wire took three sg13g2_buf_16 stages
  to it, and the port to the mux output took 1.85 ns at the slow corner.
- The small tree of the four sample buffer clock pins and the two port A
  collar gates was rooted there too, so the north collar gate's clock ran
  some 1,030 um round the stack's west face without a buffer.
- Leaves of the register tree's H-tree drove registers on the far side of
  the stack: one leaf north of it drove sample[0] and the enable
  synchronizer south of it, 600 um away, through two clock repeaters of
  the global-route stage, with 1.37 ns of slew at the registers.

The fences of the first try are not used. The changes, in commit f5deca3,
are all at the tree stage:

- pre_cts.tcl puts the fe mux on the line from its sinks' centroid to its
  pad, at the first point that is 15 um clear of every macro and lies on a
  row, and holds
  it FIRM. In e7 that is (618.2, 1,568.7), on the stack's west face, 234 um
  from the pad side of the core; the pad's wire then takes one stage.
- post_cts.tcl gives the mux a sg13g2_buf_16 beside it, and moves each
  buffer of the macro pins' and collar gates' tree to the mux's column at
  the mean height of its loads (three buffers: to y 1,236, 1,468 and
  1,696).
- post_cts.tcl moves each fe_clk register that lies over 200 um from its
  leaf buffer to a new sg13g2_buf_4 at the centre of its group (strays
  within 100 um, up to 8 a group), fed from the net of the same ungated
  tree whose driver is nearest and has fewer than 8 loads, never from
  another such buffer. In e7 that moved 73 of the 154 register tree sinks
  (CTS-0011) in 17 groups, which the H-tree's leaves had left up to about
  330 um from their leaf buffer on e7's tree database.

Run e7 is e6's synthesis and placement, rebuilt in a build folder of its
own at eight threads (1_synth.odb and 3_5_place_dp.odb have e6's SHA-1
sums) with the tree stage of
f5deca3 and the global-route stage of 7fb8de8, which also removes chains of
rebuffer cells (runs/recovery.rst). The insertion delay is the own figure
of scripts/figures/fe_clk_insertion.tcl, on global-route parasitics with
FIGURES_SPEF=estimate at the final global route; at the tree it is the same
reading on placement parasitics, by a script that was not committed.

=========== ================================ ========== ========== =========================================
run         stage                            worst (ns) least (ns) worst sink
=========== ================================ ========== ========== =========================================
e6          tree, placement parasitics       2.661      1.849      fe_capture sample[0]
e6          final global route, estimate     4.489      2.342      fe_capture sample[0]
e6          routed, partial sign-off SPEF    4.262      2.244      fe_capture sample[0]
e7          tree, placement parasitics       2.355      1.427      fe_capture pack[4]
e7          final global route, estimate     2.443      1.408      fe_capture u_meas_sync.q
=========== ================================ ========== ========== =========================================

In e7 no fe_clk net needed a clock repeater at global route, where e6 had
two on the leaf of sample[0]. The tree stage's slack reads setup -0.017 ns
and hold +0.049 ns at the fast corner (e6: -0.017 and +0.013 ns), and the final
global route has no overflow, setup +0.005 ns and hold +0.011 ns.

This is the second try. The clean-checkout make signoff of 7fb8de8, which
holds these changes, read 2.692 ns on its extracted layout (make figures,
worst sink u_meas_sync.q, least 1.309 ns; runs/clean_run_7fb8de8.txt), and
the port skew of every fe_clk port register passed. That figure includes
four clock repeaters that the ECO's first round placed on the net from the
mux buffer to the register tree's root (u_core/fe_clock, which runs from
the stack's west face to its east end), since its far load read 0.247 ns
of slew at the slow corner against the ECO's 0.15 ns. The tree's own
figure, before any ECO, is the 2.443 ns of the final global route above.

In release 1.1, the clean-checkout make signoff of 4d39de5, the ECO judges
a tree buffer's input against 0.40 ns and only clock pins against 0.15 ns
(runs/eco.rst, Section 5), so u_core/fe_clock kept the tree's own
buffering. make figures read 2.292 ns (worst sink u_meas_sync.q, least
1.335 ns; runs/clean_run_4d39de5.txt), and every fe_clk port register's
skew passed (0.484 ns against 0.916 ns at the slow corner). Two single
ECO repeaters stand ahead of two pairs of level-5 register tree buffers
whose inputs were over 0.40 ns; the 16 fe_capture registers below them
arrive at 2.179 to 2.194 ns (runs/release_1.1.rst, Section 2).
