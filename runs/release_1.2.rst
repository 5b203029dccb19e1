=====================================
Release 1.2
=====================================

Release 1.2 keeps the function, outline and die of release 1.1 and adds
what a base for metal-only changes carries: spare cells in 78 clusters,
decap cells in the fill, and a scripted metal-only ECO stage. The clock
gates take their clock from leaves beside them, and the ECO rounds aim at
45 ps of slack. No RTL changed.

Release 1.2 is not made. Two clean-checkout make signoff runs of the
release flow were made:

* 1f2adb1 (Sections 5 to 8) met the timing margins of this release (setup
  +0.127 ns, hold +0.071 ns) but failed the sign-off on the spare cells:
  their supply pins on no net (grid, IR drop) and two tie nets that the
  extraction split (parasitics).
* 7534514 (Section 2) carried the fixes of both: it routed with no split
  extraction and ended the ECO rounds at +0.062 ns setup and +0.044 ns hold
  in the ECO's own reading, but the antenna diode step after the rounds
  stopped it (FLW-0962), so it made no final layout of its own.

The database of 7534514's last ECO round was taken on by hand, without the
diode step, through the decap fill, GDS and a whole sign-off run (Section
3); that is an exploration, not a release. The diode step now works in
passes (8469fa7, Section 4). Release 1.1 stays the released layout.

1 Changes from release 1.1
==========================

The commits from 63f48f6 to 1f2adb1 change the flow and the tests as
follows.

=============================== ==============================================================
change                          record
=============================== ==============================================================
clock gates on leaves of their  runs/clock_gates.rst: the tree builder's clusters of the
own neighbourhood               memories' and gates' tree within 100 um (worst gate enable
                                0.000 to +0.321 ns at the tree stage on 1.1's placement)
ECO slack target                flow/eco.tcl: a round stops clean only at 45 ps of setup
                                and hold
spare cells                     runs/spares.rst, specification Section 5.4: 78 clusters of
                                16 spares and two tie cells, flops on core_clk
decap fill                      runs/decap.rst, specification Section 6: decaps after the
                                last ECO round, checked against the routed wires
strict antenna probe            make antenna-strict in make signoff, an own check
survivors of the mutants check  runs/mutants.rst: unit benches for 9 and 107, proofs for 6,
                                13 and 103, a fault entry for 22, array-cell faults in the
                                BIST fault bench
figure scripts                  make clock-repeater-sinks, make clock-slew-ratio; the
                                utilization figure counts spares apart
=============================== ==============================================================

Between 1f2adb1 and 7534514 came the metal-only ECO stage (make eco-metal,
runs/eco_metal.rst) and the following changes.

=============================== ==============================================================
change                          record
=============================== ==============================================================
ECO fanout count                8707b77: antenna diode loads left aside, as the sign-off does
spare supplies                  bb8a166: VDD and VSS connected by hand, since global_connect
                                passes over dont_touch cells
spare tie nets                  7534514, runs/spares.rst Section 7: four tielo cells a
                                cluster, at most 8 inputs a tie net (1,638 cells in all)
split extractions               7534514: each ECO round reroutes the nets whose extraction
                                falls apart (flow/spef_split.py, make spef-split-selftest)
antenna diodes in the flow      7534514: flow/antenna_diodes.tcl after the first ECO round
                                that does not repair, then that round judged again
                                (runs/antenna_strict.rst, Section 6)
=============================== ==============================================================

After 7534514, 8469fa7 runs the diode step in up to three passes and lets
the round judged after it repair one round past ECO_ROUNDS (Section 4).

2 The clean-checkout run of 7534514
===================================

A fresh clone of 7534514 with an empty build folder ran make signoff at
eight threads from 17:39. The flow read as follows at each stage, in its
own view (both corners, estimates until the ECO, which reads its own
extraction).

=============================== ============ ============ ==========================================
stage                           setup (ns)   hold (ns)    note
=============================== ============ ============ ==========================================
placement (3_5_place_dp)        -2.825       n/a          75,025 cells, utilization 54.8%, 78 spare
                                (ideal)                   clusters of 21 cells (1,638 in all)
tree (4_1_cts)                  +0.003       +0.027       at 17:55
global route, after repair      -0.015       -0.019       no overflow, 27.42% usage, at 18:14
detailed route                  n/a          n/a          0 violations, at 18:51
ECO round 1, input              -0.122       -0.034       78 slew, 69 capacitance pins;
                                                          1,889 changed nets
ECO round 2, input              -0.460       -0.379       3 capacitance pins; 880 changed nets
ECO round 3, input              -0.021       +0.037       210 changed nets
ECO round 4, input              -0.079       +0.044       160 changed nets
ECO round 5, input              +0.062       +0.043       147 changed nets
ECO round 6, input              +0.062       +0.044       stop: five repair rounds done
antenna diodes                  n/a          n/a          stopped the run (below)
=============================== ============ ============ ==========================================

No round's extraction split a net (flow/spef_split.py listed none in
rounds 1 to 6), where 1f2adb1's routed database had two split tie nets. The
spare tie nets of at most 8 inputs routed whole.

