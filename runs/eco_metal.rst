=====================================
Metal-only ECO stage
=====================================

The metal-only ECO rewires spare cells on the final layout and changes no
cell. It is a make stage of its own (flow/eco_metal.mk, flow/eco_metal.tcl)
that reads a patch from eco/, and its trial set-up is the sign-off
configuration signoff/lualaba_eco_metal.toml with an own check of the
patched netlist. The first patch, eco/irq_invert.tcl, turns the polarity
of the interrupt output with one spare inverter.

This record is of the development trial on a stand-in database: release
1.1's final layout with one stand-in spare added. It is not the release
trial, which runs on the release 1.2 database with the spare cells that
its flow places.

1 The stage
===========

The stage runs in the flow variant eco_metal, in one OpenROAD session, on
a copy of the final layout (ECO_METAL_START, by default the ECO variant's
6_1_fill.odb and .sdc):

* The cells' masters, places, orientations and status, every net's pins
  and the size of every net's wire are recorded.
* global_route -start_incremental, then the patch.
* The cells are compared with the record: any cell added, removed, moved,
  turned or resized, fill included, stops the stage. So does a change of
  pins on a net that the patch did not name, a net with two drivers, and
  a patch that changes nothing.
* The changed nets lose their wires (odb::dbWire_destroy), then
  global_route -end_incremental.
* The fill and decap cells leave the database with their names, masters,
  places, orientations and status (since e59eda5), detailed_route runs,
  and they are placed again as they were. The router's check over the
  core (drt::check_drc) then runs with them in; a marker stops the stage.
  With the fill in, the route of the trial of Section 9 had not ended its
  second pass after 34 minutes (Section 10).
* check_antennas. A miss stops the stage, since a diode is a new cell.
* The cell and net comparisons run again on the routed layout, and every
  net that had a wire must still have one.
* The layout is written as 6_1_fill.odb with its .sdc, and the changed
  nets and spares used go to eco_metal_changes.txt.

ORFS then makes the final report and stream of the variant (do-6_report
do-gds), and flow/gds.mk adds the seal ring and fill in its own folder
(GDS_IN, GDS_OUT and GDS_BUILD of the variant). The stage is made again
when the patch's name or the content of the patch, the stage's scripts or
the ECO procedures it reads changes (a stamp in the variant's results).

The following table lists the make targets of flow/eco_metal.mk.

========================= ====================================================
target                    what it does
========================= ====================================================
eco-metal                 make eco, then the stage with PATCH (default
                          eco/irq_invert.tcl) to the variant's lualaba.gds
eco-metal-signoff         the sign-off's frozen, routing, antenna, drc and lvs
                          checks, each with its own out folder
eco-metal-irq             the irq polarity simulation on the patched netlist
eco-metal-selftest        the stage on five bad patches, and eco-metal-irq on
                          the start netlist; each must fail
========================= ====================================================

2 Patch format
==============

A patch is a Tcl file that the stage sources between the incremental
global route's start and end. It uses only the commands below, and pins are
named INSTANCE/PIN. A spare is an instance whose name matches
ECO_METAL_SPARES (spare_* by default) and whose master is no tie cell. It
is free while each input is on a tie cell's net and no output drives a
load, and the first edit of one of its pins claims it.

The following table lists the commands.

======================== ======================================================
command                  result
======================== ======================================================
metal_spare KIND PIN     name of the free spare of master KIND (a pattern)
                         nearest the pin; none stops the stage
metal_net PIN            name of the net on the pin
metal_driver NET         output pin that drives the net
metal_new_net NAME       a new signal net
metal_connect PIN NET    the pin moves onto the net; a spare in use, or a
                         pin or instance that does not exist, stops the
                         stage
======================== ======================================================

eco/irq_invert.tcl takes the net of u_pad_irq/c2p (irq_core, driven by the
register file's irq register and also read by a scan input), moves the
input of the spare inverter nearest the register's output onto it, and
puts the pad's input on a new net, eco_metal_irq_inverted, driven by the
inverter. The spare's tie net keeps its tie cell and loses that load. The
irq pin then idles high and falls while an enabled status bit is set.

The spare is taken nearest the register, not nearest the pad. The first
development run took a spare 78 um from the pad, so the 675 um run from
the register reached the inverter's input on Metal3 before any higher
layer joined the register's output (Section 4).

3 Stand-in database
===================

Release 1.1's final database (the ECO variant's 6_1_fill.odb and .sdc) was
copied to a scratch folder, and a set-up script there, not committed,
removed fill cells at one place, put in an sg13g2_inv_1 named
spare_0_inv_0 and an sg13g2_tielo named spare_0_tielo (both do-not-touch)
with the inverter's input on the tie cell's net spare_0_tie_lo, routed
that net in the same incremental way, refilled and wrote the stand-in.
Two stand-ins were made:

================== ========================= ============================ ===========
stand-in           tie cell and inverter     inverter's distance          fill cells
                   from (um)                                              removed,
                                                                          placed back
================== ========================= ============================ ===========
near the pad       (2,540.16, 1,220.94)      78.4 um to u_pad_irq/c2p     4, 1
near the register  (1,877.28, 1,326.78)      7.8 um to the register's Q   4, 1
================== ========================= ============================ ===========

The stage ran on each in a scratch WORK_HOME with its own copy of the
platform folder, through the ORFS call of flow/flow.mk at four threads
(NUM_CORES=4).

4 Development trial
===================

4.1 Spare near the pad
----------------------

On the first stand-in the patch, which then took the spare nearest the
pad's input, routed clean (the router's count fell from 248 to 0 in four
passes), and the stage stopped at the antenna check:

