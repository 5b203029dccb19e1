=====================================
Power and area recovery, first pass
=====================================

Release 1.0 draws 82.6 mW at the workload, of which the clock tree takes
49.8 mW and the registers 30.5 mW, and its routed core holds 102,205 cells
(runs/power_area.rst). This record follows the changes made for release
1.1, each judged after the clock tree or at global route, in build folders
of their own at eight threads. Slack is the flow's own reading at the slow
corner after the post-tree repair (the FLW-0970 lines of the tree stage's
log), with estimated parasitics. None of these runs is a sign-off run.

1 Synthesis
===========

The flow's mapping call (ORFS's area script with a delay target, which
buffers and sizes) gave 81,628 cells, of which 6,869 were pass-through
buffers of kept modules and 8,429 were ABC's own buffers that the floorplan
stage removes again. Each variant below was synthesized from the release
RTL with flow/config.mk otherwise unchanged.

The variants are compared in the following table.

======== ================================================ ======= ============
variant  mapping                                          cells   area (um2)
======== ================================================ ======= ============
s1       stock area script, no delay target                81,628  3,211,981
s2       map -B 0.9, sizing, no buffering                  76,998  3,162,660
s3       &nf, no delay target, no buffering or sizing      63,070  3,116,173
s5       s3 and no pass-through buffers (SYNTH_INSBUF 0)   59,268  3,088,580
e2       s5, carrier_nco and code_nco on the stock script  62,251  3,105,336
======== ================================================ ======= ============

s1 gives the flow's own count, made with the delay target, so the target
was not what made the cells. s5 was taken through placement and the tree
(run e1 in Section 2): the only endpoints that failed after the post-tree
repair were the NCOs' phase sums (12 in carrier_nco, 8 in code_nco, -0.67
ns before hold repair), whose adders the area mapping made into ripple
chains. Those two modules are mapped first with the stock script and its
delay target (flow/synth.tcl, ABC_DELAY_MODULES), and the rest with &nf
(flow/abc_area.script).

2 Clock tree
============

Every leaf buffer of release 1.0 was sg13g2_buf_16 for at most eight
registers, because the tree builder derates each buffer's load limit to 1%
by default and so picks the strongest. Those 2,032 leaves took 27.0 mW,
and 1,606 dummy loads 3.4 mW more. The runs below share the placement of
s5's netlist (run e1), stitched by clock root as in 1.0, and differ only in
the tree builder's buffer list.

The tree variants are compared in the following table (latest sink at the
slow corner, post-tree hold buffers).

=== ========================== ===================================== ==========
unit                       enable                                flops
========================== ===================================== ==========
discriminator, epoch queue each lane's epoch strobe              951
discriminator, datapath    a registered OR of the busy stages    see commit
memory BIST                a run in progress, per collar         see commit
host interface             register writes, request and response 394
code store                 read data, slot and pin loads         see commit
========================== ===================================== ==========

Run e4 added the first three to e2 and stopped at global route on 8
overflowing edges in the same column, from the same tie nets (net849, a
BIST mask pin's tie). Its tree stage read setup WNS -1.046 ns on lane 0's
measurement offset sum into meas_words (-0.112 ns before hold repair),
so lane_ctrl joined the delay-mapped modules.

6 Not done here
===============

No run of this record went past global routing, and none was read by the
sign-off, so its power at the workload is not known yet. Operand isolation
was not tried: combinational logic takes 2.1 mW of 1.0's 82.6 mW, so it
can gain little. The SRAMs' accesses were left as they are; their enables
are high only on real accesses, 0.75 mW in all by their
counts (runs/power_area.rst, Section 6).
