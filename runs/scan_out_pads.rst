======================================
scan_out pads driven low outside shift
======================================

The four scan_out pads were sg13g2_IOPadTriOut16mA cells enabled by scan_en.
Two sign-off results came from that choice, and this run replaces the pads.

1 Cause
=======

The capacitance check read the board load and the bond pad on each scan_out
pad against the 10 pF at the top of the tri-state pad's delay tables, in every
mode and at every corner::

    fail capacitance/func/slow_1p08V_125C: ... u_pad_scan_out_0/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/func/typ_1p20V_25C: 68 pins over; worst u_pad_scan_out_0/pad 1.024e+04 fF (at most 1e+04), ...
    fail capacitance/func/fast_1p32V_m40C: 29 pins over; worst u_pad_scan_out_0/pad 1.024e+04 fF (at most 1e+04), ...

Every tri-state output pad of the kit stops at 10 pF, so no stronger
tri-state pad was available. In func and bist, scan_en is held at 0, the pads
were disabled and the timer kept no arc from c2p to the port. An output delay
there matched no path, and without one the constrained check failed::

    fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail output_delay/bist: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

2 Change
========

Each scan_out pad is now an sg13g2_IOPadOut16mA, whose delay tables reach
15 pF, fed by a hand-instantiated sg13g2_and2_2 (u_scan_out_gate_0 to 3) of the
chain output and scan_en. The pad drives 0 outside shift. The gates are kit
cells with the keep attribute, so synthesis keeps them while the core still
ties scan_out low. The stitch after global placement ends each chain on the
gate's A input, which it finds from the pad's c2p net, and removes the tie
cell as before. The chain tracers of the floorplan check, the figures and the
netlist scripts follow the same path, and the X check now expects 0 on
scan_out after reset. In func and bist the constraints give scan_out the
shift budget (16 ns maximum, 0 ns minimum) against core_clk.

3 Results
=========

The change was taken through placement in a build of its own, at four
threads. The stitch ended every chain on its gate::

    [INFO FLW-0944] Scan: chains of 2995 2995 2995 2994 flops, 11 synchronizer pairs kept together, 4 clock domain changes
    [INFO FLW-0952] Check: constraints, endpoints, macros and supplies are clean

In the placed database each u_scan_out_gate_N is an sg13g2_and2_2 whose A is
driven by the last flop of chain N, whose B comes from the scan enable tree
and whose X is the net on the pad's c2p. The results are listed in the
following table.

================================= ===================================== =========================================
check                             before (tri-state pads)               after (gated sg13g2_IOPadOut16mA)
================================= ===================================== =========================================
constrained, func and bist        fail, 4 outputs without output delay  PASS in the early run, 26 of 26    
sdc                               not rerun                             PASS in the early run, 34 of 34    
capacitance on the scan_out pads  10.24 to 10.25 pF against 10 pF       not run (needs a routed database)
floorplan and scan check          not rerun                             pass, chains 2995 2995 2995 2994
netlist chain trace               not rerun                             PASS, 11979 flops on 4 chains
scan flush                        PASS on the final netlist, 213 s      PASS on the placed netlist, 202 s
X check, scan_out after reset     z expected                            PASS, 0 for 1000 core cycles
gate self-test                    not rerun                             7 of 7 cases PASS on the placed netlist
bench runs spi and bist           not rerun                             BENCH PASS, BIST in 10250 cycles
================================= ===================================== =========================================

The early run warns that nothing fails any more under the pending rows for
output_delay in func and bist, so those rows can be removed. The electrical
check is not part of an early run, so the pad capacitance at 10.24 pF
against the 15 pF range of sg13g2_IOPadOut16mA waits for the next whole
sign-off run, as do setup and hold through the gates in shift.

Each tracer was also run on a bad input. A placed database with the pad of
chain 2 connected straight to its last flop failed the floorplan check
(scan_out[2] has no AND gate ahead of its pad) and the chain figure. A
netlist with gate 0's B tied high, and one with gate 1 swapped for a buffer,
failed the netlist trace, and a netlist with the scan_out[0] pad's c2p open
failed the X check with scan_out[0] at z.
