=====================================
Release 1.2
=====================================

Release 1.2 keeps the function, outline and die of release 1.1 and adds
what a base for metal-only changes carries: spare cells in 78 clusters,
decap cells in the fill, and a scripted metal-only ECO stage. The clock
gates take their clock from leaves beside them, and the ECO rounds aim at
45 ps of slack. No RTL changed.

Release 1.2 is the layout of the clean-checkout make signoff run of
72698c0 (Section 13, runs/clean_run_72698c0.txt): SIGNOFF OPEN with only
the bond pads' 'tool:' row open, 29 checks passed, every own check passed
and make signoff ended with exit status 0. Its figures against the
targets are in Section 16.

Four clean-checkout make signoff runs of the release flow were made:

* 1f2adb1 (Sections 5 to 8) met the timing margins of this release (setup
  +0.127 ns, hold +0.071 ns) but failed the sign-off on the spare cells:
  their supply pins on no net (grid, IR drop) and two tie nets that the
  extraction split (parasitics).
* 7534514 (Section 2) carried the fixes of both: it routed with no split
  extraction and ended the ECO rounds at +0.062 ns setup and +0.044 ns hold
  in the ECO's own reading, but the antenna diode step after the rounds
  stopped it (FLW-0962), so it made no final layout of its own.
* 8bdf543 (Section 9) made its final layout in one uninterrupted flow run,
  but the kernel's out-of-memory killer stopped its sign-off run at 04:17,
  because signoff run --release, the metal-only ECO trial and the strict
  antenna probe ran beside it. signoff run --release on the same layout
  ran to its end (Section 10), and the ECO trial ran on it (Section 11).
* 72698c0 (Section 13), the release, ran with no other run beside it but
  a short self-test in its first 20 minutes. Its commits
  after 8bdf543 change the metal-only ECO stage, the strict antenna
  probe's report path and the records, none of which the flow to the GDS
  reads, and its final database, netlist and GDS are byte for byte those
  of 8bdf543's run.

The database of 7534514's last ECO round was also taken on by hand,
without the diode step, through the decap fill, GDS and a whole sign-off
run (Section 3); that is an exploration, not a release. The diode step in
passes (8469fa7) was tried on that run's database (Section 4).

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
the round judged after it repair one round past ECO_ROUNDS (Section 4),
and d584b9f gives ECO delay cells to extracted hold misses under 50 ps
(was 20 ps). 8bdf543, the commit of Section 9's run, changes only records
after d584b9f. After it came e59eda5 (the metal-only ECO stage holds the
fill out of its route, runs/eco_metal.rst Section 1) and dca5bcb (make
antenna-strict with an absolute report path); neither is read by the
flow's stages up to the final GDS.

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


9 The clean-checkout run of 8bdf543
===================================

A fresh clone of 8bdf543 with an empty build folder ran make signoff at
eight threads from 23:31 UTC on 2026-12-26 (runs/clean_run_8bdf543.txt).
Its flow ran without a stop to the final GDS; its sign-off run was
stopped (below). Up to detailed routing it read as the run of
7534514 did (Section 2), since nothing that those stages read had
changed. The flow read as follows at each stage, in its own view (both
corners, estimates until the ECO, which reads its own extraction).

=============================== ============ ============ ==========================================
stage                           setup (ns)   hold (ns)    note
=============================== ============ ============ ==========================================
placement (3_5_place_dp)        -2.825       n/a          75,025 cells, utilization 54.8%, 78 spare
                                (ideal)                   clusters of 21 cells (1,638 in all)
tree (4_1_cts)                  +0.003       +0.027
global route, after repair      -0.015       -0.019       no overflow
detailed route                  n/a          n/a          0 violations, at 00:56
ECO round 1, input              -0.122       -0.034       78 slew, 69 capacitance pins; 64 delay
                                                          cells; 1,894 changed nets
ECO round 2, input              -0.118       -0.182       1 capacitance pin; 95 delay cells at 85
                                                          endpoints; 584 changed nets
