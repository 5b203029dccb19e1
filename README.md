# Lualaba-TRK

Lualaba-TRK is a GPS L1 C/A and Galileo E1-C tracking baseband in IHP SG13G2:
30 channels in three lanes of ten, 2-bit I and Q samples at 32.736 Msps on a
forwarded clock, a 118 MHz core, bump-jumping BOC(1,1) ambiguity resolution, an
SPI host port, memory BIST on all ten SRAM macros and four scan chains, flat in
a 56-pad ring. The design is described in doc/specification.rst and its pins and
registers in doc/interface.rst.

![Placed layout](runs/placed.png)

The design is not signed off. It has been taken through placement; clock tree,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | 8.474 ns, WNS within 5% | core_clk WNS +0.22 ns; SPI input -1.36 ns (ideal clocks) | place-5, runs/placement.rst |
| lane busy, 10 x LANES channels | at most 75% | 70.09% | bench workload, signoff --only bench |
| epoch loop latency, no other epoch pending | at most 20 cycles | 18 | bench workload |
| BIST length | at most 12,000 cycles | 10,250 | bench bist |
| cells (ceiling of the specification) | 62,000 | 54,995 (first synthesis) | runs/first_synthesis.rst |
| starting utilization | 53% | 53.2% with hold padding | floorplan check |
| scan chains | 4, within one flop | 4 x 2,994 | floorplan check |
| coverage, lines and branches | 90% | passes | signoff --only coverage |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff --only mutants, runs/mutants.rst |
| setup and hold, every mode and corner | no negative slack | not run | |
| IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification and interface, the RTL at full size with three
lanes, the reference model, the self-checking testbench (twelve runs, about
25 s of simulation), the BIST fault test, the constraints of the three modes,
and the flow through placement on the designed floorplan, where core_clk meets
at the slow corner.

Open: the SPI input path (spi_mosi into the shift register) misses by 1.36 ns
at placement, where the clocks are ideal; its budget counts on the spi_sck
insertion delay, so it is judged after the clock tree. The scan_out ports
outside shift stand in signoff/pending as tool rows: the pads are disabled
there and no budget or bound can be set on them. Clock tree, routing, GDS,
power, IR drop and the whole sign-off run have not been run, and the RTL is not
frozen.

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

It runs the sign-off command's lock, design, bench and mutants checks, the
model's own tests, the flow to a placed database, the sign-off command's early
check on that database, and the floorplan and scan check. Other targets:
`make synth`, `make floorplan`, `make place`, `make bench` (the bench runs
alone), `make bist-fault` (a stuck bit on each macro port flags exactly that
macro), `make cases` (regenerates tests/cases from the model), `make count`
(the whole-chip cell count for three and four lanes).

## Tools

The build needs the installed tools of this machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, KLayout, the IHP SG13G2 kit in $PDK_ROOT, and Python 3
with numpy and pytest. .ci/run installs what a registry serves.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its make targets |
| model/ | reference model and the case generator |
| tests/cases/ | generated cases and the floorplan check's bad inputs |
| tests/faults/ | BIST fault test |
| constraints/ | SDC by mode, clock and interface |
| flow/ | ORFS settings and the floorplan, grid, scan and placement hooks |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | cell count and floorplan check |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, pictures |