Round 2's input missed hold by up to 0.379 ns at the fast corner, at the
memory BIST sequencer's registers, lane 0's context store and sample
buffer 0's port B pins: round 1 had put clock repeaters on gated branches
there, which delayed their capture clocks. Round 2 gave 129 endpoints 196
delay cells of their own, and round 3 read +0.037 ns. Setup then
went from -0.021 to -0.079 ns at round 4's input and +0.062 ns at round
5's; the paths of rounds 3 and 4 were not read. Round 6 judged +0.062 ns
and +0.044 ns, under the 45 ps target for hold, and stopped because five
repair rounds had run.

The antenna diode step (flow/antenna_diodes.tcl) then read 207,546 gate
pins, 35 of them at or over 95% of the cumulative limit and no net over
it, and placed 35 diodes on 34 nets. After their nets' reroute, one gate
on a repaired net, place32435/A (an sg13g2_buf_2 that had read 7.56 on
Metal4 before), read 286.29 on Metal4, and the step stopped with FLW-0962
at 20:52. make signoff ended with exit status 2, with no final layout.

3 Exploration: the run's last ECO input taken to sign-off
=========================================================

To see whether the spare fixes pass the sign-off, the run's round 6 input
(eco_6_in.odb, the layout before the diode step, which the step had not
written) was taken on by hand in the same checkout and build folder: the
decap fill (decap_fill.tcl with ECO_ROUND=6), the ECO variant's report and
GDS, make final-gds, and signoff run signoff/lualaba.toml -j 8 --out
build/signoff_x, with the netlist checks (scan-flush, xcheck,
bist-netlist) beside it. This layout has no antenna diodes and is not a
release; it was made stage by stage and the figures below are for
exploration only.

The decap fill placed 131,048 sg13g2_decap_8 and 17,738 sg13g2_decap_4
(86.85% and 6.72% of the free area), with no marker in its spacing checks
and no swap (7_decap_fill.rpt).

