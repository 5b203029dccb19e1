# Lualaba-TRK

Lualaba-TRK is a GPS L1 C/A and Galileo E1-C tracking baseband in IHP SG13G2:
30 channels in three lanes of ten, 2-bit I and Q samples at 32.736 Msps on a
forwarded clock, a 118 MHz core, bump-jumping BOC(1,1) ambiguity resolution, an
SPI host port, memory BIST on all nine SRAM macros and four scan chains, flat in
a 56-pad ring. The design is described in doc/specification.rst and its pins and
registers in doc/interface.rst.

![Final GDS of release 1.1](runs/gds_4d39de5.png)

The picture is drawn by `make gds-picture` from the final GDS of release 1.1,
made by the clean-checkout `make signoff` run of commit 4d39de5
(runs/clean_run_4d39de5.txt). The SRAM macros are outlined in black, and the
TopMetal1 and TopMetal2 grid is hatched in orange and red over the signal
routing.

Release 1.1 is the released layout of this design; release 1.2, a base
for metal-only changes, is built but not yet made (see Release 1.2
below). Release 1.1's sign-off reads
SIGNOFF OPEN with one 'tool:' row open (the bond pads' TopMetal2 pins), so
it is not signed off; every other sign-off check and every own check
passes (see Status of release 1.1 below). Release 1.1 takes power and area
out of release 1.0's function in the same outline: clock gates in the RTL,
logic mapped for area, a clock tree with leaf buffers sized to their load
and the fe_clk tree held at the sample buffers' face, scan chains walked
by clock gate, shared tie cells and placed reset trees. It draws 22.8 mW
at the workload against 1.0's 82.6 mW, with 61,666 synthesized and 83,630
routed core cells against 81,591 and 102,205. Release 1.0 stays buildable
(see Release 1.0 below).

## RTL freeze

The RTL is frozen at commit b3102e5 (Block the soft resets in test mode).
The outline that 53% starting utilization gives is a core of 2,185.44 x
2,188.62 um in a die of 2,937.12 x 2,937.12 um, or 8,626,674 um2 of die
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

## Targets and results

The table gives each target of the specification against the clean-checkout
run of make signoff of 4d39de5, release 1.1 (runs/clean_run_4d39de5.txt):
the sign-off run, the netlist checks and make figures on its extraction.
Release 1.0's figures are in the Release 1.1 section below.

| target | limit | measured |
|---|---|---|
| setup, every mode, slow corner | no negative slack | +0.005 ns (func and bist; shift +0.130 ns; sign-off slack passes) |
| hold and removal, every mode and corner | no negative slack | +0.064 ns at the fast corner, removal met |
| slew, capacitance, fanout | Liberty and SDC limits | met at slow, typ and fast in every mode (electrical, 28 of 28 items) |
| clock slew at the registers, skew at port registers | 150 ps at typical; port skew limits | 102.3 ps; port skew met (clocks check) |
| fe_clk insertion delay | at most 3.5 ns, slow corner | 2.292 ns (make figures) |
| routing overflow, router DRC | none | 0 router violations after every routing session; 0 opens, shorts and rule violations (routing check) |
| signal layers | Metal1 to Metal5 | 0 shapes above Metal5 on 81,487 nets (own check); the sign-off counts the 28 bond pads' TopMetal2 pins |
| DRC (kit main rules), density | clean | clean; extra rules not run |
| LVS, antennas | clean | clean; the pad cells' inputs carry no antenna data and are not checked, and a stricter probe finds four gates at up to 200.86 against 200 (runs/antenna_strict.rst) |
| static IR drop | at most 3% per rail | 0.128% VDD, 0.125% VSS (ir check) |
| DC electromigration of the grid | within the LEF limits | worst ratio 0.123 (Metal1) |
| utilization over the core | 70% or less routed | 58.5% |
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
| power | | 22.8 mW at the workload |

The plan sized the chip at about 31,000 cells for four lanes. The first
synthesis counted 54,995 cells with three lanes and 68,492 with four, so LANES
is 3 and the chip tracks 30 channels (runs/first_synthesis.rst). Release
1.0's flow synthesis counted 81,591 cells (runs/cell_count.rst); release
1.1 maps for area and counts 61,666 (runs/power_area.rst).

## Status of release 1.1

Closed since release 1.0: the specification and interface, the RTL at full
size with three lanes, the reference model, the testbench with reset sweeps
across the clock crossings, the BIST fault test, the constraints of the
three modes, one flow from synthesis through the ECO rounds to the final
GDS (kit seal ring, own fill that passes the kit's density rules), with its
stages made again on a change of content (runs/reproducibility.rst), the
hand-off views and the pad list, and the project's own checks, each seen
to fail on a bad input. Closed in release 1.1's run: every sign-off check
but one (28 pass) and every own check (scan flush, four-state reset, BIST
on the netlist, the figures with the signal-layer check), with timing and electrical closure in every mode and
corner after an ECO that ended clean in its fourth round (runs/eco.rst,
Section 5), and the targets of power, cells and fe_clk insertion of this
release (runs/release_1.1.rst).

Open, in signoff/pending:

* routing top_layer, a 'tool:' row: the check counts the 28 signal bond pads
  on TopMetal2 as nets above Metal5 (seen again with signoff 1.6d on this
  layout); the own signal_layers check stands in.

Weak: setup has 5 ps of margin at the slow corner, on a clock gate's
enable in lane 0's code window. A probe with the kit's antenna deck
without its diode credit (runs/antenna_strict.rst) finds four gates at
cumulative ratios of 200.46 to 200.86 against 200; the sign-off's antenna
check passes. Routed core cells are 1,370 under their bound of 85,000.

Not run: the kit's extra DRC rules (decks.extra_rules is false, as at a
release above 10,000 cells); gate-level BIST and scan with cell delays.

Documents: doc/specification.rst (design, floorplan, clocks, derived figures),
doc/interface.rst (pins, registers, SPI, memory maps, requests that meet,
resets during transfers), doc/pad_list.rst (generated), doc/design_review.rst,
doc/test_access.rst (BIST and scan access) and doc/integration.rst (pads,
board timing, start-up, modes, views).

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

Release 1.2 is not yet made (runs/release_1.2.rst). Three clean-checkout
make signoff runs were made. The run of 1f2adb1 failed the sign-off on the
spares (supply pins on no net, two tie nets whose extraction split). The
run of 7534514, with both fixed, was stopped by its antenna diode step; the
step now works in passes (8469fa7). The run of 8bdf543 made its final
layout in one uninterrupted flow run (ECO clean at its third round, 36
diodes in two passes, decap fill, GDS), and its sign-off read +0.075 ns
setup and +0.051 ns hold; but the kernel's out-of-memory killer stopped the
sign-off run of make signoff at 04:17, after 16 checks had passed, since
signoff run --release, the metal-only ECO trial and the strict antenna
probe ran beside it. So that run has no verdict line and wrote no record,
and release 1.2 waits for one uninterrupted make signoff. signoff run
--release on the same layout ran to its end: 29 checks passed, DRC and
LVS among them, and it failed on routing (the bond pads' 'tool:' row,
which the release bars count) and on record (compared with release 1.1's,
since no new record was written). The following table gives that layout against release 1.1 (figures: runs/release_1.2.rst,
Section 12).

![Final GDS of the make signoff run of 8bdf543](runs/gds_8bdf543.png)

| figure | 1.1 (4d39de5) | 8bdf543 (flow run whole, sign-off run stopped) | target of 1.2 |
|---|---|---|---|
| setup, every mode and corner | +0.005 ns | +0.075 ns | at least +0.040 ns |
| hold, every mode and corner | +0.064 ns | +0.051 ns | at least +0.040 ns |
| synthesized cells | 61,666 | 61,666 | at most 65,000 |
| routed core cells | 83,630 | 83,947, and 1,638 spares | at most 85,000, spares apart |
| utilization | 58.5% | 59.1% | 70% or less |
| power at the workload | 22.8 mW | 24.9 mW (signoff run --release) | at most 70 mW |
| fe_clk insertion, slow corner | 2.292 ns | 2.387 ns | at most 3.3 ns |
| clock slew at the registers | 102.3 ps | 115.3 ps (signoff run --release) | at most 150 ps |
| DRC, LVS | clean | clean (signoff run --release) | clean |
| decap cells in the fill | none | 149,029, 93.6% of the free area | in every free site that keeps spacing |
| spare cells | none | 78 clusters, farthest point 195 um | about 1,000 to 1,500, within about 200 um |
| strict antenna probe | four gates at up to 200.86 | no report (relative path, fixed in dca5bcb) | repaired, run again |
| BIST on the final netlist | 10,250 cycles | 10,250 cycles | within 12,000 |
| verdict of make signoff | OPEN, the 'tool:' row | none: its sign-off run was stopped | OPEN with the 'tool:' row only |

Open for release 1.2: one clean-checkout make signoff run with nothing
beside it, then signoff run --release and the metal-only ECO trial one
after the other. The trial ran on 8bdf543's layout: one spare inverter, no
cell added or moved, 45 nets rerouted, irq inverted on the netlist, frozen
and antenna checks passed, routing open on the bond pads' row alone, DRC
and LVS passed; on the exploration layout of
7534514's run it passed frozen, antenna, DRC and LVS, with routing open on
the bond pads' row alone (runs/eco_metal.rst, Sections 10 and 11).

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

Release 1.1 is rebuilt from a clean checkout of commit 4d39de5, or of any
later commit that changes records only, by `make signoff`.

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
checks, the model's own tests, the proofs of mutants 6, 13 and 103 with
their self-tests (make equiv, make equiv-selftest), the ECO rounds' test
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
the stage on bad patches. make signoff does not run the stage.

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