ECO round 3, input              +0.050       +0.056       clean, at 02:07
antenna diodes                  n/a          n/a          pass 1: 35 diodes on 34 nets; pass 2: 1
round 3 judged again            +0.052       +0.051       clean, at 02:47
decap fill                      n/a          n/a          0 markers, 0 decaps swapped, at 03:15
=============================== ============ ============ ==========================================

No round's extraction split a net (flow/spef_split.py read 0 split nets in
each). Round 1 gave delay cells to 64 endpoints whose extracted hold was
under 50 ps (d584b9f; the run of 7534514 gave them to those under 20 ps),
and round 2's input differs from that run's from there on: it missed hold
by up to 0.182 ns (0.379 ns in 7534514's run), at the memory BIST
sequencer, lane 0's context store and sample buffer 0's port B, behind
the clock repeaters that round 1 put on gated branches (Section 17).
Round 2 mended them, and round 3 read clean at +0.050
ns setup and +0.056 ns hold, over the ECO's 45 ps target.

The antenna diode step then read 207,358 gate pins, 35 at or over 95% of
the cumulative limit and no net over it. Pass 1 placed 35 diodes on 34
nets; after their reroute one gate was at or over 95% and one net over
the limit. Pass 2 placed one diode, and after its reroute no gate was at
or over 95% and no net over the limit. The round judged again on a new
extraction read +0.052 ns and +0.051 ns and stayed clean, so the ECO ended
there.

The decap fill then placed the following cells (7_decap_fill.rpt), with
no router marker in its spacing checks.

================ ========= ============== ==========
cell             count     area (um2)     free area
================ ========= ============== ==========
sg13g2_decap_8   131,347   1,668,212.0    86.90%
sg13g2_decap_4   17,682    128,328.9      6.69%
sg13g2_fill_1    24,022    43,585.5       2.27%
sg13g2_fill_2    21,904    79,485.2       4.14%
================ ========= ============== ==========

The GDS with seal ring and fill was written at 03:31, and the sign-off run
of make signoff (signoff run signoff/lualaba.toml -j 8 --record) started
at 03:32, with the netlist checks and the strict antenna probe beside it.
From 03:32 signoff run --release (Section 10) and from 03:34 the
metal-only ECO trial (Section 11) ran beside them, started by hand. At
04:17 the kernel's out-of-memory killer stopped the sign-off run (python3,
11.3 GB resident); the machine has 47 GB and the jobs together asked for
more. Before that, these checks had passed, in this order (lines cut,
notes left out; runs/clean_run_8bdf543.txt)::

    N/A   frozen, rebuilt
    PASS  lock, design, size, structure, antenna, bench, placement, crossings, equiv, coverage
    PASS  parasitics   3 of 3 items passed, 1025 s
    PASS  electrical   28 of 28 items passed, 1033 s
    PASS  slack        60 of 60 items passed, 1053 s
    PASS  corners      15 of 15 items passed, 1096 s
    PASS  grid         11 of 11 items passed, 1261 s
    PASS  power        5 of 5 items passed, 2269 s

The run wrote no verdict line and no record (runs/signoff.csv stays
release 1.1's). The worst paths of each mode and corner, from that run's
timing reports, are in runs/paths_8bdf543.txt: setup +0.0752 ns at the
slow corner in func and bist, from sample buffer 0's read data to the
sample reader's dout_pins[23] (the path of Section 3's exploration, at
+0.0616 ns there); hold +0.0513 ns at the fast corner in all three modes,
from lane 0's lane_ctrl update_held[73] to its code NCO's quad_sum[2]. The
code store's dout_word[60] scan input, stuck at +0.042 to +0.044 ns in
7534514's run, is no longer the worst hold endpoint.