::

  [INFO ANT-0002] Found 1 net violations.
  [ERROR FLW-0929] ECO metal: 1 nets break the antenna rules after routing; a diode is a cell change

The net was irq_core at spare_0_inv_0/A: a cumulative area ratio of 360.22
on Metal3 and 360.83 on Metal4, against 200. The 675 um run from the
register reached the inverter's small gate on Metal3 before any higher
layer joined it to the register's output. The patch was changed to take
the spare nearest the register's output, so that the long run hangs on
the inverter's output and the pad's input, and the second stand-in put the
spare there. The stage's antenna stop was kept, since a diode would be a
new cell. Global-route jumper insertion (repair_antennas -jumper_only),
which might mend such a net with metal alone, was not tried.

4.2 Spare near the register
---------------------------

The stage's own lines on the second stand-in were:

::

  [INFO FLW-0936] ECO metal: spare spare_0_inv_0 (sg13g2_inv_1), 7.8 um from u_core/u_host_if.u_reg_file/irq$_DFF_PN0_/Q
  [INFO FLW-0938] ECO metal: spare_0_inv_0/A from spare_0_tie_lo to irq_core
  [INFO FLW-0938] ECO metal: u_pad_irq/c2p from irq_core to eco_metal_irq_inverted
  [INFO FLW-0938] ECO metal: spare_0_inv_0/Y from no net to eco_metal_irq_inverted
  [INFO FLW-0939] ECO metal after the patch: cells added 0, removed 0, moved or changed 0
  [INFO FLW-0925] ECO metal after the patch: 3 nets changed their pins, 3 patched
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0939] ECO metal after routing: cells added 0, removed 0, moved or changed 0
  [INFO FLW-0925] ECO metal after routing: 3 nets changed their pins, 3 patched
  [INFO FLW-0925] ECO metal: 34 nets have a wire of another size, 3 patched nets changed their pins

