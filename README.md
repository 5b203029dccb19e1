# Lualaba-TRK

Lualaba-TRK is a GPS L1 C/A and Galileo E1-C tracking baseband in IHP SG13G2:
30 channels in three lanes of ten, 2-bit I and Q samples at 32.736 Msps on a
forwarded clock, a 118 MHz core, bump-jumping BOC(1,1) ambiguity resolution, an
SPI host port, memory BIST on all nine SRAM macros and four scan chains, flat in
a 56-pad ring. The design is described in doc/specification.rst and its pins and
registers in doc/interface.rst.

![Routed layout after the ECO](runs/routed.png)

The design is not signed off. The frozen RTL has been taken through the clock
tree, global routing with its repair stages, detailed routing, the ECO stage
and the final GDS with the kit's seal ring and an own fill, and the whole
sign-off run has run on that layout (eco-1) in the func, shift and bist modes
at every corner (runs/route_frozen.rst). It gives SIGNOFF FAIL: setup misses
by 1.593 ns on the host read paths, slew and capacitance are over on long
nets and at the state memories' BIST pins, one clock pin and one DRC marker
remain, and the routing check counts the signal bond pads on TopMetal2.
Every miss stands in signoff/pending with its figure and cause.

`make signoff` has run from a clean checkout (commit 2a9dc11, 242 minutes,
runs/release_run.txt): GDS with seal ring and fill, the whole sign-off run
(SIGNOFF FAIL, 23 checks passing) and the own checks. That run did not repeat
the stage-by-stage build: its hold repair after the clock tree ended
differently, and its layout and misses differ from eco-1's.

Two further ECO rounds on their own extraction (make eco2, make eco3,
runs/eco_rounds.rst) first left nets without wires. With the routing session
fixed, eco-3 reads setup -0.015 ns at one endpoint, hold, removal and every
clock check met, and slew over on 49 pins at the slow corner, in a sign-off
run of those checks only (runs/signoff_eco3.txt). No whole run has read it,
so the final layout stays eco-1.

## RTL freeze

The RTL is frozen at commit b3102e5 (Block the soft resets in test mode).
The outline that 53% starting utilization gives is a core of 2,185.44 x
2,188.62 um in a die of 2,937.12 x 2,937.12 um, or 8,626,674 um2 of die
(specification, Section 5.1). Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it. eco-1 is the ECO database of commit 9130304's
flow on the frozen RTL; its sign-off report is runs/signoff_final.txt and its
own figures runs/figures_final.txt.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner | no negative slack | -1.593 ns (func and bist), 275 endpoints | eco-1 sign-off |
| hold, every mode, fast corner | no negative slack | -0.091 ns, 2 endpoints (func, shift, bist) | eco-1 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 173 slew and 138 capacitance pins over (func, slow); fanout met | eco-1 sign-off |
| clock slew at the registers | 150 ps, typical corner | 303.5 ps at one pin of 11,979 | eco-1 sign-off |
| fe_clk insertion delay | at most 3.5 ns, slow corner | 4.387 ns | eco-1, make figures |
| routing overflow, router DRC | none | 0 overflow (grt-7), 0 router violations | route-2, eco-1 |
| signal layers | Metal1 to Metal5 | wiring on Metal2 to Metal5; 28 signal ports on their TopMetal2 bond pads | eco-1 sign-off |
| DRC (kit main rules), density | clean | 1 marker (NW.b1), density clean; extra rules not run | eco-1 sign-off |
| LVS, antennas | clean | clean | eco-1 sign-off |
| static IR drop | at most 3% per rail | passes | eco-1 sign-off |
| DC electromigration of the grid | within the LEF limits | worst ratio 0.209 (Metal1) | eco-1, make figures |
| utilization over the core | 70% or less routed | 61.4% | eco-1, make figures |
| scan chains | 4, within one flop, flushed | 2,995/2,995/2,995/2,994, all four flush | eco-1, make scan-flush |
| four-state reset check | no control output unknown | passes | eco-1, make xcheck |
| BIST on the netlist | all ports within 12,000 cycles, faulty macro flagged | 10,250 cycles, 15 runs pass | eco-1, make bist-netlist |
| lane busy, 10 x LANES channels | at most 75% | 70.09% | bench workload |
| epoch loop latency | at most 20 cycles | 18 | bench workload |
| BIST length | at most 12,000 cycles | 10,250 | bench bist |
| cells (ceiling of the specification) | 62,000 | 54,995 (first synthesis) | runs/first_synthesis.rst |
| starting utilization | 53% | 53.2% with hold padding | floorplan check |
| coverage, lines and branches | 90% | passes | eco-1 sign-off |
| mutants caught | per the limits | passes | eco-1 sign-off |
| power | | 82.3 mW at the workload | eco-1 sign-off |