The sign-off run started at 21:35 and took 54 minutes. Its verdicts
(lines cut, notes left out)::

    N/A   frozen, rebuilt, levels
    PASS  lock, design, size, structure, placement, antenna, equiv, crossings, bench
    PASS  grid         11 of 11 items passed, 366 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  electrical, corners, slack (60 of 60), coverage, power, rtl, drc
    PASS  constrained, clocks, sdc, exceptions
    PASS  ir           2 of 2 items passed, 2608 s
    PASS  lvs          25 of 25 items passed, 2642 s
    OPEN  routing      4 of 5 items passed, 2867 s
            fail top_layer: 28 nets above Metal5: bist_done on TopMetal2 at 1715.000 2832.000 um, ...
    PASS  macros, gatesim, mutants, goals, faults (1 of 1)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 47524, recorded as 47502 (within 0.02)
            fail power_mw: 24.923, recorded as 22.813 (within 0.456)
    SIGNOFF FAIL lualaba (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels

The grid, IR drop and parasitics checks that failed on 1f2adb1's spares
pass here, and so do DRC and LVS with the decaps and 1,638 spare cells.
The routing check's top_layer item is the bond pads' 'tool:' row of
signoff/pending, unchanged under signoff 1.6d. The record check compares
the run with the committed record (runs/signoff.csv, release 1.1's),
since this run was made without --record; a make signoff run writes the
record anew. Its two misses are this layout's own figures: 24.9 mW with
the decaps against 1.1's 22.8 mW, and 22 more endpoints under the SDC's
exceptions. The faults check ran the [[fault]] entry for mutant 22 and
passed.

The netlist checks beside it passed: scan flush of the four chains (3,035,
3,035, 3,034 and 3,034 flops, 12,138 scan flops), the four-state check of
the outputs after reset, and BIST on the final netlist (15 runs in 10,250
cycles each, against 12,000). The strict antenna probe and the figure
scripts were not run on this layout.

The figures of this layout against the targets of this release are in
the following table (report.json of build/signoff_x; the worst paths of
each mode and corner in runs/paths_7534514x.txt).

================================== ==================== ==================== ==========================
figure                             1.1 (4d39de5)        7534514, round 6     target of 1.2
                                                        input (exploration)
================================== ==================== ==================== ==========================
setup, every mode and corner       +0.005 ns            +0.062 ns            at least +0.040 ns
hold, every mode and corner        +0.064 ns            +0.044 ns            at least +0.040 ns
synthesized cells                  61,666               61,666               at most 65,000
routed core cells                  83,630               84,131 and 1,638     at most 85,000, spares
                                                        spares               counted apart
utilization                        58.5%                59.2%                70% or less
power at the workload              22.8 mW              24.9 mW, decap       at most 70 mW, decap
                                                        leakage included     leakage included
fe_clk insertion, slow corner      2.292 ns             1.925 ns             at most 3.3 ns
clock slew at the registers        102.3 ps             115.7 ps             at most 150 ps (typical)
static IR drop                     0.128%               0.150%               3%
BIST on the final netlist          10,250 cycles        10,250 cycles        within 12,000
================================== ==================== ==================== ==========================

The worst setup path runs from sample buffer 0's read data to the sample
reader's dout_pins[23] at the slow corner, in func and bist; the worst hold
path from lane 2's context store shadow[6] to the code store's
dout_word[60] of g_dout[2] at the fast corner, in all three modes. That
hold endpoint read +0.042 to +0.044 ns in the ECO's rounds 5 to 7 (here and
in Section 4): each round's repair estimated it at +0.081 ns, and the
extraction after its route read it back, so the ECO's 45 ps target was not
met there. The routed core cells are the sign-off's placed cells (85,769)
less the spares; the decaps and fill are not counted.

4 The antenna diode step in passes
==================================

A diode's net loses its wires and is routed again, and the new route can
take another gate of the net over the limit, as at place32435/A. Since
8469fa7 the step reads the whole design after each route and gives every
gate at or over the share a diode of its own, up to three passes; a net
over the limit after the last pass stops it, and a gate between the share
and the limit is left to the strict probe with a warning.

The step of 8469fa7 ran on a scratch copy of the run's eco_6_in.odb (four
threads, ECO variant, a work folder of its own). Pass 1 repeated the run's
result (35 diodes, then place32435/A over the limit); pass 2 gave
place32435/A a diode 1.4 um away, and the whole design then read no gate
at or over 95% and no net over the limit::

    Antenna diodes: pass 1 placed 35 diodes on 34 nets; after its route 1 gate pins at or over 95%, 1 nets over the limit
    Antenna diodes: pass 2 placed 1 diodes on 1 nets; after its route 0 gate pins at or over 95%, 0 nets over the limit
    diodes placed: 36 on 34 nets in 2 passes