The rest of make signoff then ran on: the netlist checks passed (scan
trace and flush of the four chains of 3,035, 3,035, 3,034 and 3,034
flops, the four-state check of the outputs after reset, and BIST on the
final netlist, 15 runs of 10,250 cycles against 12,000). make figures
read utilization 59.1% (83,947 core cells and 1,638 spares, 1,647,551
um2), fe_clk insertion 2.387 ns at the slow corner, scan chains within one
flop, and no signal shape above Metal5 on 82,271 nets; it failed on the
supply grid's electromigration figure, which reads the killed run's IR
drop currents. The strict antenna probe ran its whole deck on the final
GDS and then could not write its report: the report's path was relative,
and klayout took it from the GDS's folder (fixed in dca5bcb, after which
make antenna-strict-selftest passes); so no strict antenna figure exists
for this layout. The views and the pad list were written; the pad list
came out unchanged. make signoff ended with exit status 2 at 04:47.

10 signoff run --release on the layout of 8bdf543
=================================================

signoff run signoff/lualaba.toml --release -j 6 --out build/signoff_release
ran in the same checkout from 03:32 to 05:16, beside the sign-off run
of make signoff until that was stopped. The release bars admit no open
item. Its verdicts (lines cut, notes left out)::

    N/A   frozen, rebuilt, levels
    PASS  lock, design, size, structure, placement, antenna, crossings, equiv, coverage, bench
    PASS  grid, power, parasitics, electrical, slack (60 of 60), corners
    FAIL  routing      4 of 5 items passed, 3311 s
            fail top_layer: 28 nets above Metal5: bist_done on TopMetal2 at 1715.000 2832.000 um, ...
    PASS  clocks, constrained, exceptions, sdc
    PASS  ir           2 of 2 items passed, 4363 s
    PASS  rtl, macros, gatesim
    PASS  drc          3 of 3 items passed, 5536 s
    PASS  mutants      2 of 2 items passed, 5976 s
    PASS  lvs          25 of 25 items passed, 6163 s
    PASS  goals, faults (1 of 1)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 47530, recorded as 47502 (within 0.02)
            fail power_mw: 24.907, recorded as 22.813 (within 0.456)
    SIGNOFF FAIL lualaba (not signed off): 29 passed; failed: routing, record; not applicable: frozen, rebuilt, levels

Every electrical and layout check passed: slack 60 of 60 (setup +0.075
ns, hold +0.051 ns), electrical 28 of 28, clocks (clock slew at the
registers 115.3 ps at the typical corner), IR drop 0.144%, DRC and LVS
with the 1,638 spare cells, 36 antenna diodes and 149,029 decaps, and the
faults check's [[fault]] entry for mutant 22. Routing fails on top_layer,
the bond pads' 'tool:' row of signoff/pending, which the release bars
count as a failure, as they did for release 1.1. The record check fails
because it compares with the committed record, which is still release
1.1's: make signoff's run, which would have written this layout's record
with --record, was stopped (Section 9). Its two misses are this layout's
own figures: 24.9 mW with the decaps against 1.1's 22.8 mW, and 28 more
endpoints under the SDC's exceptions, as in Section 3's exploration.

11 Metal-only ECO trial on the layout of 8bdf543
================================================

The stage with the fill held out of its route (e59eda5) ran on a scratch
copy of this layout with eco/irq_invert.tcl (runs/eco_metal.rst, Section
11): one spare inverter (spare_x6y3_inv_1) between the irq register and
the irq pad, three nets patched, cells_added 0, cells_moved 0,
nets_rerouted 45, and the router's check with the fill back in read 0
markers. The irq bench on the patched netlist passed (irq idle high, low
while an enabled status bit is set), and failed on the start netlist as
it must. The sign-off's frozen check (keep base_layers, started from this
layout's 6_final.odb) and antenna check passed, and routing was open on the bond pads' 'tool:'
row alone. Its DRC (3 of 3) and LVS (25 of 25) passed.

The same trial on Section 3's exploration layout ran every check to its
end: frozen, antenna, DRC and LVS passed, and routing was open on the
bond pads' 'tool:' row alone (runs/eco_metal.rst, Section 10).

