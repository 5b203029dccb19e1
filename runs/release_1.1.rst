=====================================
Release 1.1
=====================================

Release 1.1 is not made yet. Its first clean-checkout run of make signoff,
of commit 7fb8de8 (runs/clean_run_7fb8de8.txt), reads SIGNOFF FAIL: one
endpoint misses hold by 7 ps at the fast corner, and two register clock pins
are over the 150 ps clock slew at the typical corner (281 and 160 ps). Both
come from the ECO rounds. The project's signal-layer figure fails as unread
on 11 nets without routing. Every other check and figure passes, and the
power, cell and fe_clk targets are met with margin. The fixes of the three
misses are in commits b37e0da, 2876e26 and 538b1af; the next clean-checkout
run is of their line.

1 Runs and verdicts
===================

The runs of the release commit's line and their verdicts are given in the
following table.

============================================= =================================================
run                                           verdict
============================================= =================================================
make signoff of a fresh clone of 7fb8de8,     SIGNOFF FAIL: 26 checks pass; failed: slack
empty build folder, eight threads,            (hold at the fast corner, 1 endpoint), clocks
uninterrupted, 3 hours 14 minutes             (slew at 2 pins); open: routing (top_layer, the
                                              'tool:' row); not applicable: frozen, rebuilt,
                                              levels, faults, record. Netlist checks pass;
                                              make figures fails (signal_layers unread)
signoff run signoff/lualaba.toml --release    not run: the run above already fails
make ci of 7fb8de8's line                     passed on d1a7833 (records only after
                                              7fb8de8), fresh clone, empty HOME, 11 minutes
============================================= =================================================

2 Figures against the targets
=============================

The following table gives the figures of the run of 7fb8de8 (sign-off
figures, and make figures on its extraction) against release 1.0's
clean-checkout run of 7f94456.

================================== ================== ==================== ==========================
target                             1.0                7fb8de8               bound
================================== ================== ==================== ==========================
power at the workload              82.6 mW            24.2 mW              at most 70 mW
synthesized cells                  81,591             61,666               at most 65,000
routed core cells                  102,205            84,243               at most 85,000
utilization                        61.5%              58.8%                70% or less
fe_clk insertion, slow corner      3.465 ns           2.692 ns             at most 3.3 ns (3.5 ns)
setup, every mode and corner       +0.045 ns          +0.021 ns            at least 0
hold, every mode and corner        +0.043 ns          -0.007 ns (1 pin)    at least 0
electrical (slew, load, fanout)    28 of 28           28 of 28             all met
clock slew at registers, typical   83.9 ps            281 ps (2 pins over) 150 ps
wire length                        7.28 m             7.49 m
cell area                          1,763,929 um2      1,632,904 um2
================================== ================== ==================== ==========================

The clock tree takes 12.7 mW of the 24.2 mW, the registers 9.4 mW and the
combinational logic 1.9 mW (runs/power_area.rst, Section 10). The fe_clk
figure includes four clock repeaters that the ECO's first round put on
the net from the fe mux buffer to the register tree's root
(u_core/fe_clock, 0.247 ns of slew at the slow corner there); the same
tree read 2.443 ns at the final global route before any ECO (run e7,
runs/fe_clk_placement.rst, Section 7).

3 The misses
============

3.1 Hold at the fast corner
---------------------------

The miss (-0.007 ns in func, shift and bist) is on the path from lane 0's
epoch[175] to the discriminator queue's held[175], a direct Q to D path
between two clock-gate domains. Its capture clock reaches held[175] about
0.50 ns after the launch clock reaches epoch[175], behind ECO clock
repeaters. The ECO's third round read the miss on
its extraction (-0.006 ns), and repair_timing -hold reported it mended on
its estimates, but put no cell on that pin's net: the net from epoch[175]
to its five loads was the same in the round's input, its repaired database
and the fourth round's input. The fourth round read -0.007 ns again, and
the ECO stopped, since the round had gained nothing.

Fix (b37e0da): each round first gives every endpoint under +0.015 ns of
hold on the extraction a delay cell of its own (hold_cells), while every
net still has its extracted parasitics. Rerun on this run's third-round
database with the fix: held[175] got one sg13g2_dlygate4sd3_1, and the
fourth round's extraction read hold +0.074 ns and setup +0.027 ns.

3.2 Clock slew at the typical corner
------------------------------------

