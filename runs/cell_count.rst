=======================================
Cell count from first synthesis to flow
=======================================

The first synthesis counted 54,995 cells for three lanes, and the flow's
synthesis of the frozen RTL counts 81,628. About 2,900 of the difference comes
from RTL changes made after the first synthesis. The rest comes from the way
the flow maps the logic, and 8,429 of those cells are buffers that the
floorplan stage removes again.

1 Runs
======

Every count below was made on the RTL of one commit with three lanes, before
scan insertion. The count script is scripts/count_cells.sh (make count), which
reads the RTL with read_slang, runs synth -flatten, and maps flops and logic
with dfflibmap and abc on the slow library (1.08 V, 125 C) using ABC's default
script. The kept-hierarchy runs use the same script with --units (make
count-units). It reads with read_slang --keep-hierarchy and sets
keep_hierarchy on the module types that the flow keeps, so each unit below has
its own module, mapped exactly as in the flat runs. The 81 $scopeinfo cells
that flatten leaves have no layout and are left out of its counts, which it
prints by unit and by cell type.

The runs are listed in the following table.

================ ======= ============================ ============== ======
run              RTL     synthesis                    hierarchy      cells
================ ======= ============================ ============== ======
first synthesis  b49f7e4 count_cells.sh 3            flat           54,995
flat, frozen RTL dc08ff3 count_cells.sh 3            flat           57,948
kept, first RTL  b49f7e4 count_cells.sh --units 3    flow's modules 54,006
kept, frozen RTL dc08ff3 count_cells.sh --units 3    flow's modules 56,849
flow synthesis   dc08ff3 ORFS synth, flow/config.mk   flow's modules 81,628
================ ======= ============================ ============== ======

The first synthesis was run again on the RTL of b49f7e4 with the installed
yosys and gave 54,995 cells, exactly the recorded count. The flat and kept
runs of the frozen RTL were made again on the current tree with
count_cells.sh 3 and make count-units, and the kept run of b49f7e4 with the
same script on an export of that commit. Each gives the count in the table,
and the kept runs give the counts by unit in Section 2 and by cell type in
Section 3.3 exactly. The kept run of the frozen RTL ends as follows::

    total                                56,849
    $scopeinfo, left out                     81

    cell type                   cells
    nand and nor               15,362
    AOI and OAI                12,713
    flops                      11,987

dc08ff3 is the last commit that changes rtl/, so it holds the frozen RTL of
b3102e5 and the four AND cells ahead of the scan_out pads. The flow synthesis
is the synth stage of a flow build of commit b259899, whose RTL and
flow/config.mk are those of dc08ff3 and of the current tree. Its counts are
read from the flow's synth_stat.txt::

    81628 3.21E+06 cells
     6869 4.99E+04   sg13g2_buf_1
    11987 5.87E+05   sg13g2_dfrbpq_1

The flat script's counts hold 52 of the 56 pads. Flat synthesis removes the
four scan_in input pads, since nothing reads them before scan insertion, while
the kept core module keeps them as port loads.

2 Counts by unit
================

The counts per unit are given in the following table. A unit that exists once
in each lane is summed over the three lanes. The script names each unit by
its module: lane for the lane top, discriminator for the discriminator top,
lualaba_core for the glue, the three sram types for the macros and wrappers,
and lualaba_chip for the pads and scan_out gates. Modules below the flow's keep
size are counted in their parent: ca_gen and the clock gates in code_window,
context_io and lane, disc_scale in the discriminator, the collars and
controller in mbist, and fe_capture, sample_reader, timebase, spi_slave,
host_cdc and the rest of host_if in the lualaba_core glue.

=========================== ========== =========== ========== ==========
unit                        kept,      kept,       flow       of which
                            first RTL  frozen RTL  synthesis  buffers
=========================== ========== =========== ========== ==========
carrier_nco (3 lanes)            3,728       3,290      5,166        390
code_nco (3 lanes)               3,612       3,271      5,423        437
code_window (3 lanes)            5,175       5,666      8,380        612
context_io (3 lanes)             9,031       9,062     12,585      2,454
correlator (3 lanes)            11,977      11,980     14,283        858
lane_ctrl (3 lanes)              1,263       4,194      5,543        332
lane top (3 lanes)               3,318       3,324      7,875      1,311
discriminator top                2,065       2,065      3,000        231
disc_multiplier                  2,665       2,665      3,659        221
disc_power                         576         576        683         11
disc_queue                       1,967       1,967      2,093        114
loop_filter                      2,370       2,370      3,442        122
code_store                         957         957      1,551        146
reg_file                         1,841       1,942      2,886        318
mbist                            1,548       1,548      2,428        730
lualaba_core glue                1,848       1,903      2,553        142
SRAM macros and wrappers             9           9         18          0
pads and scan_out gates             56          60         60          0
total                           54,006      56,849     81,628      8,429
=========================== ========== =========== ========== ==========