The router read 240 violations after its first pass, 223 and 221 after the
next two, and 0 after the fourth. The detailed route took 9 min 46 s at
four threads (5 min 40 s of it in pin access) with a peak of 8.4 GB. The
changed nets were irq_core (the register's output, the scan input and the
inverter's input), eco_metal_irq_inverted (the inverter's output and the
pad's input) and spare_0_tie_lo (left with its tie cell only). The cell
used is spare_0_inv_0, an sg13g2_inv_1 at (1,879.2, 1,326.78) um.

The sign-off's frozen check, with the stand-in as its start, gave these
figures:

======================= =======
figure                  value
======================= =======
cells_added             0
cells_removed           0
cells_resized           0
cells_moved             0
nets_rerouted           69
======================= =======

The stage's own count of nets whose wire encoding changed size (34) is
coarser than the sign-off's nets_rerouted (69), so the router rewired
about 66 nets beside the three patched ones. It moved their wires, not
their pins.

The following table gives the verdicts of the development trial, each
check run alone with its own out folder, with -D results and start set to
the scratch folder.

============ ======== =========================================================
check        verdict  items and notes
============ ======== =========================================================
frozen       PASS     1 of 1 (base_layers), 147 s
routing      FAIL     4 of 5; top_layer: the 28 bond pads' TopMetal2 pins, the
                      'tool:' row that signoff/pending lists for lualaba but
                      not for this configuration; opens, shorts, rules and
                      inside pass
antenna      PASS     1 of 1, 82 s; the pad cells' inputs carry no antenna data
drc          PASS     3 of 3, 0 markers, 1,711 s; extra rules not run; 825
                      Pad.fR markers where bond pads meet their I/O cells not
                      counted
lvs          PASS     25 of 25, 2,568 s; the kit's macros and pad cells are
                      black boxes
============ ======== =========================================================

As a test of the configuration, frozen was also run with release 1.1's
final database as its start, which lacks the stand-in's cells. It failed,
as it must:

::

  fail base_layers: 6 changes: FILLER_252_3136 (sg13g2_fill_1 gone from 1880.16 1326.78 R0), ...
  spare_0_tielo (sg13g2_tielo new at 1877.28 1326.78 R0) and 1 more

5 Checks seen to fail
=====================

make eco-metal-selftest runs the stage on five patches made from
eco/irq_invert.tcl by sed, each of which must stop the stage with its
message before routing, and the irq check on the start netlist, which must
fail. The cell and net comparisons are the same procedures before and
after routing. On the second stand-in every case gave the failure that it
must give:

=========== ======================================== ==================================
case        bad patch                                stage's message
=========== ======================================== ==================================
missing     names spare_none_inv_0                   FLW-0933, no instance for pin
                                                     spare_none_inv_0/A
taken       names the spare already used, on the     FLW-0934, spare spare_0_inv_0 is
            stage's own result                       in use (Y drives
                                                     eco_metal_irq_inverted)
moved       moves the spare to (0, 0)                FLW-0924, the cells changed
added       creates an sg13g2_inv_1                  FLW-0924, cells added or removed
unlisted    takes u_pad_epoch_stb/c2p off its net    FLW-0926, nets changed outside the
            with odb                                 patch: net35193
irq         the start netlist in eco-metal-irq       IRQ FAIL, irq 0 after reset,
                                                     expected 1
=========== ======================================== ==================================

6 The irq check
===============

make eco-metal-irq simulates the patched netlist (the variant's
6_final.v, with the flops' outputs delayed as for the other gate-level
checks) in Icarus with tb/gate/irq_polarity_tb.sv. After a chip reset the
bench enables STATUS.refused, holds the core in reset, writes a code
memory word (refused), then clears STATUS, and reads the irq pin after
each step. With +inverted it expects the pin at the opposite level of the
interrupt register. On the second stand-in's patched netlist:

::

  IRQ PASS after reset: irq 1
  IRQ PASS enabled, STATUS clear: irq 1
  IRQ PASS STATUS.refused set and enabled: irq 0
  IRQ PASS STATUS.refused cleared: irq 1
  IRQ PASS

The same bench on the stand-in's start netlist fails at every step
(irq 0 after reset, expected 1). The bench writes its own SPI frames:
with tb/spi_master.sv in it, Icarus stopped with a segmentation fault
before the first line, and the cause was not traced.

7 Not run, and weak
===================

* The release trial on the release 1.2 database and its spares was not
  run. The stage's defaults (ECO_METAL_START, the eco_metal variant under
  build/flow, the configuration's start under build/) name it.
* Only frozen, routing, antenna, drc and lvs were run, each by its own
  signoff command line as make eco-metal-signoff gives it. The target
  itself was not run. The irq change is a functional change that the RTL
  does not have, so the sign-off's equiv, rtl and gatesim checks are
  expected to fail on this variant until an RTL patch in eco/ is applied
  to a copy. None of them was run, nor timing, power or IR drop.
* The routing check's top_layer row was listed in signoff/pending under
  lualaba only, so this configuration read it as a failure; the pending
  list now has the same 'tool:' row under lualaba-eco_metal.
* The stand-in spare has its own tie cell and an output with no net. The
  release 1.2 spares (flow/spare_cells.tcl) share a low and a high tie net
  by cluster, their inverters are sg13g2_inv_2, and their flops keep the
  clock pin on core_clk's root. The stage takes a pin on a clock net as
  no use, so that a spare flop can be free. No patch with a flop was run.
