=====================================
Antennas by the stricter deck
=====================================

The sign-off's antenna check passes on the final layout, and the kit's
antenna deck counts a diode that only a higher metal joins. As a probe, the
kit's antenna.drc was run on the final GDS of the clean-checkout run of
7f94456 (runs/clean_run.txt) with its diode credit taken out, in the form
that the sign-off tool's closing notes give for the kit (diode area not
counted in the ratios; has_diode always 0): klayout in batch mode,
topcell lualaba_chip, one thread, 63 minutes. This is a probe, not one of
the project's checks: no script of it is committed and no make target runs
it.

Result: 8 markers, all at the same two gates, at (1680.4, 707.5) and
(1680.2, 708.9) um, inside u_core/g_lane[2].u_lane/u_context_io/_3693_
(sg13g2_mux2_1): the cumulative ratio (Ant.b) reads 200.9 against 200 on
Metal4, Metal5, TopMetal1 and TopMetal2. Which of the cell's input nets
(A0, A1 or S) they belong to was not traced. The
closing notes let a ratio up to 220 stand under this stricter reading. The
net was not repaired; it is listed as a weakness in the README.

Probe of the clean-checkout run of 7fb8de8
==========================================

The same probe, in the same form, was run on the final GDS of
runs/clean_run_7fb8de8.txt (klayout in batch mode, one thread, 45 minutes).
The mux2 of 1.0 is not in that layout. Result: 20 markers at two gates'
inputs, on Metal2 to TopMetal2, with the cumulative ratio over 200:

* 201.7 at (1,403.7, 977.2) um, the input of
  u_core/g_lane[0].u_lane/u_code_nco/hold44789 (sg13g2_dlygate4sd3_1),
  net u_code_nco/_0976_, from Metal2 up;
* 202.1 at (1,628.7, 1,966.6) and (1,630.1, 1,968.5) um, inputs of
  u_core/u_discriminator/_2619_ (sg13g2_a22oi_1), from Metal4 up.

Which of the a22oi's inputs carries the marker was not traced. The global
route's antenna repair keeps a 10% ratio margin (flow/grt_final.tcl); the
ECO's repair after each round's routing had none, and now keeps the same
margin (flow/eco_cells.tcl, commit 538b1af). That change has not yet been
through a run, so the probe has not been run on a layout made with it.

Probe of release 1.1, the clean-checkout run of 4d39de5
========================================================

The same probe, in the same form, was run on the final GDS of
runs/clean_run_4d39de5.txt, the release 1.1 layout (klayout in batch mode,
one thread, 47 minutes). That layout was made with the ECO's antenna
repair at a 10% ratio margin. Result: 34 markers at four cells' inputs,
each a pair of gate shapes, on Metal3 or Metal4 to TopMetal2, with the
cumulative ratio over 200:

* 200.86 at (1,313.0, 2,077.3) and (1,313.2, 2,075.8) um, in
  u_core/u_discriminator/u_queue/held[191] (sg13g2_sdfrbpq_1), from
  Metal4 up;
* 200.79 at (1,801.0, 947.6) and (1,801.6, 945.5) um, in
  u_core/u_discriminator/_2077_ (sg13g2_a22oi_1), from Metal3 up;
* 200.47 at (1,262.3, 1,818.8) and (1,263.1, 1,820.2) um, in
  u_core/g_lane[0].u_lane/u_context_io/_3093_ (sg13g2_mux2_1), from
  Metal4 up;
* 200.46 at (1,694.1, 1,300.9) and (1,694.1, 1,302.8) um, in
  u_core/u_host_if.u_reg_file/_2338_ (sg13g2_nor4_1), from Metal4 up.

The cells were found from the markers' places in the final database;
which of each cell's inputs carries the marker was not traced. The worst
ratio fell from 202.1 (7fb8de8) to 200.86, and no gate is more than 0.5%
over; the sign-off's antenna check passes, and the sign-off command's
notes for the kit (signoff help closing, ihp-sg13g2) let a ratio up to 220
stand under this reading. The flow's repair and its
ten-percent margin act on OpenROAD's own antenna check, which read no
violation after the ECO's last routing; how its ratio for these nets
differs from the deck's was not traced, and the nets were not repaired
further.

