# Lualaba-TRK

Lualaba-TRK is a GPS L1 C/A and Galileo E1-C tracking baseband in IHP SG13G2:
30 channels in three lanes of ten, 2-bit I and Q samples at 32.736 Msps on a
forwarded clock, a 118 MHz core, bump-jumping BOC(1,1) ambiguity resolution, an
SPI host port, memory BIST on all nine SRAM macros and four scan chains, flat in
a 56-pad ring. The design is described in doc/specification.rst and its pins and
registers in doc/interface.rst.

![Final GDS of release 1.2](runs/gds_72698c0.png)

The picture is drawn by `make gds-picture` from the final GDS of release 1.2,
made by the clean-checkout `make signoff` run of commit 72698c0
(runs/clean_run_72698c0.txt). The SRAM macros are outlined in black, and the
TopMetal1 and TopMetal2 grid is hatched in orange and red over the signal
routing.

Release 1.2 is the released layout of this design: release 1.1's function
in the same outline, made a base for changes in metal alone, with spare
cells, decap cells in the fill and a scripted metal-only ECO stage (see
Release 1.2 below). Its sign-off reads SIGNOFF OPEN with one 'tool:' row
open (the bond pads' TopMetal2 pins), so it is not signed off; every
other sign-off check and every own check passes. It holds +0.075 ns of
setup and +0.051 ns of hold slack in every mode and corner and draws 24.9
mW at the workload, with 61,666 synthesized and 83,947 routed core cells
and 1,638 spare cells. Releases 1.1 and 1.0 stay buildable (see Release
1.1 and Release 1.0 below).

## RTL freeze

The RTL is frozen at commit b3102e5 (Block the soft resets in test mode).
The outline that 53% starting utilization gave at RTL freeze is a core of
2,187.36 x 2,188.62 um in a die of 2,937.12 x 2,937.12 um, or 8,626,674 um2 of die
(specification, Section 5.1). One change has followed, with the sign-off
report as its reason: the chip wrapper's scan_out pads became
sg13g2_IOPadOut16mA behind AND gates on scan_en (commit dc08ff3,
runs/scan_out_pads.rst), since the tri-state pads read 10.24 pF against
their 10 pF tables and gave no arc to scan_out outside shift.

Release 1.1 changes the RTL with the power report as its reason, one unit a
commit, each checked by the bench, coverage and mutants of the sign-off: 43
clock gates over about 5,000 flops in the discriminator, the memory BIST,
the host interface, the code store, lane_ctrl, context_io and the
correlator (runs/clock_gating.rst). A bump-jump-off case joins the bench as
an extra run, since one mutant of the queue gate needed it. The outline is
kept at its frozen size, although the area mapping would give a smaller
core by the outline rule.

Release 1.3 changes the RTL with failing cases against the specification,
the interface and the requirements as its reason: five faults at the pins
and the SPI chip select's budget (doc/design_review.rst, Section 2;
runs/release_1.3.rst). Each repair has a check in the bench that fails on
release 1.2's RTL and passes on the repaired RTL.

## Targets and results

The table gives each target of the specification against the clean-checkout
run of make signoff of 72698c0, release 1.2 (runs/clean_run_72698c0.txt):
the sign-off run, the netlist checks, the strict antenna probe and make
figures on its extraction. Release 1.1's figures are in the Release 1.2
section below, and release 1.0's in the Release 1.1 section.