## Status

Closed: the specification and interface, the RTL at full size with three
lanes, the reference model, the testbench, the BIST fault test, the
constraints of the three modes, the flow from synthesis to the ECO and the
final GDS (kit seal ring, own fill in tiles that passes the kit's density
rules), and the project's own checks (scan flush, four-state reset, BIST on
the netlist, and the figures: utilization, fe_clk insertion, chain balance,
DC EM of the grid, clock-path slew), each seen to fail on a bad input in make
gate-selftest and make figures-selftest. Coverage runs in CI. Of the whole
sign-off run, 23 checks pass, among them equiv, rtl, gatesim, crossings,
lvs, ir, power, antenna and the function checks.

Open, each in signoff/pending:

* Setup on the host read paths from the code memories and the register file
  (-1.593 ns) and slew and capacitance on long nets. The ECO repaired on
  route-2's extraction, with no parasitics for its own new nets; eco-3, on
  its own extraction, reads -0.015 ns and has no whole run yet.
* Slew at the state memories' BIST pins at the typical and fast corners,
  which the flow does not repair at the typical corner.
* Hold at two endpoints (-0.091 ns) and removal at one (-0.046 ns), fast
  corner.
* One register clock pin at 303.5 ps, hung by the tree builder far from its
  buffer, and fe_clk insertion at 4.387 ns; the fe_clk tree spans both sides
  of the sample buffers and needs its own tree.
* One NW.b1 marker at a memory corner, beyond the well strip's rows.
* The routing check counts the 28 signal bond pads on TopMetal2; the limit
  misstates the requirement for a padded chip.
* The scan_out pads outside shift (tool rows), and their 10.24 pF: the
  requirement's 10 pF board load and the bond pad's 0.24 pF exceed the 10 pF
  range of every tri-state output pad of the kit.
* The record check: runs/signoff.csv was missing in the whole run and has
  since been written by `signoff run --record` on the same database.

Open, and not in signoff/pending, which describes eco-1:

* The clean-checkout run's own misses (runs/release_run.txt): setup
  -2.859 ns, shift hold -0.318 ns from scan_in[1], removal -0.059 ns, two
  clock pins; the flow does not repeat its hold repair after the clock tree
  from run to run.
* eco-3: no whole sign-off run yet; its partial run leaves setup -0.015 ns
  at one endpoint and slew on the register file's read multiplexer and a
  sample buffer's BIST pins (runs/signoff_eco3.txt).

Not run: the kit's extra DRC rules (decks.extra_rules is false, as at a
release above 10,000 cells).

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

`make signoff` rebuilds everything from a clean checkout: the flow (synth,
floorplan, place, cts, global-route with its layout fixes and repair stages,
route, finish), the ECO stage on the routed database (make eco, a flow
variant whose fill stage the ECO writes), the final GDS with seal ring and
fill (make final-gds), `signoff run signoff/lualaba.toml`, and the own
checks (make own-checks: scan-flush, xcheck, bist-netlist, figures). It
needs the `signoff` command, the project's sign-off. `make eco2` and `make
eco3` run the later ECO rounds (runs/eco_rounds.rst), which make signoff
does not take. The own checks have self-tests, `make gate-selftest` and
`make figures-selftest`. Other targets: `make bench`, `make bist-fault`,
`make cases`, `make count`, `make picture`, `make routed-picture`, `make
congestion-picture`, and the stage reports `make cts-report`, `make
global-route-report`, `make route-report`, `make eco-report`.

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
| tb/faults/ | BIST fault bench and faulty SRAM models |
| constraints/ | SDC by mode, clock and interface |
| flow/ | ORFS settings and hooks from floorplan to ECO, final-GDS stage |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | cell count, floorplan check, own figure, gate-level and GDS scripts |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, pictures |
