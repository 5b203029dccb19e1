=====================================
Power and cells of release 1.0
=====================================

Release 1.0 draws 82.6 mW at the workload, and its routed core holds
102,205 cells. The clock tree takes 49.8 mW and the registers 30.5 mW;
combinational logic, memories and pads take 2.3 mW between them. Release
1.1 aims at 70 mW or less, 65,000 synthesized cells and 85,000 routed core
cells in the same outline. This record places the power and the cells of
release 1.0 by group, unit, clock gate and the flow stage that made them.

1 Runs
======

Every table below is the output of one command on the release's build
folder, the clean-checkout build of 7f94456 (runs/release_1.0.rst)::

    make -j 3 power-area POWER_BUILD=<release build> POWER_OUT=<folder>

scripts/power/power.mk runs scripts/power/cells.tcl (openroad -exit
-no_init, read_db, one thread) on each stage's database, and the final one
also lists every pin's net. scripts/power/tables.py then joins those lists
with three files of the sign-off's power check:

* power/instances.tsv, the internal, switching and leakage power of every
  instance from the sign-off's power.tcl (openroad -threads 1 on the
  exported final layout with the typical libraries, the SRAM Liberty at
  typ_1p20V_25C and the extraction at typ_1p20V_25C);
* activity/activity.tcl, the activity of every pin in the workload test
  (+test=workload, core_clk at 8.474 ns, fe_clk at 30.548 ns, spi_sck at
  50 ns, 6.84 ms of mode func) of the testbench on the flat netlist, which
  the power run annotates on 100% of 326,623 pins;
* report.json, whose figures the groups are checked against.

The run took 32 seconds. The same command on release 1.1's build folder
makes the same tables for it. The power run's own note applies to every figure: the activity
comes from a simulation without cell delays, so glitch power is left out.

2 Power by group
================

Every power figure in this record comes from the sign-off's power run at
the typical corner (typ_1p20V_25C, mode func) with the workload's activity.
A cell counts in the clock tree when every output of it is a clock pin,
before registers and combinational cells, which is the timer's own rule;
the script rebuilds the clock network from the three clock ports through
the clock gates' CLK pins and the test clock muxes. The groups equal the
sign-off's figures to 0.00002 mW.

