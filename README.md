# Lualaba-TRK

Lualaba-TRK is a GPS L1 C/A and Galileo E1-C tracking baseband in IHP SG13G2:
30 channels in three lanes of ten, 2-bit I and Q samples at 32.736 Msps on a
forwarded clock, a 118 MHz core, bump-jumping BOC(1,1) ambiguity resolution, an
SPI host port, memory BIST on all nine SRAM macros and four scan chains, flat in
a 56-pad ring. The design is described in doc/specification.rst and its pins and
registers in doc/interface.rst.

![Routed trial layout](runs/routed.png)

The design is not signed off. The trial netlist has been taken through the
clock tree, routing and the GDS with seal ring and fill, and the sign-off
command's layout, logic and timing checks have run on that trial layout
(route-1, runs/route.rst). The flow with every repair stopped in global
routing on the frozen RTL, so the final database, the ECO stage and a whole
`make signoff` from a clean checkout have not run yet.

## RTL freeze

The RTL is frozen at commit b3102e5 (Block the soft resets in test mode).
The outline that 53% starting utilization gives is a core of 2,185.44 x
2,188.62 um in a die of 2,937.12 x 2,937.12 um, or 8,626,674 um2 of die
(specification, Section 5.1). Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. route-1 is a trial layout built before the
repair after global routing and from the RTL before the freeze, so its timing
and electrical figures show that state, not the chip's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, after the tree | 8.474 ns, no negative slack | +0.088 ns setup, +0.130 ns hold (flow view, placement parasitics) | cts-2, runs/route.rst |
| setup and hold, every mode and corner | no negative slack | setup -10.165 ns, hold -1.184 ns (func, slow) | route-1 sign-off, runs/signoff_route1.txt |
| slew, capacitance, fanout | Liberty and SDC limits | 658 slew and 248 capacitance pins over (func, slow) | route-1 sign-off |
| fe_clk insertion delay | at most 3.5 ns | see runs/figures_route1.txt | route-1, make figures |
| routing overflow, DRC after routing | none | 0 overflow, 0 router violations | route-1 |
| antennas | none | 0 (router and sign-off antenna check) | route-1 |
| DRC, LVS, density, IR drop | clean, 3% per rail | see runs/signoff_route1.txt | route-1 sign-off |
| scan chains | 4, within one flop, flushed | 2,995/2,995/2,995/2,994; all four flush on the frozen RTL's placed netlist, chain 2 fails on route-1 | make scan-flush |
| four-state reset check | no control output unknown | passes | route-1, make xcheck |
| BIST on the netlist | all ports within 12,000 cycles, faulty macro flagged | 10,250 cycles, 15 runs pass | route-1, make bist-netlist |
| lane busy, 10 x LANES channels | at most 75% | 70.09% | bench workload |
| epoch loop latency | at most 20 cycles | 18 | bench workload |
| BIST length | at most 12,000 cycles | 10,250 | bench bist |
| cells (ceiling of the specification) | 62,000 | 54,995 (first synthesis) | runs/first_synthesis.rst |
| starting utilization | 53% | 53.2% with hold padding | floorplan check |
| coverage, lines and branches | 90% | 98.7% and 98.0% | signoff --only coverage |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | runs/mutants.rst |

The figures come from commit b3102e5 and later for the bench, the tree and the
scan flush, and from the trial layout route-1 (commit 6ad635a's scripts, Section
4 of runs/route.rst) for the layout rows.

## Status

Closed: the specification and interface, the RTL at full size with three
lanes and the soft-reset fix for scan, the reference model, the testbench, the
BIST fault test, the constraints of the three modes (scan joins between clock
domains are false only where a real path links the clocks), the flow through
the clock tree on the designed floorplan, the final-GDS stage (kit seal ring,
own fill in tiles), and the project's own checks: scan flush, four-state reset,
BIST on the netlist, and the figures (utilization, fe_clk insertion, chain
balance, DC EM of the grid, clock-path slew), each seen to fail on a bad input
in make gate-selftest and make figures-selftest. Coverage runs in CI.

Open:

* Global routing with repair stops in the flow (GRT-0232 at the repair hook's
  first incremental route, twice, the cause not found). The same hook on a
  loaded copy of the database took setup to -0.138 ns and hold to -0.459 ns
  (slow) and -0.839 ns (fast).
* The signal pads reach their bond pads on TopMetal2, which the routing check
  counts as 28 nets above Metal5.
* Detailed routing, the ECO stage and the sign-off run of the frozen RTL's
  layout have not run. `make signoff` exists but has not been run from a clean
  checkout.
* The clock gates sit on the tree builder's macro tree with long leaf wires,
  so their registers' clocks move by up to 1.6 ns between placement and
  global-route parasitics. That drives the hold repair at global route.
* The scan_out ports outside shift stand in signoff/pending as tool rows.
* Every miss of route-1's sign-off stands in signoff/pending with its figure.

The plan sized the chip at about 31,000 cells for four lanes. The first
synthesis counted 54,995 cells with three lanes and 68,492 with four, so LANES
is 3 and the chip tracks 30 channels (runs/first_synthesis.rst).

Documents: doc/specification.rst (design, floorplan, clocks, derived figures),
doc/interface.rst (pins, registers, SPI, memory maps, requests that meet),
doc/design_review.rst, doc/test_access.rst (BIST and scan access) and
doc/integration.rst (pads, board timing, start-up).

## Running it

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the model's own tests, the flow to a placed database, the sign-off
command's early check on that database, and the floorplan and scan check.

`make signoff` is meant to rebuild everything from a clean checkout: the flow
(synth, floorplan, place, cts, global-route, route, finish), the ECO stage on
the routed database (make eco, a flow variant whose fill stage the ECO writes),
the final GDS with seal ring and fill (make final-gds), `signoff run
signoff/lualaba.toml`, and the own checks (make own-checks: scan-flush, xcheck,
bist-netlist, figures). It has not yet run to the end, because global routing
with repair stops (runs/route.rst). The own checks have self-tests, `make
gate-selftest` and `make figures-selftest`. Other targets: `make bench`, `make
bist-fault`, `make cases`, `make count`, `make picture`, and the stage reports
`make cts-report`, `make global-route-report`, `make route-report`, `make
eco-report`.

## Tools

The build needs the installed tools of this machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, KLayout, the IHP SG13G2 kit in $PDK_ROOT, and Python 3
with numpy and pytest. .ci/run installs what a registry serves.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, gate-level benches and their make targets |
| model/ | reference model and the case generator |
| tests/cases/ | generated cases and the floorplan check's bad inputs |
| tests/faults/ | BIST fault test |
| constraints/ | SDC by mode, clock and interface |
| flow/ | ORFS settings and hooks from floorplan to ECO, final-GDS stage |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | cell count, floorplan check, own figure, gate-level and GDS scripts |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, pictures |