* The router rewired about 66 nets that the patch did not touch, which
  base_layers allows. A patch that must keep other wires needs the
  held-net method of the sign-off's closing notes, which the stage does
  not have.
* An antenna miss stops the stage. Jumper insertion was not tried.
* The stage's run of Section 4.2 came before three small changes: the
  clock-net rule above, the driver count of metal_check_drivers (it took
  every port as a driver, and now takes an output port as a load), and
  the self-test's check that its sed changed the patch (it broke on the
  taken case's quoting). The stage was not run again. The self-test of
  Section 5 ran after the last two, and its taken and missing cases again
  after the first.

8 Trial on the release flow's database
======================================

The stage then ran on a scratch copy of the final database of the
clean-checkout run of 1f2adb1, the first run of release 1.2's flow, with
the patch eco/irq_invert.tcl and the spares that the flow places. It took
spare_x6y3_inv_1, 154.9 um from the irq register, and changed three nets.
The sign-off's frozen check passes on base_layers (cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 63), and
the irq bench passes on the patched netlist and fails on the start. The
figures, the routing and antenna verdicts and what was not run are in
runs/release_1.2.rst, Section 8.

9 Trial on 7534514's exploration layout, not finished
=====================================================

The stage ran again at four threads in a clone of 7534514, on a scratch
copy of the exploration layout of runs/release_1.2.rst, Section 3 (the
run's round 6 input with its decap fill, no antenna diodes). It took the
same spare, spare_x6y3_inv_1, now 154.0 um from the irq register, whose
input came off its tie net spare_x6y3_low_2; the patch changed three nets
and added, removed or moved no cell. Its detailed route was still in its
first optimization iteration (184 markers at 80%), 34 minutes into the
stage, when the trial was stopped to land the session's work, so the
stage wrote no database, and the irq bench and the frozen, routing and
antenna checks were not run on a patched layout. An earlier attempt of the
same session, whose stage stopped on a wrong make target, ran the irq
bench on that layout's start netlist, which failed as it must (IRQ FAIL at
every step; make eco-metal-irq-selftest: PASS).

10 Trial on the exploration layout, fill held out of the route
==============================================================