u_sample_reader pass[98] reads 281 ps and pass[87] 160 ps. They are two of
three
registers that the tree builder had hung directly on a level-6 net of the
core_clk register tree (clknet_6_10_0_core_clk_core_regs, driven from
(1,331, 1,297) um, the register at (1,235, 1,701) um). Read with the
typical Liberty on each ECO round's nominal extraction (by a script that
was not committed), pass[98] had 108 ps in the first round's input and
280 ps from the second round's on. The first round's routing detoured the
net, and only the first round placed clock repeaters.

Fix (538b1af): every round places clock repeaters. Rerun from this run's
second-round database, the second round gave that net three repeaters,
two to pass[98] and one to four loads (pass[98] at 0.338 ns at the slow
corner before). In the third round's input that net read 19 ps at
pass[98].

3.3 Nets without routing
------------------------

The signal-layer figure found no shape above Metal5, but failed as
unread on 11 nets without routing: the outputs of seven fe_clk leaf buffers
whose registers had all gone to nearer tree nets (post_cts.tcl's far-sink
step), and of four sg13g2_buf_1 that placement's repair had left without
loads once the tie cells and the scan enable tree took them. The check is
right: the buffers drive nothing, and the seven clock buffers switch at
the fe_clk rate.

Fix (2876e26): post_cts.tcl deletes every buffer without a load, with its
net; on run e7's tree database the same 11 went.

4 Own checks of this layout
===========================

* scan-flush: 12,138 scan flops on 4 chains of 3,035, 3,035, 3,034 and
  3,034, each flushed with its pattern in order.
* xcheck: no control output unknown after reset; scan_out at 0.
* bist-netlist: 15 runs on the final netlist pass in 10,250 core cycles
  (limit 12,000); zero-delay.
* figures: utilization 58.8% (84,243 cells), fe_clk insertion 2.692 ns,
  chain spread 1 flop, DC electromigration worst ratio 0.125 (Metal1),
  signal shapes above Metal5 0 but FAIL as unread (Section 3.3).
* views and pad list: every view written; doc/pad_list.rst unchanged.
* Strict antenna probe (the kit's antenna deck without diode credit, as in
  runs/antenna_strict.rst) on this run's GDS: 20 markers at two gates, a
  cumulative ratio of 201.7 at a delay cell in lane 0's code NCO
  (u_code_nco/hold44789, input net _0976_) and 202.1 at an a22oi in the
  discriminator (_2619_), against 200. 1.0's mux2 at 200.9 is not in this
  layout. The ECO's antenna repair now keeps the global route's 10% ratio
  margin (538b1af); that was not run yet.

5 Not run, and weak
===================

* signoff run --release: not run, since make signoff already fails.
* A second clean-checkout make signoff, of a6e8739 (the fixes of Section
  3 but not the smaller hold cells), stopped at the final global route
  with a segmentation fault in the resizer's rebuffering, in the second
  setup repair after a 40-cell rebuffer chain had been deleted by odb.
  That second repair is gone (commit a057a06, grt_final.tcl rerun on
  that run's database without fault, setup -0.551 ns on global-route
  parasitics left to the ECO). No clean run of the main line has been
  made since.
* None of the fixes of Section 3 has been through a clean run. The hold
  fix was rerun from this run's third ECO round, and the clock-repeater
  fix from its second; the fix of the unrouted nets was run on e7's tree
  database; the antenna margin was not run.
* Hold at the end of the ECO is not settled. The rerun of the second and
  third rounds with both ECO fixes, from this run's second-round database,
  ended its fourth round at setup +0.021 ns and hold -0.004 ns (the ECO's
  reading), at endpoints that the third round's routing had taken below
  zero (g_code[0]'s A_REN, reg_file response_data[21] and [19]). Two of the
  third round's misses had been left for want of setup room; hold_cells
  now gives such an endpoint a smaller cell (commit 0a6aa78), which
  mended both in a rerun of that round, and the fourth round still read
  -0.004 ns. A wider margin for the extraction's hold pass, or a fourth
  round, was not tried.
* The kit's extra DRC rules (decks.extra_rules is false, as at a release
  above 10,000 cells).
* Gate-level BIST and scan with cell delays: not run.
* Routed core cells 84,243 against 85,000: 757 cells of margin; the fixes
  add delay cells and clock repeaters.
* Mutants by the design's own bench alone: 86.7% (all) and 90.0%
  (control), with survivors 6, 9, 13, 22, 103 and 107 listed by the
  sign-off.
* runs/signoff.csv remains release 1.0's record; this run's --record output
  was not taken into the repository.
