=====================================
Power and area recovery, first pass
=====================================

Release 1.0 draws 82.6 mW at the workload, of which the clock tree takes
49.8 mW and the registers 30.5 mW, and its routed core holds 102,205 cells
(runs/power_area.rst). This record follows the changes made for release
1.1, each judged after the clock tree or at global route, in build folders
of their own at eight threads. Slack is the flow's own reading at the slow
corner after the post-tree repair (the FLW-0970 lines of the tree stage's
log), with estimated parasitics. None of these runs is a sign-off run.

1 Synthesis
===========

The flow's mapping call (ORFS's area script with a delay target, which
buffers and sizes) gave 81,628 cells, of which 6,869 were pass-through
buffers of kept modules and 8,429 were ABC's own buffers that the floorplan
stage removes again. Each variant below was synthesized from the release
RTL with flow/config.mk otherwise unchanged.

The variants are compared in the following table.

======== ================================================ ======= ============
variant  mapping                                          cells   area (um2)
======== ================================================ ======= ============
s1       stock area script, no delay target                81,628  3,211,981
s2       map -B 0.9, sizing, no buffering                  76,998  3,162,660
s3       &nf, no delay target, no buffering or sizing      63,070  3,116,173
s5       s3 and no pass-through buffers (SYNTH_INSBUF 0)   59,268  3,088,580
e2       s5, carrier_nco and code_nco on the stock script  62,251  3,105,336
======== ================================================ ======= ============

s1 gives the flow's own count, made with the delay target, so the target
was not what made the cells. s5 was taken through placement and the tree
(run e1 in Section 2): the only endpoints that failed after the post-tree
repair were the NCOs' phase sums (12 in carrier_nco, 8 in code_nco, -0.67
ns before hold repair), whose adders the area mapping made into ripple
chains. Those two modules are mapped first with the stock script and its
delay target (flow/synth.tcl, ABC_DELAY_MODULES), and the rest with &nf
(flow/abc_area.script).

2 Clock tree
============

Every leaf buffer of release 1.0 was sg13g2_buf_16 for at most eight
registers, because the tree builder derates each buffer's load limit to 1%
by default and so picks the strongest. Those 2,032 leaves took 27.0 mW,
and 1,606 dummy loads 3.4 mW more. The runs below share the placement of
s5's netlist (run e1), stitched by clock root as in 1.0, and differ only in
the tree builder's buffer list.

The tree variants are compared in the following table (latest sink at the
slow corner, post-tree hold buffers).

=== =========================== ============ ================ ============== ============
run leaves and dummy loads      leaf buffers latest sink (ns) setup WNS (ns) hold buffers
=== =========================== ============ ================ ============== ============
1.0 stock list, dummy loads     buf_16 2,032 3.08             +0.017         1,426
e1  buf_2 first, dummy loads    buf_2 1,988  3.59             -1.222         3,361
c2  buf_2 first, no dummy loads buf_2        n/a              -1.240         3,291
c3  buf_4 first, no dummy loads buf_4 1,988  3.36             -1.293         2,510
c4  buf_8 first, no dummy loads buf_8        n/a              -1.404         2,514
=== =========================== ============ ================ ============== ============

The tree above the leaves is sg13g2_buf_16 in every run (1,392 buffers).
The setup misses of e1 to c4 are the NCO sums of Section 1, made worse by
hold buffers on the same paths. sg13g2_buf_4 leaves are taken: a quarter
of the leaf's internal power of 1.0 for 0.28 ns more insertion delay, and
fewer hold buffers than sg13g2_buf_2.

3 Scan hops between clock gates
===============================

The post-tree hold buffers of c3 sat almost all on scan data pins. Of the
11,975 hops of the four chains, 4,697 joined flops under different clock
gates and carried 1,727 hold buffers, while the 7,278 hops inside one
gate's subtree carried none. The subtrees of two gates differ in latency by
up to 0.7 ns at the fast corner. The stitch now walks each gate's flops
together within each clock root (flow/scan_stitch.tcl), which leaves 71
gate changes in the four chains.

Run e2 is the whole change so far (Sections 1 to 3) from synthesis: 75,461
cells placed, setup WNS -0.007 ns and hold met after the tree, 678
post-tree hold buffers.

4 Global routing of e2
======================

The unrepaired global route of e2 stopped on 17 overflowing gcell edges::

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal2   451110   181366   40.20%   0 /  4 /  4
    Metal5  1446841   266640   18.43%   2 /  0 / 13