The three lanes hold 40,787 cells in the kept run of the frozen RTL and 59,255
in the flow synthesis, so the lanes carry 18,468 of the flow's 24,779 extra
cells. The discriminator with its parts goes from 9,643 to 12,877. The flow's
SRAM wrappers each hold one tie cell beside the macro.

3 Where the growth comes from
=============================

3.1 RTL changes
---------------

The RTL changes after the first synthesis add 2,953 cells in the flat runs
(54,995 to 57,948) and 2,843 in the kept runs (54,006 to 56,849). Most of it
is in lane_ctrl (+2,931 for three lanes). When the NCOs began to hold their
next-quad phase sums in registers, the measurement latch took over adding the
instant sample's offset, a multiple of each 32-bit rate, to the code and
carrier phases. carrier_nco and code_nco lost 779 cells between them.
code_window grew by 491 when its next state was selected late by advance and
jump. Flops rose by 319 in both pairs of runs (11,378 to 11,697 flat), 306 of
them in the two NCOs. The SPI slave changes and the soft-reset blocking add 55
cells to the core glue, and the gates ahead of the scan_out pads add 4.
reg_file changed by 101 cells although neither its RTL nor the package
changed, so differences of that size between these runs are not taken as RTL
changes.

3.2 Kept hierarchy
------------------

With the first synthesis' mapping, keeping the flow's hierarchy gives 1,099
cells fewer than flat synthesis of the same RTL (56,849 against 57,948),
although it holds 290 more flops (11,987 against 11,697) and the four scan_in
pads. Flat synthesis can merge equal registers and drop unread ones across
module boundaries, which the kept hierarchy prevents. The flow synthesis has
exactly the kept run's 11,987 flops. The kept hierarchy alone therefore does
not account for the growth under this mapping. Its effect under the flow's own
ABC script was not measured.

3.3 Flow mapping
----------------

With the same hierarchy, the same RTL and the same flops, the flow maps 56,849
cells into 81,628. The change by cell type is given in the following table.

=============== ============ ========== ========
cell type       kept, frozen flow       change
                RTL          synthesis
=============== ============ ========== ========
nand and nor          15,362     30,613  +15,251
buffers                    5      8,429   +8,424
inverters              1,923      7,998   +6,075
AOI and OAI           12,713     13,581     +868
ties                       0         24      +24
XOR and XNOR           5,060      4,890     -170
AND and OR             2,975        766   -2,209
multiplexers           6,723      3,236   -3,487
=============== ============ ========== ========

ABC_AREA=1 selects ORFS's ABC area script. It maps against a delay target of
8,474 ps with the kit's sg13g2_buf_4 as driver, and it ends with buffering and
sizing passes, which add the 8,429 buffers. REMOVE_ABC_BUFFERS acts in the
floorplan stage and not in synthesis, so synth_stat.txt still counts them. The
floorplan log of the same build shows the outline hook, which counts cells
without buffers, pads and macros, and then their removal::

    [INFO FLW-0901] Outline: 73134 cells (11987 flops) 1321150 um2, hold padding 32659 um2, macros 1181251 um2
    [INFO RSZ-0026] Removed 8429 buffers.

Without the buffers the flow synthesis holds 73,199 cells, 16,350 more than
the kept run. The area script also uses far fewer of the kit's mux2 cells. In
the lane top, the 1,614 hold multiplexers of the kept run became 1,629 nand
and nor cells, 1,626 inverters and 1,614 AOI and OAI cells, about three cells
for each multiplexer. The flow also maps to the typical library instead of the
slow one, and its synth maps carry lookahead with ORFS's Kogge-Stone adder
(lcu_kogge_stone.v), which is larger than the Brent-Kung tree of yosys' own
map. The adder-heavy NCOs grew most among the datapath units (by 57% and 66%).

4 Not separated
===============

The ABC script, its delay target, the library corner and the Kogge-Stone
adder map were not run one at a time, so their shares of the 16,350 cells
are not known. No flat run was made with the flow's mapping, so the effect
of the kept hierarchy under that mapping is not known either. The flat runs
give totals only, and counts by unit come from the kept runs. The sign-off
figures of eco-1 give synth_cells=81587, from the flow of commit 9130304,
which predates dc08ff3. The 41 cells between that count and this one were
not broken down.