12 Figures of 8bdf543 against the targets
=========================================

The following table gives the layout of 8bdf543's run against release 1.1
and the targets of this release. Timing is the sign-off run of make
signoff (slack passed before it was stopped); power, clock slew, IR drop,
DRC and LVS are signoff run --release's (report.json of
build/signoff_release); cells, utilization and fe_clk are make figures'.

================================== ==================== ==================== ==========================
figure                             1.1 (4d39de5)        8bdf543              target of 1.2
================================== ==================== ==================== ==========================
setup, every mode and corner       +0.005 ns            +0.075 ns            at least +0.040 ns
hold, every mode and corner        +0.064 ns            +0.051 ns            at least +0.040 ns
synthesized cells                  61,666               61,666               at most 65,000
routed core cells                  83,630               83,947 and 1,638     at most 85,000, spares
                                                        spares               counted apart
utilization                        58.5%                59.1%                70% or less
power at the workload              22.8 mW              24.9 mW, decap       at most 70 mW, decap
                                                        leakage included     leakage included
fe_clk insertion, slow corner      2.292 ns             2.387 ns             at most 3.3 ns
clock slew at the registers        102.3 ps             115.3 ps             at most 150 ps (typical)
static IR drop                     0.128%               0.144%               3%
decap cells in the fill            none                 131,347 decap_8 and  in every free site that
                                                        17,682 decap_4,      keeps spacing
                                                        93.6% of the free
                                                        area
spare cells                        none                 1,638 (1,248 spares, about 1,000 to 1,500,
                                                        390 ties), 78        within about 200 um
                                                        clusters
DRC, LVS, antenna (sign-off)       clean                clean                clean
strict antenna probe               four gates at up to  not measured (no     repaired at the cause,
                                   200.86               report, Section 9)   probe run again
BIST on the final netlist          10,250 cycles        10,250 cycles        within 12,000
sign-off verdict of make signoff   OPEN, the 'tool:'    none: the run was    OPEN with the 'tool:' row
                                   row                  stopped (Section 9)  only
================================== ==================== ==================== ==========================

13 The release run: clean-checkout make signoff of 72698c0
==========================================================

A fresh clone of 72698c0 with an empty build folder ran make signoff at
eight threads from 06:04 to 11:34 UTC on 2026-12-27
(runs/clean_run_72698c0.txt), and ended with exit status 0. Beside it ran
only the ECO stage's self-test (runs/eco_metal.rst, Section 12), twice for
about three minutes in the run's first 20 minutes. The commits after 8bdf543 change the metal-only ECO
stage (e59eda5), the strict antenna probe's report path (dca5bcb) and
records; the flow to the GDS reads none of them. Each stage's database
came out byte for byte as in the run of 8bdf543 (MD5 sums of
2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_2_route.odb and,
of the ECO variant, 6_1_fill.odb, 6_final.odb, 6_final.v, 6_final.def and
lualaba.gds compared), so the stage table of Section 9 stands for this run:
ECO clean at round 3 (+0.050 ns setup, +0.056 ns hold), 35 and then 1
antenna diodes in two passes, the round judged again at +0.052 ns and
+0.051 ns, and the decap fill with 0 markers.

The sign-off run (signoff run signoff/lualaba.toml -j 8 --record) started
at 10:16 and gave (lines cut, notes left out)::

    N/A   frozen, rebuilt
    PASS  lock, design, size, structure, placement, bench, crossings, equiv
    PASS  grid, antenna, parasitics, electrical, slack (60 of 60), corners
    PASS  coverage, constrained, clocks, exceptions, sdc, power, macros, rtl
    PASS  drc          3 of 3 items passed, 3388 s
    OPEN  routing      4 of 5 items passed, 3406 s
            fail top_layer: 28 nets above Metal5: bist_done on TopMetal2 at 1715.000 2832.000 um, ...
    PASS  lvs          25 of 25 items passed, 3552 s
    PASS  ir, gatesim, mutants, goals, faults (1 of 1)
    N/A   levels, record
    SIGNOFF OPEN lualaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The one open item is routing's top_layer, the bond pads' 'tool:' row of