Power by group at the workload, corner typ_1p20V_25C (mW; the sign-off's figure beside each):

============= ========= ======== ========= ======= ====== ======== =====
group         instances internal switching leakage  total sign-off     %
============= ========= ======== ========= ======= ====== ======== =====
clock tree      521,007   34.232    15.539   0.006 49.777   49.777  60.2
registers        11,979   30.163     0.375   0.008 30.547   30.547  37.0
combinational    81,123    0.717     1.371   0.012  2.101    2.101   2.5
memories              9    0.095     0.004   0.003  0.102    0.102   0.1
pads                396    0.018     0.077   0.000  0.095    0.095   0.1
total           614,514   65.226    17.367   0.029 82.622   82.622 100.0
============= ========= ======== ========= ======= ====== ======== =====

Fill cells and antenna diodes have no output, so the timer counts them in
the clock group at no power; the group's instance count holds them.

3 Power by unit
===============

Cells carry their unit in their name, except the repair, hold and scan
enable buffers that the flow adds at the top level and the glue logic of
lualaba_core. Each of those is counted in the unit of the cells that it
drives, by the most common unit among its loads. The clock tree is a unit
of its own and holds every cell of the clock group, clock gates included.
The nine cells without a load drive antenna diodes alone: seven ECO tie
cells and two fanout buffers, each left with the sram_diode cells of a
net whose macro pin was moved to another driver.

Power by unit at the workload (mW), lane units summed over the three lanes:

========================= ======= ======== ========= ======= ====== =====
unit                        cells internal switching leakage  total     %
========================= ======= ======== ========= ======= ====== =====
clock tree                  5,201   34.232    15.539   0.006 49.777  60.2
correlator (3 lanes)       14,444    3.876     0.942   0.002  4.821   5.8
discriminator queue         2,643    4.359     0.007   0.001  4.367   5.3
context_io (3 lanes)       15,299    3.935     0.054   0.005  3.994   4.8
mbist                       2,902    2.852     0.009   0.001  2.862   3.5
host_if                     4,095    2.553     0.026   0.001  2.580   3.1
code_store                  1,897    2.432     0.002   0.001  2.435   2.9
lane_ctrl (3 lanes)         6,096    2.102     0.012   0.001  2.116   2.6
sample_reader               1,037    1.754     0.231   0.000  1.985   2.4
lane top (3 lanes)          8,781    1.552     0.165   0.002  1.719   2.1
discriminator loop_filter   3,565    1.411     0.000   0.001  1.412   1.7
discriminator top           3,587    1.199     0.001   0.001  1.201   1.5
discriminator multiplier    3,682    0.807     0.001   0.001  0.809   1.0
code_window (3 lanes)       9,413    0.575     0.019   0.002  0.595   0.7
code_nco (3 lanes)          5,596    0.308     0.119   0.001  0.427   0.5
carrier_nco (3 lanes)       5,060    0.279     0.120   0.001  0.400   0.5
discriminator power           731    0.358     0.000   0.000  0.359   0.4
timebase                      261    0.295     0.000   0.000  0.295   0.4
fe_capture                    845    0.199     0.016   0.000  0.215   0.3
sample buffers                725    0.096     0.022   0.001  0.119   0.1
pads                          405    0.018     0.077   0.000  0.095   0.1
clock and reset                17    0.024     0.000   0.000  0.024   0.0
state memory (3 lanes)      1,197    0.008     0.003   0.001  0.013   0.0
code memories               1,220    0.001     0.000   0.002  0.003   0.0
antenna diodes              3,902    0.000     0.000   0.000  0.000   0.0
no load                         9    0.000     0.000   0.000  0.000   0.0
total                     102,610   65.226    17.367   0.029 82.622 100.0
========================= ======= ======== ========= ======= ====== =====

The three lanes take 14.1 mW, 12.3 mW of it in their registers. The lanes
differ by 1.4% at most.

Power of each lane by unit at the workload (mW):

============ ====== ====== ====== =======
unit         lane 0 lane 1 lane 2 3 lanes
============ ====== ====== ====== =======
correlator    1.600  1.622  1.599   4.821
context_io    1.337  1.349  1.308   3.994
lane_ctrl     0.713  0.703  0.699   2.116
lane top      0.575  0.573  0.571   1.719
code_window   0.198  0.199  0.199   0.595
code_nco      0.151  0.137  0.139   0.427
carrier_nco   0.135  0.131  0.134   0.400
state memory  0.004  0.004  0.004   0.013
lane total    4.715  4.717  4.653  14.085
============ ====== ====== ====== =======

4 Clock tree
============

Every buffer of the tree is a sg13g2_buf_16. The 2,032 leaf buffers take
27.03 mW, 20.56 mW of it their internal power. The 1,606 dummy loads take
3.37 mW. Each is a clkload cell made by the tree stage with its output
unconnected, so its power is internal power alone; its input capacitance
adds to the switching power of its leaf net, which the timer books to the
buffer that drives the net.

Clock tree by kind of cell at the workload (area in um2, power in mW):

======================= ======= ======================================================================================== ========= ======== ========= ======= ======
kind                      cells masters                                                                                       area internal switching leakage  total
======================= ======= ======================================================================================== ========= ======== ========= ======= ======
leaf buffers              2,032 2032 buf_16                                                                                 92,172   20.556     6.474   0.003 27.033
upper tree                1,412 1412 buf_16                                                                                 64,048    8.752     8.266   0.002 17.020
dummy loads               1,606 439 inv_4, 389 inv_1, 321 inv_2, 229 buf_8, 173 buf_16, 45 inv_8, 5 inv_16, 3 buf_1, ...    23,509    3.374     0.000   0.001  3.374
clock repeaters             105 105 buf_16                                                                                   4,763    1.416     0.738   0.000  2.154
pad clock buffers             8 8 buf_16                                                                                       363    0.068     0.053   0.000  0.121
clock gates                  36 36 slgcp_1                                                                                   1,110    0.066     0.005   0.000  0.071
other                         2 2 mux2_2                                                                                        40    0.001     0.004   0.000  0.005
antenna diodes            3,902 3902 antennanp                                                                              21,239    0.000     0.000   0.000  0.000
fill                    511,904 481942 fill_2, 29962 fill_1                                                              1,803,234    0.000     0.000   0.000  0.000
without fill and diodes   5,201                                                                                            186,005   34.232    15.539   0.006 49.777
======================= ======= ======================================================================================== ========= ======== ========= ======= ======

The 205 sg13g2_buf_16 outside the tree (178 repair buffers and 27 of the
scan enable tree) take 0.002 mW.

The core_clk tree above the clock gates carries 45.7 mW of the 49.8 mW.
Below the gates the tree costs little, since the gates are closed most of
the time (Section 7).

Clock tree buffers, repeaters and dummy loads by the gate above them, every lane's gate of one kind summed (mW):

===================================================== ======= =========== ======== ========= ======
below                                                 buffers dummy loads internal switching  total
===================================================== ======= =========== ======== ========= ======
core_clk root tree                                      1,651         840   31.465    14.236 45.704
g_lane.u_lane/u_nco_gate                                  268         154    1.230     0.541  1.771
g_lane.u_lane/u_acc_gate                                  184          96    0.849     0.402  1.251
fe_clk root tree                                           88          35    0.450     0.250  0.700
g_lane.u_lane/u_context_io/u_chain_gate                   570         320    0.058     0.026  0.084
spi_sck root tree                                          19           1    0.042     0.022  0.064
g_lane.u_lane/u_code_window/g_word_gate.u_active_gate     205           0    0.001     0.001  0.002
g_lane.u_lane/u_loop_gate                                 145          38    0.001     0.000  0.001
g_lane.u_lane/u_lane_ctrl/u_meas_gate                     191         113    0.000     0.000  0.001
g_lane.u_lane/u_code_window/g_word_gate.u_shadow_gate     213           0    0.000     0.000  0.001
g_lane.u_lane/u_config_gate                                15           9    0.000     0.000  0.000
===================================================== ======= =========== ======== ========= ======

5 Cells by origin
=================

5.1 By stage
------------

A cell's origin is the stage whose database first holds it, among
1_synth, 2_floorplan, 3_place, 4_cts, the four databases of global routing
(unrepaired, fixed, repaired and final), 5_2_route and the ECO's final
layout. Within a stage the origin comes from the name patterns of the flow
scripts and the resizer (clkbuf, clkload, hold, place, wire, fanout,
load_slew, max_cap, rebuffer, sram_diode, ANTENNA, clock_repeater,
eco_clock_repeater, ecoN_slew_repeater, ecoN_tie, scan_enable_buffer) and
from the master for macros, pads and tie cells. A final cell belongs to
the first stage of its unbroken run of stages, since a freed name can be
given again. The tapcell step only cuts the rows at the macros and inserts
no cell on this kit, so there are no tap cells.

Cells by the stage that made them (added: new names in the stage's database; final: of those, in the final layout, with their area in um2 and power in mW; the resizer's name prefixes):

================== ================== ======= ======= ========= ====== ==========================================================
stage              origin               added   final      area  power names
================== ================== ======= ======= ========= ====== ==========================================================
1_synth            SRAM macros              9       9 1,181,251  0.102
1_synth            logic               81,539  73,099 1,321,224 32.156
1_synth            pads                    56      56   806,400  0.095
1_synth            tie cells               24       0         0  0.000
2_floorplan        bond pads               56      56   274,400  0.000
2_floorplan        fill                   284     284   977,040  0.000
2_floorplan        tie cells            2,008   1,362     9,885  0.000
3_place            repair buffers      10,147  10,141    92,159  0.234 place 9,509, wire 547, fanout 50, load_slew 26, max_cap 9
3_place            scan enable tree     1,718   1,718    27,485  0.001
4_cts              clock tree buffers   3,444   3,444   156,220 44.053
4_cts              dummy loads          1,606   1,606    23,509  3.374
4_cts              hold buffers         1,426   1,426    23,286  0.030 hold 1,426
4_cts              pad clock buffers        8       8       363  0.121
4_cts              repair buffers           3       3        54  0.000 rebuffer 3
5_1_grt_unrepaired antenna diodes       3,463   3,463    18,850  0.000
5_1_grt_fixed      clock repeaters         24      24     1,089  0.562
5_1_grt_repaired   antenna diodes         326     326     1,774  0.000
5_1_grt_repaired   hold buffers           341     341     5,568  0.015 hold 341
5_1_grt_repaired   repair buffers         537     535     8,989  0.166 wire 304, fanout 151, rebuffer 48, load_slew 31, max_cap 1
5_1_grt            hold buffers         2,592   2,592    42,326  0.083 hold 2,592
5_1_grt            repair buffers          16      16       154  0.001 rebuffer 16
5_2_route          antenna diodes          57      57       310  0.000
final              antenna diodes          56      56       305  0.000
final              clock repeaters         81      81     3,674  1.591
final              fill               511,904 511,904 1,803,234  0.000
final              hold buffers           792     792    12,929  0.023 hold 792
final              repair buffers         125     125     1,724  0.001 wire 59, fanout 35, load_slew 26, rebuffer 5
final              signal repeaters       298     298     7,029  0.014
final              tie cells              692     692     5,022  0.000
================== ================== ======= ======= ========= ====== ==========================================================

The placement stage's 9,509 place buffers come from the repair that the
timing-driven global placement runs (3_3_place_gp.log: Inserted 12031
buffers in 1873 nets), and 632 more from the resizer step after it. The
1_synth logic row loses 8,440 cells by the final layout, nearly all of them
ABC's 8,429 buffers, which the floorplan removes.

Cells of the final layout by origin, every stage summed, fill left out (area in um2, power in mW):

================== ====== ========= ======
origin              cells      area  power
================== ====== ========= ======
logic              73,099 1,321,224 32.156
repair buffers     10,820   103,080  0.402
hold buffers        5,151    84,110  0.150
antenna diodes      3,902    21,239  0.000
clock tree buffers  3,444   156,220 44.053
tie cells           2,054    14,907  0.000
scan enable tree    1,718    27,485  0.001
dummy loads         1,606    23,509  3.374
signal repeaters      298     7,029  0.014
clock repeaters       105     4,763  2.154
pads                   56   806,400  0.095
bond pads              56   274,400  0.000
SRAM macros             9 1,181,251  0.102
pad clock buffers       8       363  0.121
================== ====== ========= ======

The routed core cells count exactly the sign-off's placed_cells (102,205).

5.2 Synthesized cells by unit
-----------------------------

The flow's synthesis is counted from 1_synth.odb, unit by unit as in
runs/cell_count.rst. The host_if row holds reg_file (2,886) and the 199
glue cells named after host_if; the glue row holds the rest of
lualaba_core.

Synthesized cells by unit (1_synth; final: of those, in the final layout, with their area in um2):

========================= =========== ======= ====== ==========
unit                      synthesized buffers  final final area
========================= =========== ======= ====== ==========
correlator (3 lanes)           14,283     858 13,419    153,411
context_io (3 lanes)           12,585   2,454 10,131    212,920
code_window (3 lanes)           8,380     612  7,768    117,042
lane top (3 lanes)              7,875   1,311  6,564    117,535
lane_ctrl (3 lanes)             5,543     332  5,208     93,211
code_nco (3 lanes)              5,423     437  4,983     48,047
carrier_nco (3 lanes)           5,166     390  4,776     47,606
discriminator multiplier        3,659     221  3,430     39,530
discriminator loop_filter       3,442     122  3,320     41,386
host_if                         3,085     318  2,766     48,891
discriminator top               3,000     231  2,769     33,378
mbist                           2,428     730  1,696     42,090
lualaba_core glue               2,354     142  2,210     43,368
discriminator queue             2,093     114  1,979     65,137
code_store                      1,551     146  1,404     34,310
discriminator power               683      11    672      8,640
pads                               56       0     56    806,400
code memories                       8       0      4    600,410
state memory (3 lanes)              6       0      3    279,542
sample buffers                      4       0      2    301,300
top-level gates                     4       0      4         44
total                          81,628   8,429 73,164  3,134,198
========================= =========== ======= ====== ==========

The sign-off's synth_cells figure is 81,591, 37 fewer than 1_synth.odb.
That difference was not broken down.

5.3 Hold buffers
----------------

Each hold buffer is traced forward through combinational cells to the
register, macro and port pins it reaches. Its path is an SRAM input when a
macro pin is among them, scan data when every pin is a scan flop's SCD,
reset when every pin is a register's RESET_B, a crossing when the register that launches into it through buffers alone
sits in another clock domain than the registers it reaches, and register
data otherwise.

Hold buffers of the final layout by the kind of path (area in um2, power in mW):

============================ ===== ====== =====
path                         cells   area power
============================ ===== ====== =====
register data                2,523 41,191 0.095
scan data                    2,236 36,513 0.053
SRAM input                     310  5,068 0.001
SRAM BIST input                 36    588 0.000
crossing core_clk to fe_clk     25    408 0.000
crossing core_clk to spi_sck    20    327 0.000
reset                            1     16 0.000
============================ ===== ====== =====

Hold buffers of the final layout by the path that they sit on (area in um2, power in mW):

============================ ====================== ===== ====== =====
path                         unit reached           cells   area power
============================ ====================== ===== ====== =====
register data                context_io (3 lanes)   1,785 29,148 0.069
scan data                    context_io (3 lanes)   1,331 21,735 0.036
scan data                    lane top (3 lanes)       430  7,022 0.006
register data                lane top (3 lanes)       396  6,467 0.000
scan data                    code_window (3 lanes)    213  3,478 0.000
register data                discriminator queue      161  2,629 0.012
SRAM input                   state memory (3 lanes)   131  2,137 0.001
SRAM input                   code memories            104  1,706 0.000
register data                code_nco (3 lanes)        68  1,110 0.006
scan data                    lane_ctrl (3 lanes)       57    931 0.000
scan data                    code_nco (3 lanes)        55    898 0.007
scan data                    carrier_nco (3 lanes)     45    735 0.002
scan data                    code_store                37    604 0.000
scan data                    mbist                     26    425 0.001
register data                carrier_nco (3 lanes)     25    408 0.000
SRAM input                   context_io (3 lanes)      24    392 0.000
register data                lane_ctrl (3 lanes)       24    392 0.000
register data                correlator (3 lanes)      22    359 0.006
SRAM BIST input              sample buffers            21    343 0.000
crossing core_clk to spi_sck host_if                   20    327 0.000
scan data                    fe_capture                19    310 0.001
SRAM input                   sample buffers            17    278 0.000
SRAM input                   lane_ctrl (3 lanes)       17    278 0.000
register data                code_window (3 lanes)     16    252 0.000
crossing core_clk to fe_clk  mbist                     15    245 0.000
SRAM input                   carrier_nco (3 lanes)     14    229 0.000
SRAM BIST input              code memories             13    212 0.000
crossing core_clk to fe_clk  fe_capture                10    163 0.000
register data                other units               26    425 0.001
scan data                    other units               23    376 0.000
SRAM input                   other units                3     49 0.000
SRAM BIST input              other units                2     33 0.000
reset                        other units                1     16 0.000
total                                               5,151 84,110 0.150
============================ ====================== ===== ====== =====

The paths into context_io in the three lanes hold 3,116 of the hold
buffers (61%). The hold buffers take 84,110 um2 but only 0.150 mW, since most of
them sit on paths that seldom switch at the workload.

6 Memory accesses
=================

Every SRAM Liberty carries access energy: internal_power on each port's
CLK pin, with a when condition on MEN, WEN and REN (for the 256x64 state
memory 49.6 pJ a read and 63.4 pJ a write), and the same on the BIST clock
pins. In the zero-delay workload every enable changes at its port's clock
edge only, so the duty of MEN is the number of accesses per cycle of that
clock. The power that the accesses make is the duty of MEN
times the port's clock times the Liberty's energy, writes counted while
WEN is high as well.

SRAM ports at the workload: clock, duty of each enable (MEN high is one access a cycle), accesses, the Liberty's energy per read and write, the power that the accesses make, and the power run's figure for the macro:

================= ==== ====== ======= ======= ======= ======= ===== ========= ===== ======
macro             port    MHz     MEN     WEN     REN    BIST   M/s    pJ r/w    mW run mW
================= ==== ====== ======= ======= ======= ======= ===== ========= ===== ======
g_code[0].u_code     A 118.01 0.00044 0.00008 0.00036 0.00000 0.052 68.9/80.0 0.004  0.001
g_code[1].u_code     A 118.01 0.00000 0.00000 0.00000 0.00000 0.000 68.9/80.0 0.000  0.000
g_code[2].u_code     A 118.01 0.00000 0.00000 0.00000 0.00000 0.000 68.9/80.0 0.000  0.000
g_code[3].u_code     A 118.01 0.00068 0.00008 0.00060 0.00000 0.080 68.9/80.0 0.006  0.001
g_lane[0].u_state    A 118.01 0.00706 0.00279 0.00427 0.00000 0.833 49.6/63.4 0.046  0.003
g_lane[1].u_state    A 118.01 0.00706 0.00279 0.00427 0.00000 0.833 49.6/63.4 0.046  0.003
g_lane[2].u_state    A 118.01 0.00714 0.00279 0.00435 0.00000 0.843 49.6/63.4 0.046  0.003
g_sbuf[0].u_sbuf     A  32.74 0.02286 0.04572 0.00000 0.00000 0.748 36.0/42.3 0.032  0.046
g_sbuf[0].u_sbuf     B 118.01 0.06342 0.00000 0.12683 0.00000 7.484 36.0/42.3 0.269
g_sbuf[1].u_sbuf     A  32.74 0.02286 0.04572 0.00000 0.00000 0.748 36.0/42.3 0.032  0.046
g_sbuf[1].u_sbuf     B 118.01 0.06342 0.00000 0.12683 0.00000 7.484 36.0/42.3 0.269
================= ==== ====== ======= ======= ======= ======= ===== ========= ===== ======

The accesses make about 0.75 mW, but the power run books 0.102 mW to the
memories. The timer evaluates a when condition from each pin's duty as if
the pins were independent, so a read (MEN and REN high together) of the
sample buffer's port B counts as 0.063 x 0.127 of the cycles instead of
0.063. The memories group of power_mw is therefore too low by about
0.65 mW, and memory enables are judged by their access counts here, not by
power_mw. The figures are estimates from the typical Liberty's single
energy per access.

The sample buffers' port B is read in 6.3% of the core cycles, each bank
on its own MEN with a shared REN, so REN is high twice as often as either
MEN. Port A of each bank writes in 2.3% of the fe_clk cycles: the shared
WEN is high in one cycle of eight while the front end is enabled, and
fe_en is high for 37% of the workload. The state memories are accessed in 0.7%
of the cycles and two of the four code memories never, and no BIST pin
moves in the workload.

7 Registers and clock gates
===========================

The clock pin of every register is traced back through the tree's buffers
to the nearest clock gate (sg13g2_slgcp_1) or to the clock port. The
clocked column weighs a gated register by its gate's GATE duty, which
gives the number of registers that an average cycle clocks.

Registers by unit and clock-gating state (clocked: registers clocked in an average cycle, the gates' enable duty applied; unchanged: registers whose output never toggles in the workload; power of the registers in mW):

========================= ========= ===== =========== ======= ========= ====== =============
unit                      registers gated every cycle clocked unchanged  power ungated power
========================= ========= ===== =========== ======= ========= ====== =============
context_io (3 lanes)          2,715 1,920         795     805        57  3.860         3.764
lane top (3 lanes)            1,668 1,665           3     296       144  1.636         0.015
code_window (3 lanes)         1,278 1,152         126     126         0  0.568         0.563
lane_ctrl (3 lanes)           1,095   642         453     453       148  2.099         2.090
discriminator queue             967     0         967     967       115  4.350         4.350
correlator (3 lanes)            729     0         729     729         3  3.646         3.646
mbist                           681     0         681     681       295  2.854         2.854
host_if                         628     0         628     628       144  2.557         2.557
code_store                      524     0         524     524       157  2.433         2.433
sample_reader                   376     0         376     376        56  1.770         1.770
discriminator loop_filter       312     0         312     312         4  1.411         1.411
discriminator top               247     0         247     247         2  1.199         1.199
discriminator multiplier        158     0         158     158         0  0.807         0.807
carrier_nco (3 lanes)           153   153           0      37         6  0.226         0.000
code_nco (3 lanes)              153   153           0      37         0  0.251         0.000
fe_capture                      150     0         150     150         4  0.204         0.204
discriminator power              75     0          75      75        12  0.358         0.358
timebase                         64     0          64      64        28  0.295         0.295
clock and reset                   6     0           6       6         0  0.024         0.024
total                        11,979 5,685       6,294   6,671     1,175 30.547        28.340
========================= ========= ===== =========== ======= ========= ====== =============

Of the 11,979 registers, 11,629 are on core_clk, 239 on fe_clk and 111 on
spi_sck. Registers clocked every cycle of their clock number 6,294 and
take 28.3 mW of the registers' 30.5 mW. Outside the lanes no register is
gated. In the workload 1,175 registers never change, among them 295 of
mbist's 681, 157 of code_store's 524 and 144 of host_if's 628.

The 36 gates come in eight kinds, one of each per lane and three word
gates of each kind per lane. Duties agree between the lanes.

Clock gates by kind at the workload (GATE duty, lowest and highest over the gates of a kind; enable bursts in thousands a second, the mean over them; power of the gates in mW):

===================================================== ===== ========= ======== ========= ========== =====
gate                                                  gates registers duty low duty high bursts k/s power
===================================================== ===== ========= ======== ========= ========== =====
g_lane.u_lane/u_context_io/u_chain_gate                   3     1,920   0.0052    0.0052      117.1 0.005
g_lane.u_lane/u_nco_gate                                  3       798   0.2415    0.2415       57.0 0.009
g_lane.u_lane/u_acc_gate                                  3       720   0.2412    0.2412       57.0 0.009
g_lane.u_lane/u_lane_ctrl/u_meas_gate                     3       642   0.0001    0.0001        7.3 0.005
g_lane.u_lane/u_code_window/g_word_gate.u_active_gate     9       576   0.0003    0.0004       44.0 0.016
g_lane.u_lane/u_code_window/g_word_gate.u_shadow_gate     9       576   0.0000    0.0001        7.4 0.016
g_lane.u_lane/u_loop_gate                                 3       402   0.0003    0.0003       32.8 0.005
g_lane.u_lane/u_config_gate                               3        51   0.0002    0.0002       29.2 0.005
===================================================== ===== ========= ======== ========= ========== =====

8 Largest terms
===============

The terms below, in order of power and then of cells, are the basis of
the recovery work. They are put together from the tables above: power at
the workload, cells in the final layout.

============================================= ===== ====== ========
term                                             mW  cells area um2
============================================= ===== ====== ========
clock tree (buffers all sg13g2_buf_16)        49.78  5,201  186,005
  leaf buffers                                27.03  2,032   92,172
  upper tree                                  17.02  1,412   64,048
  dummy loads                                  3.37  1,606   23,509
  clock repeaters                              2.15    105    4,763
registers clocked every cycle                 28.34  6,294
  discriminator queue, correlator, context_io 11.76  2,491
  mbist, host_if, code_store                   7.84  1,833
SRAM accesses, by count (estimate)             0.75
repair buffers, placement on                   0.40 10,820  103,080
  place buffers of global placement                  9,509
hold buffers                                   0.15  5,151   84,110
  on context_io paths                                3,116
scan enable tree                              0.001  1,718   27,485
antenna diodes                                    0  3,902   21,239
tie cells                                         0  2,054   14,907
============================================= ===== ====== ========

Of the clock tree's 49.8 mW, 45.7 mW sits in the core_clk tree above the
clock gates, and with the registers that it clocks every cycle it makes
74.0 mW of the 82.6 mW. Smaller leaf buffers and fewer dummy loads act on
the tree alone; a gate on the ungated units acts on both, since a gated
register also takes its share of the tree below the gate. Of the 17,205 cells above 85,000, the
repair buffers (10,141 from the placement stage) and the hold buffers
(5,151) are the largest groups that are not logic. ABC's 8,429 buffers
count in the synthesized cells but never reach the layout.

9 Not checked
=============

* The power is that of the sign-off's own run. No power run was made here,
  and no other corner or workload was looked at.
* The unit of a cell without a unit in its name, the path of a hold
  buffer, and a register's gate are found by tracing the netlist. A
  buffer that serves two units is counted in one; a crossing is seen only
  where buffers alone stand between the launching register and the hold
  buffer.
* The access power of the SRAMs rests on the typical Liberty's one figure
  per access and on the enables changing at clock edges alone; the duties
  of the activity file are averages over the workload.
* The 37 cells between 1_synth.odb and the sign-off's synth_cells were not
  broken down.

10 After: the clean-checkout run of 7fb8de8
==========================================

The tables of this section were made by make power-area (scripts/power,
POWER_BUILD set to that run's build folder) on the layout and sign-off
run of runs/clean_run_7fb8de8.txt, release 1.1's first clean-checkout
run, which is not a release (runs/release_1.1.rst). Power at the
workload, corner typ_1p20V_25C, in mW, by group:

============= ========= ======== ========= ======= ====== ======== =====
group         instances internal switching leakage  total sign-off     %
============= ========= ======== ========= ======= ====== ======== =====
clock tree      552,725    7.526     5.167   0.004 12.697   12.697  52.5
registers        12,138    9.007     0.356   0.008  9.372    9.372  38.7
combinational    65,583    0.762     1.165   0.011  1.938    1.938   8.0
memories              9    0.095     0.005   0.003  0.103    0.103   0.4
pads                396    0.018     0.079   0.000  0.098    0.098   0.4
total           630,851   17.408     6.774   0.027 24.208   24.208 100.0
============= ========= ======== ========= ======= ====== ======== =====

By unit, lane units summed over the three lanes:

========================= ====== ======== ========= ======= ====== =====
unit                       cells internal switching leakage  total     %
========================= ====== ======== ========= ======= ====== =====
clock tree                 3,865    7.526     5.167   0.004 12.697  52.5
correlator (3 lanes)      13,049    2.005     0.904   0.002  2.911  12.0
sample_reader                881    1.732     0.090   0.000  1.822   7.5
lane top (3 lanes)         4,494    1.589     0.120   0.002  1.710   7.1
context_io (3 lanes)      12,950    1.241     0.056   0.004  1.302   5.4
host_if                    3,115    0.673     0.023   0.001  0.697   2.9
code_window (3 lanes)      7,332    0.575     0.016   0.002  0.593   2.4
code_nco (3 lanes)         5,595    0.305     0.137   0.001  0.443   1.8
carrier_nco (3 lanes)      5,373    0.292     0.124   0.001  0.416   1.7
code_store                 1,682    0.316     0.001   0.001  0.319   1.3
timebase                     164    0.293     0.000   0.000  0.293   1.2
fe_capture                   713    0.200     0.013   0.000  0.214   0.9
lane_ctrl (3 lanes)        5,808    0.204     0.003   0.001  0.209   0.9
discriminator queue        1,824    0.184     0.007   0.001  0.192   0.8
sample buffers               402    0.097     0.024   0.001  0.122   0.5
pads                         409    0.018     0.079   0.000  0.098   0.4
discriminator top          2,844    0.085     0.001   0.001  0.087   0.4
mbist                      2,885    0.035     0.002   0.001  0.038   0.2
clock and reset               17    0.023     0.000   0.000  0.024   0.1
state memory (3 lanes)       706    0.009     0.005   0.001  0.014   0.1
discriminator multiplier   3,390    0.002     0.001   0.001  0.003   0.0
code memories                772    0.001     0.000   0.002  0.003   0.0
discriminator loop_filter  3,061    0.002     0.000   0.001  0.002   0.0
discriminator power          656    0.000     0.000   0.000  0.001   0.0
antenna diodes             2,657    0.000     0.000   0.000  0.000   0.0
no load                        4    0.000     0.000   0.000  0.000   0.0
total                     84,648   17.408     6.774   0.027 24.208 100.0
========================= ====== ======== ========= ======= ====== =====

Clock tree by kind of cell (area in um2, power in mW):

======================= ======= =================================== ========= ======== ========= ======= ======
kind                      cells masters                                  area internal switching leakage  total
======================= ======= =================================== ========= ======== ========= ======= ======
upper tree                2,105 2088 buf_16, 17 buf_4                  94,958    3.410     2.521   0.003  5.934
clock repeaters             173 173 buf_16                              7,847    2.281     0.976   0.000  3.257
leaf buffers              1,495 1495 buf_4                             21,700    1.617     1.610   0.001  3.228
clock gates                  81 81 slgcp_1                              2,498    0.146     0.010   0.000  0.156
pad clock buffers             7 7 buf_16                                  318    0.063     0.044   0.000  0.108
other                         4 2 mux2_2, 1 buf_16, 1 dlygate4sd1_1       100    0.009     0.007   0.000  0.016
antenna diodes            2,657 2657 antennanp                         14,463    0.000     0.000   0.000  0.000
fill                    546,203 519857 fill_2, 26346 fill_1         1,934,259    0.000     0.000   0.000  0.000
without fill and diodes   3,865                                       127,422    7.526     5.167   0.004 12.697
======================= ======= =================================== ========= ======== ========= ======= ======

Registers by clock-gating state, all units: total 12,138 10,622 1,516 1,984 1,717 9.372 6.273
(registers, gated, clocked every cycle, clocked in an average cycle,
unchanged, power, ungated power; columns as in Section 7).

Hold buffers of the final layout by the kind of path:

============================ ===== ====== =====
path                         cells   area power
============================ ===== ====== =====
register data                3,009 49,136 0.146
scan data                       86  1,404 0.004
SRAM BIST input                 84  1,372 0.000
SRAM input                      38    621 0.002
crossing core_clk to spi_sck    33    539 0.000
crossing core_clk to fe_clk     30    490 0.000
reset                            2     33 0.000
============================ ===== ====== =====

Against 1.0 (Sections 2 and 4): 82.6 to 24.2 mW; the clock tree from 49.8
to 12.7 mW, of which the leaf buffers from 27.0 to 3.2 mW (1,495
sg13g2_buf_4 against 2,032 sg13g2_buf_16) and no dummy loads; the
registers from 30.5 to 9.4 mW. The 173 clock repeaters of the global
route and the ECO take 3.3 mW. The SRAM accesses are unchanged (0.75 mW by
their counts against the power run's 0.10 mW for the memories group).