| target | limit | measured |
|---|---|---|
| setup, every mode, slow corner | no negative slack | +0.075 ns (func and bist; shift +0.343 ns; sign-off slack passes) |
| hold and removal, every mode and corner | no negative slack | +0.051 ns at the fast corner, removal met |
| slew, capacitance, fanout | Liberty and SDC limits | met at slow, typ and fast in every mode (electrical, 28 of 28 items) |
| clock slew at the registers, skew at port registers | 150 ps at typical; port skew limits | 115.3 ps; port skew met (clocks check) |
| fe_clk insertion delay | at most 3.5 ns, slow corner | 2.387 ns (make figures) |
| routing overflow, router DRC | none | 0 router violations; 0 opens, shorts and rule violations (routing check) |
| signal layers | Metal1 to Metal5 | 0 shapes above Metal5 on 82,271 nets (own check); the sign-off counts the 28 bond pads' TopMetal2 pins |
| DRC (kit main rules), density | clean | clean; extra rules not run |
| LVS, antennas | clean | clean; the pad cells' inputs carry no antenna data and are not checked; the strict probe without the diode credit finds 0 markers |
| static IR drop | at most 3% per rail | 0.144% VDD, 0.113% VSS (ir check) |
| DC electromigration of the grid | within the LEF limits | worst ratio 0.121 (Metal1) |
| utilization over the core | 70% or less routed | 59.1% |
| die area | at most 8,626,674 um2 | 8,626,674 um2 |
| scan chains | 4, within one flop, flushed | 3,035/3,035/3,034/3,034, all four flush (make scan-flush) |
| four-state reset check | no control output unknown | passes (make xcheck), scan_out at 0 |
| BIST on the final netlist | all ports within 12,000 cycles, faulty macro flagged | 10,250 cycles, 15 runs pass (make bist-netlist, zero-delay) |
| lane busy, 10 x LANES channels | at most 75% | 70.09% (bench workload) |
| epoch loop latency | at most 20 cycles | 18 (bench workload) |
| BIST length | at most 12,000 cycles | 10,250 (bench) |
| cells, synthesized | size check's bound, 1.5 x 62,000 | 60,719 without buffers and ties (size check); 61,666 in all (synth_cells) |
| coverage, lines and branches | 90% | 98.8% and 98.0% |
| mutants caught | per the limits | passes; 86.7% (all) and 90.0% (control) by the design's own bench |
| power | | 24.9 mW at the workload, decap leakage 0.111 mW included |

The plan sized the chip at about 31,000 cells for four lanes. The first
synthesis counted 54,995 cells with three lanes and 68,492 with four, so LANES
is 3 and the chip tracks 30 channels (runs/first_synthesis.rst). Release
1.0's flow synthesis counted 81,591 cells (runs/cell_count.rst); release
1.1 maps for area and counts 61,666 (runs/power_area.rst).

## Status of release 1.2

Closed since release 1.0: the specification and interface, the RTL at full
size with three lanes, the reference model, the testbench with reset sweeps
across the clock crossings, the BIST fault test, the constraints of the
three modes, one flow from synthesis through the ECO rounds to the final
GDS (kit seal ring, own fill that passes the kit's density rules), with its
stages made again on a change of content (runs/reproducibility.rst), the
hand-off views and the pad list, and the project's own checks, each seen
to fail on a bad input. Closed in release 1.2's run: every sign-off check
but one (29 pass) and every own check (scan flush, four-state reset, BIST
on the netlist, the figures with the signal-layer check, the strict
antenna probe), with timing and electrical closure in every mode and
corner at 40 ps or more of margin after an ECO that ended clean in its
third round, and the targets of release 1.2 (runs/release_1.2.rst,
Section 16).

Open, in signoff/pending:

* routing top_layer, a 'tool:' row: the check counts the 28 signal bond pads
  on TopMetal2 as nets above Metal5 (seen again with signoff 1.6d on this
  layout); the own signal_layers check stands in.

Weak: the 156 spare flops take core_clk at its root so that the timer sees
them clocked, and draw 0.976 mW at the workload for flops that hold a
constant. Each ECO's first round puts clock repeaters in front of some
clock gates and its second mends the paths behind them with delay cells.
The survivors of the mutants check are answered by proofs, unit benches
and the fault bench, which the check does not read (runs/mutants.rst).
runs/release_1.2.rst, Section 17, lists the rest.

Not run: the kit's extra DRC rules (decks.extra_rules is false, as at a
release above 10,000 cells); gate-level BIST and scan with cell delays.

Documents: doc/specification.rst (design, floorplan, clocks, derived figures),
doc/interface.rst (pins, registers, SPI, memory maps, requests that meet,
resets during transfers), doc/pad_list.rst (generated), doc/design_review.rst,
doc/test_access.rst (BIST and scan access) and doc/integration.rst (pads,
board timing, start-up, modes, views).

## Release 1.3, in work

The RTL of this commit is release 1.2's with six repairs: the carrier aid
constant 2,788,940, slot 9's context written back with its own block,
carrier_cycles counting both wraps of a quad, CONTROL.meas_source held
while meas_enable is 1 with each measurement record keeping its own
source, irq holding each level for at least four core cycles, and a frame
start flop that lets spi_cs_n keep the host's 45% of the SPI period. The
bench, coverage and mutants checks and make equiv pass on it. In the
bumpjump case two channels jump forward only with the Q term of the
very-early power and one holds its counter only with the Q term of the
prompt power, which catches two mutants of the discriminator's dot-sum
select that the bench passed before; two [[fault]] entries plant them in
every whole sign-off run (runs/mutants.rst, Section 5).

