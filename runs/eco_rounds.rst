=====================================
ECO rounds on the routed layout
=====================================

The first ECO (eco-1, runs/route_frozen.rst) left setup at -1.593 ns, 173
slew and 138 capacitance pins, one clock pin at 303.5 ps, one NW.b1 marker
and fe_clk insertion at 4.387 ns. Two further rounds ran on the routed
database as scripted stages of make (make eco2, make eco3), each on its
own extraction, at eight threads from the committed flow. Both first left
nets without wires (Section 4); eco-3, routed again, reads setup -0.015 ns
with hold, removal and the clock checks met in a sign-off run of its timing
checks (Section 5). No whole sign-off run has read it yet, so the final
layout, make signoff and the sign-off files stay on eco-1. The
clean-checkout run (runs/release_run.txt) ran beside them.

1 Why eco-1 missed
==================

eco-1 read the final report's extraction for both corners, and the nets that
its repair made had no parasitics at all, so a long new net looked ideal.
Its worst path at sign-off (runs/paths_final.txt)::

    8  210.9208  1.3191  0.9876  4.1650 ^ u_core/u_code_store/_1282_/Y (sg13g2_inv_1)
    1  726.7507  2.2057  1.3899  9.8659 ^ u_core/u_code_store/place29521/X (sg13g2_buf_2)
                                         -1.5934   slack (VIOLATED)

An inverter of the smallest size drove 211 fF and a buffer of size 2 drove
727 fF across the chip: the repair had sized them for wires it did not see.

The clock figures pointed at the repeaters of flow/clock_repeaters.tcl,
which judge slew at the global-route estimate and drive all far loads of a
net from one chain. On the extraction, clock_repeater_5 of fe_clk drove a
leaf buffer 500 um south of its other loads (2.04 ns of slew at its input,
1.42 ns of delay in the leaf, the fe_clk insertion of 4.387 ns), and
clock_repeater_21 drove seven core_clk leaves spread over the die (0.39 to
0.89 ns).

2 Second round (eco-2)
======================

The round runs in four sessions, since three combinations stopped:

* extract_parasitics followed by detailed_route in one session stopped the
  router::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2443.2, 1616.37) end=(2441.28, 1619.94), layer Metal2 on net net36137

  so each extraction now runs in a session of its own (flow/eco_extract.tcl,
  kit rules, the technology LEF's cut resistances, capacitance scaled by
  1.12 and 0.88 for the slow and fast corners as in the sign-off's corner
  parasitics).
* Estimating the global route and reading the extraction over it stopped
  repair_design with ``[ERROR EST-0104] inconsistent parasitics state``; the
  detailed route as the source of parasitics stopped it with ``[ERROR
  RSZ-0074] Failed to build tree from global routes``. The repair now reads
  the extraction with placement as the source: a net keeps its extracted
  parasitics until the resizer changes it, and a changed or new net is
  estimated from its Steiner tree.
* repair_timing with the router's incremental mode on stopped with ``[ERROR
  GRT-0703] No segment was found in the routing that connects to the pin
  position``. The repair session now only legalises and writes the changed
  nets; a routing session reroutes them.

flow/eco2_layout.tcl extends the well strip by a row beyond each macro end
(2 cells moved) and puts a chain of sg13g2_buf_16 repeaters, one every
250 um round the macros, from the driver to each group of loads (within
120 um) that holds a load over 0.15 ns at the slow corner, and one repeater
beside a weak driver (a clock mux or gate) whose near loads are slow: 77
repeaters on 93 clock nets, 99 nets rerouted. flow/eco2.tcl then repaired on
that layout's extraction (slow setup -1.591 ns, hold -0.071 ns before):
repair_design found 306 slew, 4 fanout and 99 capacitance violations (127
cells resized, 95 buffers), setup repair reached +0.051 ns on the estimates,
hold repair added 20 buffers. The first routing session counted 796
changed nets and stopped in the router's third pass::

    Error: checkConnectivity break, net u_core/u_host_if.u_reg_file/_1737_
    [ERROR DRT-0206] checkConnectivity error.

The changed nets were those of cells whose master or place had changed;
setup repair had also swapped pins on 17 cells and removed 5 buffers, which
change only connections. A cell's signature now holds the nets on its pins
(3,894 nets), and the route ended with no violation.

The whole sign-off run on eco-2 was stopped after its timing, electrical,
clock and parasitics checks (the route had left nets open, below):

================================ ==================== ====================
figure (func)                    eco-1                eco-2
================================ ==================== ====================
setup, slow                      -1.593 ns, 275 ends  -1.281 ns, 35 ends
setup TNS, slow                  -56.0 ns             -7.18 ns
hold, fast                       -0.091 ns            -0.029 ns (SRAM A_DIN)
hold, slow                       met                  -0.030 ns (same pin)
removal, fast                    -0.046 ns            met
slew, slow / typ / fast          173 / 50 / 38 pins   80 / 41 / 35 pins
capacitance, slow / typ / fast   138 / 68 / 29 pins   16 / 12 / 7 pins
clock pin slew, typ              303.5 ps, 1 pin      met
parasitics                       passes               125 nets with none
================================ ==================== ====================

The 125 nets were new nets of the repair: a net that never had a wire did
not become the incremental router's work, so it got no guide and no wire.
The routing session of every later round (flow/eco_cells.tcl, eco_route)
now also routes each net of two or more pins that has no wire, and makes
each net the router's work by moving one pin off it and back.