signoff/pending: the check counts the 28 signal bond pads' TopMetal2 pins
as nets above Metal5, as on every layout of this design under signoff
1.6d; the own signal-layer figure stands in (0 shapes above Metal5 on
82,271 nets). The record check wrote the run's 16 figures to
runs/signoff.csv, which is committed as the record of release 1.2.

The own checks all passed:

* netlist checks beside the sign-off run: scan trace and flush of the four
  chains (3,035, 3,035, 3,034 and 3,034 flops, 12,138 scan flops, flush in
  268 s), the four-state check of the outputs after reset, and BIST on the
  final netlist (15 runs of 10,250 cycles against 12,000);
* make figures: utilization 59.1% (85,585 placed cells, 83,947 core cells
  and 1,638 spares), fe_clk insertion 2.387 ns at the slow corner, scan
  chains within one flop, grid electromigration at most 0.121 of the LEF
  limit (Metal1), no signal shape above Metal5;
* the strict antenna probe on the final GDS: 0 markers, so no gate over
  the limit of 200 under the kit's deck without its diode credit.
  Release 1.1's four gates at 200.46 to 200.86 are gone: the ECO's diode
  step gives a diode to every gate at or over 95% of the cumulative limit
  (Section 4).

The hand-off views were written, and doc/pad_list.rst came out unchanged.

14 signoff run --release on the release layout
==============================================

signoff run --release on the byte-identical layout of 8bdf543 gave 29
passes and failed on routing (the bond pads' 'tool:' row, which the release
bars count as a failure) and on record, which compared with release 1.1's
record (Section 10). signoff run signoff/lualaba.toml --release -j 8
--out build/signoff_release started in the release run's checkout at 11:34,
after make signoff had ended, so that it compares with the record that run
wrote. It had not ended when this record was written.

15 The metal-only ECO trial on the release layout
=================================================

The trial of Section 11 started from a scratch copy of 8bdf543's final
database, whose MD5 sums equal the release run's (eco/6_1_fill.odb and
6_final.odb; the 6_1_fill.sdc differs only in its date line). It is
therefore the trial on the release 1.2 database that the job asks for,
made with the stage of e59eda5, which is the stage of 72698c0. Its record
is runs/eco_metal.rst, Section 11: one spare inverter (spare_x6y3_inv_1),
cells_added 0, cells_moved 0, nets_rerouted 45, irq inverted on the
patched netlist, frozen, antenna, DRC (3 of 3) and LVS (25 of 25) passed,
and routing open on the bond pads' 'tool:' row alone.

make eco-metal-selftest then ran on the same copy (runs/eco_metal.rst,
Section 12). Its moved case had become a bad test: the spares are FIRM, and
the database refused the move before the stage's own check could see it.
The case now takes the spare to PLACED first (697a370); with it, all five
bad patches stop the stage with their message and the irq bench fails on
the start netlist.

16 Figures of release 1.2 against the targets
=============================================

From the release run of 72698c0 alone: the sign-off run's report and
record, make figures and the netlist checks (runs/clean_run_72698c0.txt,
runs/paths_72698c0.txt, runs/signoff.csv).

================================== ==================== ==================== ==========================
figure                             1.1 (4d39de5)        1.2 (72698c0)        target of 1.2
================================== ==================== ==================== ==========================
sign-off verdict of make signoff   OPEN, the 'tool:'    OPEN, the 'tool:'    OPEN with the 'tool:' row
                                   row                  row only             only, or PASS
setup, every mode and corner       +0.005 ns            +0.075 ns            at least +0.040 ns
hold, every mode and corner        +0.064 ns            +0.051 ns            at least +0.040 ns
synthesized cells                  61,666               61,666               at most 65,000
routed core cells                  83,630               83,947 and 1,638     at most 85,000, spares
                                                        spares               counted apart