The layout of this RTL is not signed off. The sample buffer stack stands
below the core's centre line (commit 78da021), the registers that read
the buffers' port B take their clock beside the macros' own leaf (commit
fb0976e) and stand at their B_DOUT pins (commit 88e0108), and the
antenna diode step locks every cell but its own diodes. The
clean-checkout make signoff run of 88e0108 closed its ECO in four
rounds (setup +0.165 ns and hold +0.067 ns on the ECO's extraction),
and every own check passed on its layout, but the sign-off gave SIGNOFF
FAIL on four checks (runs/clean_run_88e0108.txt; runs/release_1.3.rst,
Section 5). A scan link from an SPI register to a sample register misses
setup by 3.286 ns in func, because every mode times the scan data input
and only the flow SDC bounds that clock pair. The port B collars'
registers were moved onto the ungated read branch by fb0976e's tree
change, so equiv and rtl find 64 registers whose next state differs.
Synthesis recodes the SPI field register one-hot and two of its flops
lose their names, so the crossings check's entry for the SPI side misses
them. Their fixes are open, and the figures above and the hand-off
documents' layout figures are release 1.2's.

## Release 1.2

Release 1.2 keeps release 1.1's function, outline and die and makes it a
base for changes in metal alone: 1,248 spare cells with 390 tie cells in
78 clusters within about 200 um of every point of the logic (specification,
Section 5.4; runs/spares.rst, runs/spares.png, runs/spare_clusters.txt),
decap cells in every free site that keeps its spacing to the routed wires
(runs/decap.rst), and a scripted metal-only ECO stage (make eco-metal,
runs/eco_metal.rst). The clock gates take their clock from leaves beside
them, which removes the cause of release 1.1's 5 ps setup margin
(runs/clock_gates.rst), and the ECO rounds aim at 45 ps of slack, reroute
any net whose extraction splits, and end with antenna diodes at the gates
near the limit. Every survivor of release 1.1's mutants check has a test or
a proof (runs/mutants.rst), and the strict antenna probe runs in make
signoff as an own check.

Release 1.2 is the layout of the clean-checkout make signoff run of
72698c0 (runs/clean_run_72698c0.txt, runs/release_1.2.rst, Sections 13
to 16), which ran from 06:04 to 11:34 UTC on 2026-12-27, with no other
run beside it but the ECO stage's self-test in its first 20 minutes, and
ended with exit status 0: SIGNOFF OPEN with only the bond
pads' 'tool:' row open, 29 checks passed, every own check passed, and
runs/signoff.csv is its record. Three earlier clean-checkout runs made no
release: 1f2adb1 failed the sign-off on the spares' supply pins and two
split tie nets, 7534514 was stopped by its antenna diode step, and
8bdf543's sign-off run was stopped by the kernel's out-of-memory killer,
since other runs shared the machine with it. The final database, netlist
and GDS of 72698c0's run are byte for byte those of 8bdf543's.

The metal-only ECO trial ran on a scratch copy of that database
(runs/eco_metal.rst, Sections 11 and 12): the irq output's polarity turned
with one spare inverter, cells_added 0, cells_moved 0, nets_rerouted 45,
irq inverted on the patched netlist, the sign-off's frozen, antenna, DRC
and LVS checks passed, routing open on the bond pads' row alone, and the
stage's self-test stops each of five bad patches.

The following table gives release 1.2 against release 1.1 (worst paths:
runs/paths_72698c0.txt).

| figure | 1.1 (4d39de5) | 1.2 (72698c0) | target of 1.2 |
|---|---|---|---|
| verdict of make signoff | OPEN, the 'tool:' row | OPEN, the 'tool:' row only | OPEN with the 'tool:' row only, or PASS |
| setup, every mode and corner | +0.005 ns | +0.075 ns | at least +0.040 ns |
| hold, every mode and corner | +0.064 ns | +0.051 ns | at least +0.040 ns |
| synthesized cells | 61,666 | 61,666 | at most 65,000 |
| routed core cells | 83,630 | 83,947, and 1,638 spares | at most 85,000, spares apart |
| utilization | 58.5% | 59.1% | 70% or less |
| die area | 8,626,674 um2 | 8,626,674 um2 | same outline and die |
| power at the workload | 22.8 mW | 24.9 mW, decap leakage 0.111 mW included | at most 70 mW |
| fe_clk insertion, slow corner | 2.292 ns | 2.387 ns | at most 3.3 ns |
| clock slew at the registers | 102.3 ps | 115.3 ps | at most 150 ps |
| DRC, LVS, antenna | clean | clean | clean |
| decap cells in the fill | none | 131,347 decap_8 and 17,682 decap_4, 93.6% of the free area | in every free site that keeps spacing |
| spare cells | none | 1,638 in 78 clusters, farthest point 195 um | about 1,000 to 1,500, within about 200 um |
| strict antenna probe | four gates at up to 200.86 | 0 markers | repaired, run again |
| BIST on the final netlist | 10,250 cycles | 10,250 cycles | within 12,000 |

The power rises by 2.1 mW against release 1.1: 0.98 mW in the spare
flops' clock pins and 0.11 mW of decap leakage; the other 1.0 mW was not
broken down. signoff run --release on the same files, in 8bdf543's
checkout (runs/release_1.2.rst, Section 10), fails on the bond pads' row,
which the release bars count, as for releases 1.0 and 1.1, and on its
record check against release 1.1's record. Its run in the release run's
own checkout was stopped unfinished after 19 passes (Section 14).

Release 1.2 is rebuilt from a clean checkout of commit 72698c0 by `make
signoff`. The commits after it change records and the metal-only ECO
stage's self-test (697a370), which make signoff does not run.

## Release 1.1

Release 1.1 aimed at 70 mW or less at the workload, at most 65,000
synthesized and 85,000 routed core cells, the sign-off verdict of 1.0 and
an fe_clk insertion of 3.3 ns or less from the placement and the tree.
Release 1.0's power and cells were placed by group, unit, clock gate and
flow stage first (runs/power_area.rst, `make power-area`): the clock tree
took 49.8 mW of the 82.6 mW, its 2,032 leaf buffers alone 27.0 mW, and
about 7,000 registers were clocked in every cycle. The exploration runs
are in runs/recovery.rst and runs/runs.rst; the release record is
runs/release_1.1.rst.

The table gives release 1.0's clean-checkout run against release 1.1's,
of commit 4d39de5 (runs/clean_run_4d39de5.txt): the sign-off run and make
figures on its extraction.

| target | 1.0 (7f94456) | 1.1 (4d39de5) |
|---|---|---|
| power at the workload, at most 70 mW | 82.6 mW | 22.8 mW (clock tree 11.3, registers 9.4) |
| synthesized cells, at most 65,000 | 81,591 | 61,666 |
| routed core cells, at most 85,000 | 102,205 | 83,630 |
| utilization | 61.5% | 58.5% |
| fe_clk insertion, at most 3.3 ns | 3.465 ns | 2.292 ns (from the tree; run e7: 2.443 ns at global route) |
| setup, every mode and corner | +0.045 ns | +0.005 ns |
| hold, every mode and corner | +0.043 ns | +0.064 ns |
| slew, capacitance, fanout | met (28 of 28) | met (28 of 28) |
| clock slew at the registers, typical | 83.9 ps | 102.3 ps |
| sign-off verdict | OPEN, the 'tool:' row | OPEN, the 'tool:' row |
| own checks | pass | pass |

Closed in release 1.1: the targets of power, cells and fe_clk insertion
(the fe mux at the sample buffers' west face, its macro tree along that
face, far sinks on near tree nets; runs/fe_clk_placement.rst, Section 7),
chains of rebuffer cells removed after setup repair (runs/recovery.rst,
Section 8), an ECO whose rounds end clean (runs/eco.rst, Section 5), the
kept-hierarchy count script (`make count-units`), the GDS picture (`make
gds-picture`), and clock_path_slew_ns taken out. The first clean run of
this flow, of 7fb8de8, failed on ECO-made hold and clock-slew misses and
on 11 unrouted nets in the signal-layer figure; their
fixes are recorded in runs/release_1.1.rst, Section 3.

Open or weak in release 1.1: the 'tool:' row of the bond pads; setup
margin of 5 ps; four gates at 200.46 to 200.86 under the strict antenna
probe (release 1.0's mux2 at 200.9 is not in this layout, and no repair at
its cause was made); `signoff run --release` fails on the open 'tool:'
row, since the release bars admit no open item (runs/release_1.1.rst).

Release 1.1 is rebuilt from a clean checkout of commit 4d39de5 by `make
signoff`.

## Release 1.0

Release 1.0 is the layout of the clean-checkout make signoff run of commit
7f94456 (runs/clean_run.txt, runs/release_1.0.rst; picture runs/gds.png).
Closed: every sign-off check but one (28 pass) and every own check. Open:
the routing check's top_layer, a 'tool:' row (the bond pads' TopMetal2
pins). `signoff run signoff/lualaba.toml --release` on the same database
reads SIGNOFF FAIL (29 checks pass; routing fails on that row), since the
release bars admit no open item. Weak: fe_clk insertion was 3.465 ns
against 3.5 ns, its far collar on an ECO repeater chain (runs/closure.rst,
class 5); the strict antenna probe found one mux2 at 200.9.