The slew that remained had two causes. The register file's read path kept
a nand4_1 that drives 0.34 pF over 360 um (6.04 ns): setup repair had taken
out buffers on the changed nets' estimates. The state memories' A_BIST_BM
pins are tied high, and the placer had put their tie cells up to 600 um
away (net794: a tiehi at (827, 1234) driving 0.66 pF to a pin at (494,
1758), 1.85 ns); the resizer does not repair a constant net.

3 Third round (eco-3)
=====================

flow/eco3.tcl repairs on eco-2's extraction without removing buffers, with
a hold margin of 0.08 ns (the SRAM inputs' hold at the slow corner), runs
repair_design again after the timing repair, and then gives every group of
a tie cell's loads over 15 um away a tie cell of its own beside it (670 tie
cells made, 612 left with no load removed). Before and after, on the
extraction and the estimates of the changed nets: slow setup -1.281 ns to
+0.055 ns, hold -0.030 ns to +0.136 ns (slow) and -0.029 ns to +0.080 ns
(fast), 202 hold buffers. The routing session (flow/eco_route.tcl) took
1,180 changed nets and the 122 nets that eco-2 had left without wires.

The whole sign-off run on eco-3 (signoff run -j 8 --record, stopped after
its timing, electrical and parasitics checks) read:

================================ ==================== ====================
figure (func)                    eco-2                eco-3
================================ ==================== ====================
setup, slow                      -1.281 ns, 35 ends   -1.290 ns, 12 ends
setup TNS, slow                  -7.18 ns             -3.05 ns
hold, fast                       -0.029 ns            -0.017 ns (SRAM A_DIN)
hold, slow                       -0.030 ns            -0.047 ns (same pins)
slew, slow / typ / fast          80 / 41 / 35 pins    55 / 22 / 18 pins
capacitance, slow / typ / fast   16 / 12 / 7 pins     14 / 10 / 6 pins
parasitics                       125 nets with none   1,011 nets with none
================================ ==================== ====================

The A_BIST_BM pins left the slew lists; the worst typical slew is now at a
sample buffer's B_BIST_ADDR[0] (1.443 ns). The register file's nand4_1 net
still reads 5.93 ns at sign-off, where the repair session's estimate had
setup at +0.055 ns; the difference was not analysed.

4 Nets without wires
====================

Both rounds' routing sessions left nets with no wire: 125 in eco-2, and in
eco-3 1,011, among them every new tie cell's net (eco3_tie_1_net: tiehi to
a state memory's A_BIST_BM[0] and its antenna diode, in the list of changed
nets, no wire). The nets that the repair session made never had a wire; the
routing session loads them with no global route, and neither destroying
their (absent) wire nor moving a pin off them and back made them the
incremental router's work. The router reported no violation and no
antenna, since it never saw them; the sign-off's parasitics check found
them.

A session on eco-3's routed database with a whole global_route (layer
reserves of flow/layer_reserves.tcl) and then detailed_route left no net
without a wire and no router violation (1,011 nets before, 0 after; one
antenna net). The routing session of flow/eco_cells.tcl (eco_route) now
does the same: the changed nets lose their wires, a whole global route
gives every net a guide, the detailed route keeps the standing wires, and
the session stops with an error if any net is still without a wire.

5 eco-3 routed again
====================

make eco3 then ran again from its repaired database with the new routing
session (1,180 changed nets, 1,011 nets without wires, router and antenna
loop to no violation), its final report and stream, and make final-gds. A
sign-off run of its parasitics, slack, electrical, clocks and routing
checks (signoff run --only, its own output folder; not a whole run) read:

================================ ==================== ====================
figure                           eco-1 (whole run)    eco-3 routed again
================================ ==================== ====================
parasitics                       passes               passes
setup, func and bist, slow       -1.593 ns, 275 ends  -0.015 ns, 1 end
hold, every mode and corner      -0.091 ns, 2 ends    met
removal                          -0.046 ns            met
clocks (slew, skew, tree)        303.5 ps at one pin  passes (15 of 15)
slew, slow / typ / fast (func)   173 / 50 / 38 pins   49 / 18 / 17 pins
capacitance, slow / typ / fast   138 / 68 / 29 pins   14 / 8 / 5 pins
================================ ==================== ====================

The setup miss is one NCO sum (lane 0 code_nco quad_sum[31] from
lane_ctrl apply, -0.015 ns). The slew that remains is the register file's
read multiplexer (4.057 ns at _4227_/B against 2.507 ns) and a sample
buffer's BIST address and data pins (B_BIST_ADDR[0] 1.445 ns at the
typical corner against 0.476 ns); the capacitance list is the four
scan_out pads and long nets. The routing check passes but for top_layer
(the 28 signal bond pads, as on eco-1): no open, no short, no router
violation. The excerpt is runs/signoff_eco3.txt.

6 What is taken
===============

eco-1 stays the final layout until a whole sign-off run has read eco-3:
its whole run (runs/signoff_final.txt) and the misses in signoff/pending
stand. eco-3 is the next candidate.

The ECO rounds show where eco-1's misses came from: long nets sized
without parasitics, clock repeaters that drive groups of loads far apart,
tie cells far from memory pins, and the SRAM inputs' hold at the slow
corner.