All of them lie in one column of gcells at x = 446 to 454 um over the
south-west state memory, and their nets are tie nets and the sample word's
fan-out. A BIST mask pin of the north-west state memory at (493.5, 1701.5)
um had its tie cell at (820.8, 1241.1) um, across the sample buffers. The
floorplan step makes one tie for every tied pin before the macros are
placed, and global placement leaves many of them far from their loads. The
tie cells are now made again after global placement, one for up to eight
loads in a 20 um square, beside the first of them (flow/tie_cells.tcl).
That makes 2,065 tie cells into 809 on the same placement.

The SRAM antenna diodes skip inputs held by a tie cell, whose output
diffusion ends that short net (1,231 of 1.0's 3,902 diodes). The final
antenna repair at global route keeps a 10% ratio margin, since the kit's
deck without its diode credit read one mux2 of 1.0 at 200.9 against 200
(runs/antenna_strict.rst).

5 Clock gates in the RTL
========================

Registers that load only at an epoch, a host write or a BIST run were
clocked every cycle in 1.0 behind load-enable multiplexers. Each unit's
change is one commit, checked by the bench, coverage and mutants of the
sign-off before it was taken. The gates are sg13g2_slgcp_1 through the
clock_gate wrapper, with scan_en on the test enable as in 1.0.

The gates, their enables and the flops behind them are listed in
runs/clock_gating.rst, 43 gates over about 5,000 flops in all.

Run e4 added the first three to e2 and stopped at global route on 8
overflowing edges in the same column, from the same tie nets (net849, a
BIST mask pin's tie). Its tree stage read setup WNS -1.046 ns on lane 0's
measurement offset sum into meas_words (-0.112 ns before hold repair),
so lane_ctrl joined the delay-mapped modules.

6 Run e5
========

Run e5 holds every change above with the gates of the discriminator, the
memory BIST, the host interface and the code store (the lane_ctrl,
context_io and correlator gates came later). Its figures are given in the
following table.

=================================== ==========================================
stage                               figure
=================================== ==========================================
synthesis                           62,135 cells (sign-off size check)
placement                           73,377 cells, 1,402,939 um2, 54.0%
tie cells                           2,065 made again as 817
tree                                setup +0.002 ns, hold met, 1,437 hold buffers
global route, unrepaired            no overflow
repair after global route           setup -0.012 ns, hold met, no overflow
=================================== ==========================================

Its first global route still failed once after the repair, on a single
edge in the column of Section 4, now for an fe pad's net (fe_q_0_core
from the pad at (314.4, 1222.0) um to fe_capture). In that column over the
turned state memories the TopMetal1 stripes' via stacks to the macros'
Metal4 supply pins leave Metal5 no horizontal track, so no signal can cross
those macros, yet the router took them as free. Metal5 over the turned
memories is now closed to it in every routing session
(flow/layer_reserves.tcl), and the repeated run routed with no overflow.

Detailed routing of e5 ended with no violation in 33 minutes (1.0: 52).
Its routed database, before any ECO round, was read by a partial
sign-off run (signoff run --only parasitics, power, slack, clocks,
electrical, size, on the base 6_final.odb) and by make figures
(fe_clk insertion and utilization on that run's extraction). The
power at the workload is given by group in the following table, from the
sign-off's per-instance power at the typical corner with the workload
activity of its own simulation of e5's netlist.

============== ========== ==========
group          1.0 (mW)   e5 (mW)
============== ========== ==========
clock tree     49.78      15.05
registers      30.55      15.77
combinational  2.10       2.16
clock gates    0.07       0.11
memories, pads 0.20       0.20
total          82.62      33.28
============== ========== ==========

The groups of e5 are summed from the instance table by cell kind (clock
buffers by name, registers, gates, macros, pads), which is close to but
not the same rule as Section 2 of runs/power_area.rst. The other figures
of the run are the following: 83,027 routed core cells at 57.7%
utilization, fe_clk insertion 3.350 ns (worst pin fe_capture's
buf_addr[4]), setup -0.986 ns at one endpoint, hold -0.052 ns at five, 94
slow-corner slew pins and 79 capacitance pins over their limits, and 23
clock pins over 150 ps at the typical corner. Every miss is of the kinds
that the ECO rounds mend (runs/eco.rst): a net from context_io's
host_read_data to the register file detoured to 788 fF, the state
memories' DIN inputs on detoured nets, and one fe_clk branch round the
sample buffers with 937 ps of slew.

The ECO stage of e5 (make eco, three repair rounds as in 1.0) judged its
rounds as follows::

    ECO round 1: setup -0.986 ns, hold -0.052 ns, 104 slew, 89 capacitance, 24 fanout pins
    ECO round 2: setup -0.154 ns, hold -0.312 ns, 16 slew, 12 capacitance, 4 fanout pins
    ECO round 3: setup -0.209 ns, hold 0.033 ns, 9 slew, 10 capacitance, 0 fanout pins
    ECO round 4: setup 0.060 ns, hold 0.036 ns, 9 slew, 9 capacitance, 0 fanout pins

A partial sign-off run on the final layout of the ECO
(runs/signoff_e5_eco.txt) passed parasitics, electrical (28 of 28), slack
(60 of 60, setup +0.060 ns, hold +0.036 ns), clocks (15 of 15) and power,
at 35.2 mW. make figures on its extraction read 84,419 routed core cells
at 58.3% utilization, and fe_clk insertion 3.650 ns, over the 3.5 ns
bound: the ECO's clock repeaters and rerouting lengthened the worst
branch (fe_capture's buf_addr[4]) by 0.3 ns, as they did in 1.0's first
ECO (runs/closure.rst, class 5).

7 Run e6
========

Run e6 holds every clock gate of the RTL. The first flow of that RTL (the
CI build of its commit, taken on to global routing) ended its repair with
68 failing endpoints, most of them recovery at the slow corner (-0.75 ns)
and removal at the fast corner (-0.62 ns) on RESET_B pins. The resizer had
built the core reset's tree up to 14 buffers deep, most of them
sg13g2_buf_1 (6.5 ns from its first buffer to its farthest pin at the slow
corner), and hold repair had put a 1.3 ns delay cell on its trunk. Every
reset net with over 500 RESET_B pins now gets the placed tree of the scan
enable (flow/scan_enable_tree.tcl): the core reset's 10,512 pins take
1,504 buffers in 4 levels. e6 ended its repair after global routing with
no overflow, hold met, and two setup endpoints in lane 0's code NCO sum
(-0.860 ns and -0.06 ns), where e5 read -0.012 ns.

Detailed routing of e6 ended with no violation in 36 minutes. A partial
sign-off run on its routed database, before any ECO round
(runs/signoff_e6.txt), read 21.8 mW at the workload and 61,666
synthesized cells, setup -0.461 ns at one endpoint (lane 0's code NCO
sum), hold met, and electrical misses of the ECO's kinds. make figures
read 82,749 routed core cells at 58.2% utilization. The fe_clk tree is
worse than e5's: insertion 4.262 ns with its worst pin at fe_capture's
sample[0], whose port skew (1.133 ns against 0.916 ns) and 11 clock pins
over 150 ps at the typical corner fail the clocks check. No ECO round of
e6 ran.

8 Run e7
========

e6's one failing endpoint (lane 0's code NCO quad_sum[19]) sat behind 37
sg13g2_buf_1 in series, 4.3 ns, that the setup repair of the final global
route had strung between two gates of the sum and then left. The same
repair made chains of 38 cells in the fence trial (runs/fe_clk_placement.rst)
and of 40, 24 and 38 cells in e7, all on lane 0's code NCO or the loop
filter. flow/rebuffer_chains.tcl removes a run of four or more rebuffer
cells, each driving only the next, by joining the nets in the database
(remove_buffers stopped in the global router on merging the nets), and an
ECO round removes the chains that it strings itself. In 7fb8de8 the two
global-route repair stages then repaired setup once more; a057a06 drops
that second repair, which stopped with a segmentation fault in the clean
run of a6e8739 (runs/release_1.1.rst, Section 5). On e6's final global route,
removing the 37 cells took the worst setup from -1.098 to -0.395 ns on
global-route parasitics.

e7 is e6's synthesis and placement, rebuilt with the same SHA-1 sums of
1_synth.odb and 3_5_place_dp.odb, with the fe_clk tree of
runs/fe_clk_placement.rst (Section 7) and the chain removal. Its final
global route ended with no overflow, setup +0.005 ns and hold +0.011 ns
(e6: -0.860 and +0.022 ns), and fe_clk insertion 2.443 ns on the global
route's estimate (e6: 4.489 ns). e7 was not routed: the clean-checkout
make signoff of the same flow (runs/release_1.1.rst) routes it.

9 Not done here
===============

No run of this record was read by the whole sign-off, and none is a make
signoff from a clean checkout, so none of its figures is the release's.
Run e6 was read only before any ECO round. Operand isolation
was not tried: combinational logic takes 2.1 mW of 1.0's 82.6 mW, so it
can gain little. The SRAMs' accesses were left as they are, since their
enables are high only on real accesses, 0.75 mW in all by their counts
(runs/power_area.rst, Section 6).