Release 1.0 is rebuilt from a clean checkout of commit 178ab72 (the layout
of 7f94456 with its records) by `make signoff`, which makes its flow, ECO,
GDS, sign-off run and own checks exactly as recorded in
runs/release_1.0.rst. That commit's README gives its figures.

## Running it

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the model's own tests, the proofs of mutants 6, 13 and 103 and of
the carrier aid's stages and the carrier NCO's wrap count, with their
self-tests (make equiv, make equiv-selftest), the ECO rounds' test
for split extractions on a hand-written SPEF (make spef-split-selftest),
the unit benches of the
discriminator's counter limits and the code store's host wait (make
unit-benches), the BIST fault bench (make bist-fault), the flow to a placed
database, the sign-off command's early check on that database, and the
floorplan and scan check.

`make signoff` rebuilds everything from a clean checkout: the flow (synth,
floorplan, place with the spare cells, cts, global-route with its layout
fixes and repair stages, route, finish), the ECO stage in rounds on the
routed database, with the antenna diodes after its first round that does
not repair and the decap fill after its last round (make eco, runs/eco.rst,
runs/antenna_strict.rst, runs/decap.rst), the final GDS with seal ring and fill (make
final-gds), `signoff run signoff/lualaba.toml --record`, the own checks
(scan-flush, xcheck, bist-netlist and the strict antenna probe beside the
sign-off run, figures after it), the hand-off views and the pad list. It
needs the `signoff` command, the project's sign-off. A stage is made again
when the content of its inputs or the thread count changes
(runs/reproducibility.rst), so a kept build folder is reused only where
nothing changed. The own checks have self-tests, `make gate-selftest`,
`make figures-selftest` and `make antenna-strict-selftest`.