The stage of e59eda5 ran on a scratch copy of the same exploration layout
as Section 9, in a clone of 8bdf543 with e59eda5's flow/eco_metal.tcl, at
six threads, from 23:33 UTC on 2026-12-26 (routed database at 23:56) to
00:11 on 2026-12-27 with the sealed GDS. The trial's checks
followed in the same clone (the sign-off's, four threads each).

* Patch: eco/irq_invert.tcl. Spare used: spare_x6y3_inv_1 (sg13g2_inv_2),
  154.0 um from the irq register's output; its input came off its tie
  net spare_x6y3_low_2.
* Nets patched: irq_core (register to spare input, and the scan input it
  already fed), eco_metal_irq_inverted (spare output to the irq pad's
  c2p), spare_x6y3_low_2 (one input fewer).
* 194,755 fill and decap cells left for the route and were placed back.
  The detailed route ran four passes (201, 183, 183, 0 markers) and
  the router's check over the core read 0 markers with them back in.
* cells_added 0, cells_moved 0 (the stage's comparison after routing and
  the frozen check); nets_rerouted 39: nets whose wire changed size in
  the route, the three patched nets among them.

=================================== ==========================================
check                               verdict
=================================== ==========================================
stage (make eco-metal's target)     exit 0, 6_final.odb and sealed lualaba.gds
make eco-metal-irq                  IRQ PASS: idle high, low while an enabled
                                    status bit is set
make eco-metal-irq-selftest         PASS: the start netlist fails with IRQ
                                    FAIL at every step
frozen (keep base_layers)           PASS, 1 of 1
routing                             OPEN, 4 of 5: top_layer, the bond pads'
                                    'tool:' row (signoff/pending)
antenna                             PASS, 1 of 1
drc                                 PASS, 3 of 3 (2,023 s)
lvs                                 PASS, 25 of 25 (2,833 s)
=================================== ==========================================

This layout is an exploration (no antenna diodes, built stage by stage), so
the trial shows the stage on a layout of the release flow, not on the
release database.

11 Trial on the layout of 8bdf543's make signoff run
====================================================

The stage of e59eda5 ran in a clone of e59eda5 on a scratch copy of the
final layout of the clean-checkout make signoff run of 8bdf543
(runs/release_1.2.rst, Section 9: the ECO variant's 6_1_fill.odb and .sdc,
with 6_final.odb as the frozen check's start), at four threads, from 03:34
to 04:42 UTC on 2026-12-27, beside that run's sign-off and signoff run
--release. That run's sign-off was stopped by the out-of-memory killer, so
this layout is not a release; it is the final layout that the release flow
made in one uninterrupted flow run.

* Patch: eco/irq_invert.tcl. Spare used: spare_x6y3_inv_1 (sg13g2_inv_2),
  154.0 um from the irq register's output; its input came off its tie
  net spare_x6y3_low_2.
* Nets patched: irq_core, eco_metal_irq_inverted and spare_x6y3_low_2, as
  in Section 10.
* 194,955 fill and decap cells left for the route and were placed back.
  The detailed route ran four passes (203, 179, 179, 0 markers), and the
  router's check over the core read 0 markers with them back in.
* cells_added 0, cells_moved 0 (the stage's comparison after routing and
  the frozen check); nets_rerouted 45: nets whose wire changed size in
  the route, the three patched nets among them.

=================================== ==========================================
check                               verdict
=================================== ==========================================
stage (make eco-metal's target)     exit 0, 6_final.odb and sealed lualaba.gds
make eco-metal-irq                  IRQ PASS: idle high, low while an enabled
                                    status bit is set
make eco-metal-irq-selftest         PASS: the start netlist fails with IRQ
                                    FAIL at every step
frozen (keep base_layers)           PASS, 1 of 1
antenna                             PASS, 1 of 1
routing                             OPEN, 4 of 5: top_layer, the bond pads'
                                    'tool:' row (signoff/pending)
drc                                 PASS, 3 of 3 (2,252 s)
lvs                                 PASS, 25 of 25 (2,866 s)
=================================== ==========================================

12 Self-test on the layout of 8bdf543
=====================================

make eco-metal-selftest ran in the trial's clone of e59eda5 on the same
scratch copy as Section 11 (start 6_1_fill of that layout, the taken case
on the trial's own result), at four threads, from 06:05 UTC on
2026-12-27. Five cases passed; the moved case did not:

::

  ECO METAL SELFTEST FAIL moved exited 2 without FLW-0924.*the cells changed

The stage did stop, but before its own check: the spares of release 1.2
are FIRM, and the database refused the move itself ([ERROR ODB-0359]
Attempt to change the origin of FIRM instance spare_x6y3_inv_1). So that
bad patch no longer reached the stage's cell comparison, which the case is
there to show failing. The case now takes the spare to PLACED before it
moves it (flow/eco_metal.mk), as a patch that means to move a spare must.
With that change the whole self-test ran again from 06:21 to 06:23 on the
same copy and every case gave its message:

=========== ======================================== ==================================
case        bad patch                                stage's message
=========== ======================================== ==================================
missing     names spare_none_inv_0                   FLW-0933, no instance for pin
                                                     spare_none_inv_0/A
taken       names the spare already used, on the     FLW-0934, spare spare_x6y3_inv_1
            stage's own result                       is in use (Y drives
                                                     eco_metal_irq_inverted)
moved       takes the spare to PLACED and moves it   FLW-0924, the cells changed
            to (0, 0)                                (spare_x6y3_inv_1 from FIRM at
                                                     1930080 1232280 to PLACED at 0 0)
added       creates an sg13g2_inv_1                  FLW-0924, cells added or removed
unlisted    takes u_pad_epoch_stb/c2p off its net    FLW-0926, nets changed outside the
            with odb                                 patch: net35193
irq         the start netlist in eco-metal-irq       IRQ FAIL, irq 0 after reset,
                                                     expected 1
=========== ======================================== ==================================

13 The trial's start and the release database
=============================================

The release 1.2 run of 72698c0 (runs/release_1.2.rst, Section 13) made a
final database whose MD5 sums equal those of the trial's start copy of
Sections 11 and 12: eco/6_1_fill.odb and eco/6_final.odb
(6bc53db74769...), and the same sealed GDS as 8bdf543's run. Its
6_1_fill.sdc differs from the copy only in its date line. The stage of
72698c0 is that of e59eda5. So the trial of Section 11 and the self-test
of Section 12 ran on a scratch copy of the release 1.2 database, and were
not run again on the release run's own files.