Cells, nets and repairs of the four gates (release 1.1's layout)
=================================================================

The probe is now a make target. make antenna-strict (scripts/antenna.mk)
makes the strict copy of the kit's deck in the build folder at run time,
with the edits of the closing notes, and stops if any edit does not land
exactly once. It runs the copy on the final GDS (GDS_OUT, or ANTENNA_GDS),
reads every marker of the report with its ratios, groups the gate shapes
of one input, and fails when a gate's cumulative ratio exceeds the deck's
limit of 200 or when a marker of another rule is found. It then finds the
cell under each gate in the final database (ANTENNA_ODB) and traces each
of its input nets on the gate's side at every metal step
(scripts/figures/antenna_nets.tcl). make antenna-strict-selftest runs the
copy on two small generated layouts: a gate on 200 um of Metal1 whose
diode joins only through Metal2 fails at 307.69 (7 markers), and gates
under the limit pass with no marker. The kit's own deck finds no marker on
the failing case, since it credits the diode.

The target was run on release 1.1's GDS and database, the clean-checkout
run of 4d39de5, with four threads asked: 52 minutes and 5.6 GB. Its user
time equalled the wall time, so the deck ran on one core on average. The
first pass read no database (ANTENNA_ODB unset in a run of
scripts/antenna.mk alone), so the cells were found by make
antenna-strict-read on the same report. It gives the recorded figures::

    antenna_strict_worst_ratio   200.86  at most 200  FAIL  34 markers (Ant.b_Metal3 2,
      Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8), 4 gate inputs,
      4 over the limit

The following table gives each gate's input, its net and driver, and the
deck's ratio with its parts by metal (instances and nets below u_core).
OpenROAD's check_antennas -verbose reads the same Metal2 to Metal4 parts
for these pins, but its cumulative ratio leaves out the Metal1 part, so it
reads each just under 200.

=============================== =========================== ======================= ====== ======= ==========
gate input (cell)               net, driver                 deck's parts            deck   from    OpenROAD
                                                            M1/M2/M3/M4
=============================== =========================== ======================= ====== ======= ==========
u_discriminator/u_queue/        net42626 (top level),       0.95/51.94/89.39/58.57  200.86 Metal4  199.91
held[191] D (sdfrbpq_1)         hold42627 (dlygate4sd3_1)
u_discriminator/_2077_ B2       u_discriminator/held[339],  0.83/1.99/197.97/0      200.79 Metal3  199.96
(a22oi_1)                       its flop
g_lane[0].u_lane/u_context_io/  g_lane[0].u_lane/           2.45/4.37/111.14/82.51  200.47 Metal4  198.02
_3093_ A1 (mux2_1)              active[31], its flop
u_host_if.u_reg_file/_2338_ B   net31889, place31890        0.63/1.99/8.60/189.24   200.46 Metal4  199.83
(nor4_1)                        (buf_2)
=============================== =========================== ======================= ====== ======= ==========

In every net the driver joins the gate only through the next metal up, so
the deck counts the whole lower-metal run between the gate and that jump
against the gate. The route on the gate's side, from antenna_nets.tcl
(lengths are centre lines; its ratio estimates from the LEF's gate areas
are 201.0 to 202.8, within 1.2% of the deck's), and the repair at the
cause:

* held[191] D: 58.4 um of Metal2, 100.8 um of Metal3 and 65.9 um of Metal4
  on the gate's side, and the hold cell joins through Metal5. The ratio is
  built on three layers, so a jump would have to stand at the pin itself.
  Repair: a diode (sg13g2_antennanp) beside held[191]'s D.
* _2077_ B2: one Metal3 run of 239.0 um, and the flop joins through 92 um
  of Metal4. Nearly all of the ratio (197.97) is that one run. Repair: a
  layer jump near the gate, so that the run goes on Metal4 and drops to
  Metal3 beside the a22oi.
* _3093_ A1: 124.8 um of Metal3, then 185.8 um of Metal4 that also reaches
  a second input of the net, and the flop joins through Metal5 (77.6 um).
  Repair: a diode beside the mux's A1, which also protects the second
  input from Metal4 up; a jump to Metal5 near the mux would leave that
  input on the Metal4 run.
* _2338_ B: 10.1 um of Metal3 and a Metal4 run of 228.2 um, and the buffer
  joins through Metal5, which carries most of the net (571.6 um). Repair: a
  layer jump near the gate, keeping the run on Metal5 down to the nor4.

Each gate is 0.2 to 0.4% over, so either repair clears it with room. None
was made, and the timing of the repaired nets was not checked. The ECO's
last antenna repair, with its 10% margin, found no violation (round 3's
route log, GRT-0012), and a session on the final database with
repair_antennas -ratio_margin 10 (nothing written) also found none,
although check_antennas reads these pins at 198.02 to 199.96. On this
layout the margin does not reach the cumulative ratio.

A second session on the same final database read the global router's
repair at margins of 10 and 30%: both found 0 antenna violations and
placed no diode (GRT-0012). The repair judges the nets by their global
routes, which a database read from disk does not hold, and in the ECO's
rounds it runs on the global route that each round makes before its
detailed route. A repair at the cause therefore needs a step after the
last detailed route that reads the detailed wires, as check_antennas
-verbose does, and places a diode beside each gate over a set share of
the limit. No such step was built for release 1.2, whose layout is judged
by make antenna-strict in make signoff (runs/release_1.2.rst).

Diodes after the last detailed route (trial on release 1.1's layout)
=====================================================================

flow/antenna_diodes.tcl is a session of the ECO variant that runs once
after the last ECO round and before the decap fill. It loads
eco_<round>_in.odb with its SDC, which is the final routed layout, and
writes both back under the same names, so decap_fill.tcl reads them
unchanged. It reads check_antennas -verbose on the detailed wires and takes
every gate input whose cumulative ratio, on a layer judged without
diffusion, is at or over 95% of the technology LEF's ANTENNACUMAREARATIO
(200 on every routing layer). A layer where the gate's wires already reach
a diffusion gets the LEF's diffusion ratio in OpenROAD and counts as zero
in the deck, so it is left out. The share leaves room for the Metal1 part
that OpenROAD leaves out (0.63 to 2.45 on the four gates above);
ANTENNA_DIODE_SHARE changes it.

Each gate so taken gets an sg13g2_antennanp on the nearest free site. The
fill cells are removed first, every other cell is locked while the detailed
placer legalizes the diodes, and the session stops if any other cell moved.
The diodes' nets lose their wires and are routed again inside the global
router's incremental mode, then by a detailed route. The session stops if
the route leaves a marker, if a net is left without wires, if a gate on a
repaired net is still at or over the share, or if any net breaks the limit.
Plain fill and global_connect follow. Each repaired pin is listed with its
ratio before and after in the reports folder (7_antenna_diodes.rpt).

The trial ran the session on a scratch copy of release 1.1's last ECO
input (eco_4_in.odb of the clean-checkout run of 4d39de5, equal to its
6_1_fill.odb), in a work folder of its own with the platform copy of
flow.mk, four threads and FLOW_VARIANT=eco. The decap fill was not run:
the session's output was copied to 6_1_fill.odb, as in release 1.1, and
do-6_report, do-gds and the final GDS step of flow/gds.mk followed. The
session took 11 minutes and 6.4 GB, 9 minutes of it in the detailed route
(733 markers after the first pass, none after the fifth). Its summary::

    Antenna diodes: 204316 gate pins read, 24 at or over 95% of the limit, 0 nets over it
    diodes placed: 24 on 24 nets
    gate pins over the share on repaired nets after routing: 0
    nets over the limit: 0 before, 0 after

The 24 pins read 190.87 to 199.96 before. Every diode stands 1.3 to 8.6 um
from its gate, and every repaired gate reads 8.60 or less after, on the
Metal2 below the diode's joint or on no judged layer. No other cell moved,
and no net lost its wires. The strict probe (make antenna-strict with
ANTENNA_GDS, ANTENNA_ODB and ANTENNA_BUILD on the trial's final GDS and
database) ran 52 minutes and found no marker, where release 1.1's GDS gave
34 at four gates::

    antenna_strict_worst_ratio   0.00  at most 200  PASS  0 markers (none), 0 gate inputs,
      0 over the limit

The following table gives those four gates with OpenROAD's ratio before
and after and the worst setup and hold slack through the pin. The slacks
are the flow's own, on eco_extract.tcl's extraction of each database
scaled to the slow and fast corners, as an ECO round reads it.

==================================== ====== ======== ======== ======== ============== ============
gate input                           deck   OpenROAD OpenROAD diode    setup slack    hold slack
                                     before before   after    distance before, after  before, after
==================================== ====== ======== ======== ======== ============== ============
u_queue/held[191] D                  200.86 199.91   2.50     3.3 um   6.748, 6.613   0.186, 0.219
u_discriminator/_2077_ B2            200.79 199.96   0.60     1.9 um   6.166, 6.088   0.505, 0.533
u_context_io/_3093_ A1 (lane 0)      200.47 198.02   0.65     3.4 um   6.286, 6.118   0.381, 0.437
u_reg_file/_2338_ B                  200.46 199.83   8.60     2.0 um   2.515, 2.480   1.127, 1.141
==================================== ====== ======== ======== ======== ============== ============

The sign-off command's placement, antenna, drc and lvs checks pass on the
trial's layout (signoff run --only, with a copy of the configuration that
names the trial's files, in an output folder of its own).
LVS took 56 minutes and passed its 25 items.

Over the 24 repaired pins, setup slack changed by -0.216 to +0.072 ns and
hold slack by -0.016 to +0.062 ns, and none came nearer than 1.918 ns
(setup) or 0.173 ns (hold). The design's worst setup moved the wrong way,
though. At the slow corner it went from +0.005 to -0.001 ns (TNS
-0.001 ns), on the same path as release 1.1's worst, the enable of lane
0's code window gate g_word_gate[2].u_active_gate. None of that path's
nets was rerouted. place33015's load rose from 0.189 to 0.191 pF, and the
path lost 6 ps by coupling to rerouted neighbours. Counted by each net's
wire length and segment count, 99 nets changed their wires: the 24
repaired ones and 75 that the detailed route moved while it cleared its
markers, about 40 of them clock nets. Hold went from +0.163 to +0.161 ns
at the slow corner and stayed at +0.064 ns at the fast one. The sign-off
command's slack check on the trial's layout, on its own extraction, gives
the same miss::

    FAIL  slack        58 of 60 items passed, 350 s
            fail setup/func/slow_1p08V_125C: -0.000768 ns (at least 0),
              u_core/g_lane[0].u_lane/active[292]$_DFF_PN0_/Q to
              u_core/g_lane[0].u_lane/u_code_window/g_word_gate[2].u_active_gate.u_gate/GATE
            fail setup/bist/slow_1p08V_125C: -0.000768 ns (at least 0), the same path
    figures: period_ns=8.474 setup_slack_ns=-0.000768 hold_slack_ns=0.064052

The step therefore changes timing after the last ECO round has judged it,
and release 1.1's 5 ps of setup margin does not hold through it. Timing
must be judged again after the step, as an ECO round judges its input,
before the step joins the flow.

The step's judgement, run on release 1.1's layout as its input, finds the
24 pins at or over the share that its closing check would stop on. The
session's own error paths (a moved cell, a router marker, a net without
wires, a repaired gate still over the share, a net over the limit) were
not triggered in any run.

Not run: the step within make eco (flow/flow.mk does not call it yet), the
decap fill after it, an ECO round that judges and repairs timing after it,
another share than 95%, and the sign-off command's routing check and whole
run on the trial's layout.

The step in the flow (release 1.2 runs)
=======================================

7534514 put the step into make eco after the first ECO round that does
not repair, with that round's input extracted and judged again after it.
In the clean-checkout run of 7534514 it read 35 gate pins at or over 95%
of the limit on round 6's input, placed 35 diodes on 34 nets, and stopped
the run with FLW-0962: the reroute of a repaired net had taken another of
its gates, place32435/A, from 7.56 to 286.29 on Metal4, a net over the
limit. This is the error path "a repaired gate still over the share" of
the list above, seen on a real input.

8469fa7 runs the step in up to three passes, each reading the whole design
after its route; a net over the limit after the last pass stops it, and a
gate between the share and the limit is left to the strict probe with a
warning. On a scratch copy of that run's round 6 input it placed 35
diodes in pass 1 and one more in pass 2, beside place32435/A, and ended
with no gate at or over 95% and no net over the limit (runs/release_1.2.rst,
Section 4). The ECO's judgement of that database after the step read
setup +0.052 ns and hold +0.042 ns, against +0.062 ns and +0.044 ns before
it, and repaired (release 1.2 record, Section 4).

Not run: the strict probe on a layout with the step's diodes from the
flow, and the whole flow with 8469fa7.