`make eco-metal PATCH=eco/NAME.tcl` is the metal-only ECO stage on the
final layout: it rewires spare cells by the patch, routes the changed nets
and writes the variant's database and GDS, and stops on any change of a
cell or fill cell (runs/eco_metal.rst). `make eco-metal-signoff` judges
the variant with signoff/lualaba_eco_metal.toml, `make eco-metal-irq` runs
the irq polarity bench on its netlist, and `make eco-metal-selftest` runs
the stage on bad patches. make signoff and CI do not run the stage. Its
runs in runs/eco_metal.rst were made on release 1.2's layout, at commit
3436203 (the irq patch, eco/irq_invert.tcl, was written for release 1.2's
netlist).

Other targets: `make bench`, `make cases`, `make count`, `make
count-units`, `make power-area`, `make spare-list`, `make spare-picture`,
`make clock-repeater-sinks`, `make clock-slew-ratio`, `make picture`,
`make routed-picture`, `make gds-picture`, `make congestion-picture`, and
the stage reports `make cts-report`, `make global-route-report`, `make
route-report`, `make eco-report`.

## Hand-off views

`make views` writes the hand-off views of the final layout into build/views
(none is committed); `make signoff` makes them too.

| view | file | use |
|---|---|---|
| GDS with seal ring and fill | lualaba_chip.gds | mask data |
| LEF abstract | lualaba_chip.lef | placement in a package or board-level tool |
| Liberty timing model, one per corner | lualaba_chip_<corner>.lib | timing at the pins |
| netlist, without and with supplies | lualaba_chip.v, lualaba_chip_pg.v | simulation, LVS |
| SPEF, one per corner | lualaba_chip_<corner>.spef | the sign-off's extraction |
| SDC of func, shift and bist | lualaba_chip_<mode>.sdc | flat constraints of each mode |

The pad list (doc/pad_list.rst) is generated from the final database by
`make pad-list`.

## Tools

The build needs the installed tools of this machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), SymbiYosys with ABC and Z3, Verilator, KLayout, the IHP SG13G2
kit in $PDK_ROOT, and Python 3 with numpy and pytest. .ci/run installs what a registry serves.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, gate-level benches and their make targets |
| model/ | reference model and the case generator |
| tests/cases/ | generated cases and the floorplan check's bad inputs |
| tests/faults/ | fault patches for the sign-off's faults check |
| tb/faults/ | BIST fault bench and faulty SRAM models |
| tb/units/ | unit benches of the discriminator's counter and the code store |
| eco/ | patches of the metal-only ECO stage |
| constraints/ | SDC by mode, clock and interface |
| flow/ | ORFS settings and hooks from floorplan to ECO, final-GDS stage |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | cell count, floorplan check, own figures, gate-level, GDS, view and proof scripts |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, pictures |