utilization                        58.5%                59.1%                70% or less
die area                           8,626,674 um2        8,626,674 um2        same outline and die
power at the workload              22.8 mW              24.9 mW, decap       at most 70 mW, decap
                                                        leakage 0.111 mW     leakage included
fe_clk insertion, slow corner      2.292 ns             2.387 ns             at most 3.3 ns
clock slew at the registers        102.3 ps             115.3 ps             at most 150 ps (typical)
static IR drop                     0.128%               0.144%               3%
decap cells in the fill            none                 131,347 decap_8 and  in every free site that
                                                        17,682 decap_4,      keeps spacing
                                                        93.6% of the free
                                                        area
spare cells                        none                 1,638 (1,248 spares, about 1,000 to 1,500,
                                                        390 ties), 78        within about 200 um
                                                        clusters, farthest
                                                        point 195 um
DRC, LVS, antenna (sign-off)       clean                clean                clean
strict antenna probe               four gates at up to  0 markers            repaired at the cause,
                                   200.86                                    probe run again
BIST on the final netlist          10,250 cycles        10,250 cycles        within 12,000
mutants check                      passes, six          passes; survivors    passing, survivors
                                   survivors            answered             answered
                                   unanswered           (runs/mutants.rst)
================================== ==================== ==================== ==========================

The worst setup path runs from sample buffer 0's read data to the sample
reader's dout_pins[23] at the slow corner in func and bist (+0.0752 ns);
the worst hold path from lane 0's lane_ctrl update_held[73] to its code
NCO's quad_sum[2] at the fast corner in all three modes (+0.0513 ns). The
decap leakage is the sum over the decaps of the power check's table of
instances (0.104 mW of decap_8 and 0.007 mW of decap_4, typical corner).
The spare cells draw 0.976 mW of the 24.9 mW, all of it internal power of
the 156 spare flops' clock pins on core_clk (Section 17).

17 Open, not run, and weak
==========================

* Open: routing's top_layer, the bond pads' 'tool:' row (signoff/pending),
  as in releases 1.0 and 1.1; the own signal-layer figure stands in. Run
  again with signoff 1.6d on this layout: the same 28 ports.
* signoff run --release of the release run's checkout had not ended when
  this record was written (Section 14); the verdicts of Section 10 are
  those of the same files against release 1.1's record.
* The 156 spare flops take core_clk at its root (runs/spares.rst, Section
  6) so that the timer sees them clocked, and their clock pins draw 0.976
  mW at the workload, 3.9% of the chip's power, for flops that hold a
  constant. A gated branch of their own, held off, would keep them clocked
  for the timer at almost no power; it was not built.
* Hold: the worst hold is +0.051 ns. In 7534514's run the code store's
  dout_word[60] scan input stayed at +0.042 to +0.044 ns, where each
  round's repair estimated +0.081 ns and the extraction read it back; the
  cause of that gap between estimate and extraction was not traced.
* The diode step's three-pass bound and its warning path (a gate left
  between the share and the limit) were not reached: every run that ran
  it ended in two passes.
* The ECO's clock repeaters delay a gated domain when they go in front of
  its gate (round 1 of 1f2adb1, 7534514, 8bdf543 and 72698c0 on the BIST
  sequencer, lane 0's context store and sample buffer 0's port B); the
  next round mends the paths with delay cells (95 at 85 endpoints in round
  2), and no change was made.
* The exploration of Section 3 carries no antenna diodes and was made
  stage by stage; its record check fails because it was run without
  --record.
* Not run: the kit's extra DRC rules (decks.extra_rules is false in a
  design of over 10,000 cells); gate-level BIST and scan with cell delays.
* The mutants check still lists survivors 6, 9, 13, 22, 103 and 107: their
  answers are proofs, unit benches and the fault bench, which the check
  does not read (runs/mutants.rst); the faults check runs the [[fault]]
  entry for 22.