The step took 32 minutes at four threads, 8 to 10 of them a pass in the
detailed route. The rounds of flow.mk then
ran by hand on that copy with 8469fa7's scripts: round 6 judged again
after the diodes read setup +0.052 ns and hold +0.042 ns (against +0.062
and +0.044 ns before them) and repaired, now allowed one round past
ECO_ROUNDS; round 7 read +0.052 ns and +0.044 ns and stopped, its hold
under the 45 ps target as in round 6 of the run. Neither database went on
to the decap fill or the sign-off.

5 The clean-checkout run of 1f2adb1
===================================

A fresh clone of 1f2adb1 with an empty build folder ran make signoff at
eight threads from 12:56. The flow read as follows at each stage, in its
own view (both corners, estimates until the ECO, which reads its own
extraction).

=============================== ============ ============ ==========================================
stage                           setup (ns)   hold (ns)    note
=============================== ============ ============ ==========================================
tree (4_1_cts)                  -0.011       +0.049       1,407 sinks on the register tree, with the
                                                          156 spare flops
global route, after repair      -0.013       +0.026       no overflow, 27.27% usage (1.1: 27.98%)
detailed route                  n/a          n/a          0 violations, 39.6 minutes
ECO round 1, input              -0.523       -0.040       98 slew, 71 capacitance, 21 fanout pins
ECO round 2, input              -0.251       -0.057       1 slew, 1 capacitance, 2 fanout pins
ECO round 3, input              +0.034       +0.071       1 fanout pin
ECO round 4, input              +0.127       +0.071       1 fanout pin
ECO round 5, input              +0.127       +0.071       1 fanout pin; stop, no gain
decap fill                      n/a          n/a          0 markers, 0 decaps swapped
=============================== ============ ============ ==========================================

