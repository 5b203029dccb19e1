=======================================
First synthesis and the lane count
=======================================

The whole chip was synthesized flat to the slow-corner library with
scripts/count_cells.sh (yosys read_slang, synth, dfflibmap, abc), once for each
lane count, before scan and repair. The plan counted about 31,000 cells for
four lanes and asked for the lane count whose first synthesis comes nearest
that figure.

The counts were as follows.

======= ========= ========= ======================= =================
LANES   cells     flops     cell area (um2)         buffers in count
======= ========= ========= ======================= =================
3       54,995    11,378    1,012,220               6
4       68,492    14,201    1,270,040               6
======= ========= ========= ======================= =================

The cell figures hold 52 pads and 9 macros (flat synthesis drops the four scan_in pads, which nothing reads before scan insertion); the area leaves the macros out.
The tool's own lines for four lanes::

    68492 1.27E+06 cells
    14201 6.96E+05   sg13g2_dfrbpq_1
    Chip area for module '\lualaba_chip': 1270039.969800

Diagnosis. The estimate of 6,000 cells a lane was low by half. A lane holds
about 2,500 flops (active and shadow context sets of some 600 bits each, six
64-bit code words, the correlator pipeline and the measurement latch), and the
kit has no enable flop, so every held register adds a multiplexer. The
discriminator holds each lane's epoch record (about 320 bits a lane) and shares
two 17 x 16 multipliers, about 10,000 cells in all.

Decision. LANES is 3, which gives 30 channels; the customer accepts three to
five lanes. Four lanes would also exceed the specification's ceiling of 62,000
cells before scan and repair. The floorplan keeps the plan's
pinwheel for three lanes, with the south-east state memory position empty.