Release 1.1's flow read -0.551 ns after the repair at global route and
-0.757 ns at the ECO's first input. The one fanout pin of rounds 3 to 5 is
fanout45002/X, with nine loads of which two are antenna diodes of the
previous round's repair. The sign-off leaves diode loads aside, so the ECO
repaired twice more for a miss that does not count, and stopped at round 5
with no gain (8707b77 now leaves them out of the ECO's count).

The worst setup path at round 2's input ran from the memory BIST's
bist_active, clocked behind the sequencer's gate, to the code store's
mem_wen[1]. Round 1 had put three clock repeaters in front of that gate for
the slew of its clock net, so its registers launched 1.1 ns after the code
store's. Round 2 resized two cells on the path, and round 3 read +0.034 ns.

The decap fill placed the cells in the following table (7_decap_fill.rpt).

================ ========= ============== ===============
cell             count     area (um2)     free area
================ ========= ============== ===============
sg13g2_decap_8   132,524   1,683,160.8    87.01%
sg13g2_decap_4   17,708    128,517.6      6.64%
sg13g2_fill_2    21,677    78,661.5       4.07%
sg13g2_fill_1    24,315    44,117.1       2.28%
================ ========= ============== ===============

6 Sign-off of the run of 1f2adb1
================================

The sign-off run of make signoff (signoff run signoff/lualaba.toml -j 8
--record) started at 16:24. Its first verdicts, in the order it gave them:

::

   PASS  lock, design, size, structure, placement, antenna, bench, crossings, equiv
   FAIL  parasitics   0 of 3 items passed, 435 s
           fail slow_1p08V_125C: 2 of 81299 loaded nets have no or partial parasitics (unrouted or open?): spare_x4y3_low, spare_x0y6_low
   FAIL  grid         10 of 11 items passed, 456 s
           fail pins: 2496 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_x8y1_nor2_0/VDD, ...
   PASS  electrical   28 of 28 items passed, 469 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        60 of 60 items passed, 475 s
   PASS  corners, coverage, constrained, clocks, exceptions, sdc, macros, rtl
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  power        5 of 5 items passed, 2834 s
   ERROR ir           0 of 1 items passed, 2834 s
           error run: the current of spare_x8y1_nor2_0, spare_x0y7_tiehi_0, spare_x8y1_nand2_2 and 1245 more cannot be counted, since their supply pins are on no supply net
   (routing, lvs, gatesim, mutants, faults, goals and record
   had not reported when this record was written; make signoff was still
   running, and the session's end stops it)

The netlist checks beside it passed: scan flush of the four chains
(3,035, 3,035, 3,034 and 3,034 flops, 12,138 scan flops on chains, the 156
spare flops on none), the four-state reset check, and BIST on the final
netlist (15 runs in 10,250 cycles each).

6.1 Supplies of the spares
--------------------------

The 2,496 pins are the VDD and VSS of the 1,248 dont_touch spares (1,092
gates and 156 tie cells); the 156 spare flops, which are not dont_touch,
are connected. The hook called global_connect after it set dont_touch, and
global_connect passes over dont_touch cells: on the run's placed database
every one of the 1,248 has no supply net. The cells' rails abut the row
rails in the layout, so the GDS joins them. bb8a166 connects the supply
pins by hand before dont_touch is set, and make spare-list now fails on a
spare off VDD or VSS (2,496 failures on this run's placed database, none
on a placement with the fixed hook).

6.2 Two open tie nets
---------------------

The extraction splits spare_x4y3_low into two groups of pins, the tie cell
with the two inputs of the a21oi beside it (3 pins) and the other 28, and
spare_x0y6_low into groups of 6 and 25. An extraction of the flow's own
routed database, before the ECO (base/6_final.odb, by a script outside the
repository), splits both nets the same way, and a third tie net checked
beside them (spare_x4y4_low) is whole. So the open comes from the routing
stage, not from the ECO rounds. The router reported no violation. The
cause was not traced: both nets are dont_touch, and each cell's inputs sit
in a tightly packed cluster of FIRM cells.


7 Figures of 1f2adb1 against the targets
========================================

The following table gives the run's figures against release 1.1's
clean-checkout run of 4d39de5 and the targets of this release.

================================== ==================== ==================== ==========================
figure                             1.1 (4d39de5)        1f2adb1              target of 1.2
================================== ==================== ==================== ==========================
setup, every mode and corner       +0.005 ns            +0.127 ns            at least +0.040 ns
hold, every mode and corner        +0.064 ns            +0.071 ns            at least +0.040 ns
routed core cells                  83,630               83,130 and 1,404     at most 85,000, spares
                                                        spares               counted apart
utilization                        58.5%                58.8%                70% or less
decap cells in the fill            none                 150,232, 93.7% of    in every free site that
                                                        the free area        keeps its spacing
spare cells                        none                 1,404 in 78          about 1,000 to 1,500,
                                                        clusters, farthest   every point within about
                                                        point 195 um         200 um
power at the workload              22.8 mW              24.5 mW, decaps      at most 70 mW, decap
                                                        0.112 mW             leakage included
================================== ==================== ==================== ==========================

The power is the sum of the power check's table of instances at the
workload (power/instances.tsv, typical corner), of which the decaps'
leakage is 0.112 mW; the run's power_mw figure had not been written when
this record was made. The timing figures are the sign-off's worst slack of each mode and corner
(runs/paths_1f2adb1.txt): setup on the code memory 3's read data into the
code store in func and bist at the slow corner, hold on lane 2's epoch
record into the discriminator's queue at the fast corner. The cell counts
are those of the utilization figure on the final database.

8 Metal-only ECO trial on 1f2adb1's database
============================================

The metal-only ECO stage ran once on a scratch copy of this run's final
database (eco/6_1_fill.odb, with eco/6_final.odb as the frozen start), in a
clone of 8707b77 with its own build folder, at four threads. The patch was
eco/irq_invert.tcl: the irq register's net taken off the irq pad's core
input and into the free spare inverter nearest the register, whose output
drives the pad.

======================== ===================================================================
item                     reading
======================== ===================================================================
spare used               spare_x6y3_inv_1 (sg13g2_inv_2), 154.9 um from the irq register,
                         its input taken off spare_x6y3_low
nets patched             irq_core, eco_metal_irq_inverted, spare_x6y3_low
stage's own checks       after the patch and after routing: cells added 0, removed 0,
                         moved or changed 0; 3 nets changed their pins, all patched;
                         40 other nets have wires of another size
frozen (base_layers)     PASS; cells_added 0, cells_removed 0, cells_resized 0,
                         cells_moved 0, nets_rerouted 63
irq on the netlist       make eco-metal-irq: IRQ PASS (irq 1 after reset, 0 while an
                         enabled status bit is set, 1 when it is cleared);
                         make eco-metal-irq-selftest: the same run fails on the start
                         netlist, as it must
routing, antenna         antenna PASS; routing had not reported at the close
drc, lvs                 not run
======================== ===================================================================

The trial was judged with signoff/lualaba_eco_metal.toml, whose start and
results were set with -D to the scratch copy.


9 Open, not run, and weak
=========================

* Open: release 1.2 itself. It needs one uninterrupted clean-checkout
  make signoff run of a commit with 8469fa7's diode step, then signoff run
  --release, the metal-only ECO trial on its database and this record's
  figures from that run. Neither run of this record made a final layout
  with the flow's own diode step.
* The exploration of Section 3 carries no antenna diodes and was made
  stage by stage; its figures show that the spare fixes pass the sign-off
  (grid, IR drop, parasitics, DRC, LVS), not what the release run will
  read. Its record check fails because it was run without --record.
* Hold at the fast corner stays at +0.042 to +0.044 ns at one endpoint (the
  code store's g_dout[2] dout_word[60], Section 3), under the ECO's 45 ps
  target and 2 to 4 ps over the release's 40 ps. The ECO's repair estimates
  that endpoint at +0.081 ns each round, and the extraction after routing
  reads it back; the cause was not traced. The pin is the scan input
  (SCD) of that register. The ECO's own delay cells went to extracted
  misses under 20 ps only; since the commit after 8469fa7 they go to those
  under 50 ps. On round 7's extraction of the diode trial (Section 4) that
  gives this pin one delay cell and no other endpoint one, and the estimate
  reads +0.056 ns; it was not routed, and no flow run has it yet.
* The diode step of 8469fa7 ran on one database (Section 4); its rounds
  after it ran by hand there, not within make eco. Its three-pass bound
  and its warning path (a gate left between the share and the limit) were
  not reached.
* The ECO's clock repeaters delay a gated domain when they go in front of
  its gate (1f2adb1's round 1, and 7534514's round 1 on the BIST
  sequencer, lane 0's context store and sample buffer 0's port B); the
  later rounds mended the paths with delay cells, and no change was made.
* The metal-only ECO trial ran to its end on 1f2adb1's database only
  (Section 8); its DRC and LVS were not run. Its run on 7534514's
  exploration layout was stopped in its detailed route, unfinished
  (runs/eco_metal.rst, Section 9).
* The strict antenna probe ran on no layout of this record to its end.
* Not run: the kit's extra DRC rules; gate-level BIST and scan with cell
  delays; signoff run --release, since no run of this record made a
  release candidate.
* The mutants check still lists survivors 6, 9, 13, 22, 103 and 107: their
  answers are proofs, unit benches and the fault bench, which the check
  does not read (runs/mutants.rst); the faults check runs the [[fault]]
  entry for 22 and passed in Section 3.
