=======================================
Lualaba-TRK specification
=======================================

Lualaba-TRK tracks 10 x LANES GPS L1 C/A and Galileo E1-C channels from 2-bit I
and Q samples at 32.736 Msps, with a core clock of 118 MHz. It is a flat IHP
SG13G2 chip in a 56-pad ring. LANES is 3 (Section 2.1), so the chip tracks 30
channels. The pins, registers and memory maps
are in the Lualaba-TRK interface. The limits that this document derives its
margins from are the specification's locked limits (level lualaba, modes func,
shift and bist).

1 Data flow
===========

1.1 Capture and blocks
----------------------

Samples are captured on fe_clk at the west pads, packed eight to a 32-bit word
and written through port A of one of two 512 x 32 two-port sample buffers.
Sample j of a word is bits 4j+3 to 4j as {i_sign, i_mag, q_sign, q_mag}, so the
earliest sample lies in bits 3 to 0. A buffer holds one block of 4,096 samples
(125.12 us, 14,765 core cycles). When a block is complete the writer moves to the
other bank and flips the block toggle. The block record (instant valid, source
and sample index) is written before the toggle flips and is held for the whole
next block. The core synchronizes the toggle and reads the completed block from
bank NOT toggle. Only the toggle, the record it qualifies and static control
bits cross from the fe domain as logic.

1.2 Passes
----------

All lanes work on the same slot at the same time, so each block is streamed ten
times, once a slot. One word feeds the lanes for two cycles as two quads of four
samples. A pass is 1,024 quads, one a cycle with no gap, numbered q = 0 to
1,023. Before every pass but a block's first, and once more when a block's
tenth pass has settled, the lanes swap their active and shadow register sets.
The shadow set then holds the outgoing slot, which is written back while the
next slot is loaded into it. Slot 9 is thus written back at the end of its own
block, and a block's first pass starts with slot 0 already active.

A lane is ready for the next pass once its correlator pipeline has drained, it
has taken every update of its outgoing channel and written any measurement
record of it, and its shadow set holds the next slot. The sequencer starts the
next pass three cycles after the last lane is ready, and quad 0 enters the lanes
four cycles after the start. Between quad 1,023 of a pass and quad 0 of the next the lanes
are idle for 8 cycles when no lane's channel is enabled in the pass, and for 11
when one is, because the pipeline drains first. A late update or a measurement
instant in the last quads lengthens this gap (Section 8.2).

A block is in process from the cycle in which the core sees its toggle until
every lane is ready after its tenth pass. If the core sees the toggle of a new
block while one is in process, STATUS.overrun is set and the new block is
dropped. It takes no block number and is never processed. The writer still
moves on to the other bank, which is the one being read, so the passes of the
block in process that start after the dropped block is complete read their
first words from the block that follows it, and the host restarts its
channels. Ten passes always end within a block when core_clk runs at 85.31 MHz
or more (Section 8.2).

1.3 Lane arithmetic
-------------------

Each lane holds one channel in its active set. The arithmetic below is exact
and is what the reference model computes.

Carrier NCO. carrier_phase P is unsigned 32 bits and carrier_rate W signed 32
bits. Sample k of a quad (k = 0 to 3) has phase P_k = P + k W mod 2^32, and
after the quad P becomes P + 4 W mod 2^32. carrier_cycles counts the wraps:
each quad adds floor((P + 4 W) / 2^32) of the exact sum, a signed count from -2
to +2, since P + 4 W can wrap twice in a quad when W is 2^30 or more in
magnitude. The phase index of a sample is p = P_k[31:29].

=== ==== ====
p   cos  sin
=== ==== ====
0   2    1
1   1    2
2   -1   2
3   -2   1
4   -2   -1
5   -1   -2
6   1    -2
7   2    -1
=== ==== ====

The wiped sample is I' = I cos + Q sin and Q' = Q cos - I sin.

Code NCO. The code phase is code_chip n (0 to L-1) with code_frac F (32 bits);
code_rate R is unsigned and below 2^29. Sample k has F_k = F + k R mod 2^32 and
n_k = n + c_k, where c_k is the carry of F + k R, and n_k = L counts as 0. The
next quad starts at k = 4. If n + c_k reaches L for some k in 1 to 3, the code
epoch falls at sample k of the quad; if only for k = 4, it falls at sample 0 of
the next quad. In both cases the quad that holds the epoch's last sample is the
current one.

Taps. The five taps are at the following phases from the prompt (F_k, n_k), with
h the half spacing in 1/32 chip.

===== ===============
tap   phase
===== ===============
VE    prompt + 1/2 chip
E     prompt + h/32 chip
P     prompt
L     prompt - h/32 chip
VL    prompt - 1/2 chip
===== ===============

A tap's chip is its phase's whole part mod L, and its replica is +1 for chip
bit 0 and -1 for 1. For E1-C the replica is also multiplied by -1 when the tap's
fraction is 1/2 or more (BOC(1,1), sine phased). Each tap's I and Q accumulators
add the replica times I' and Q' of each sample. Samples before the epoch sample
go to the finished set and the rest to the new set, which starts from zero.
Accumulators are 24-bit signed and wrap.

C/A codes come from the G1 and G2 registers (G1 1 + x^3 + x^10, G2 1 + x^2 + x^3 +
x^6 + x^8 + x^9 + x^10, output G1 stage 10 xor the PRN's two G2 phase taps).
The lane keeps chips n-1, n and n+1 and steps the generator once each time n
moves on. E1-C chips come from a window of three code words (previous, current
and next, mod 64 words), so a move of one chip either way never waits for a
fetch. When the current word changes, the word that left the window is fetched
again for the new side.

A disabled channel is held still: its phases do not advance and it makes no
sums, epoch or update, though its measurement record is still written.

1.4 Discriminator
-----------------

The discriminator is shared by all lanes. An epoch whose last sample is in quad
q of a pass is ready at the discriminator in cycle q + 5, counting the cycle in
which quad 0 enters the lanes as 0. Epochs are granted oldest first, lower lane
first in a tie, at the later of their ready cycle and 9 cycles after the previous
grant. An update granted in cycle g takes effect from the quad that enters the
lane in cycle g + 13, so the latency with no other epoch pending is 18 cycles.
If that quad lies past the pass's end, the update takes effect from the first
quad of the channel's next pass.

Each accumulator A is first scaled to a = clamp(A >>> DISC_SHIFT, -32,768,
32,767). The discriminator then forms the following values. Products and sums
are exact; >>> is an arithmetic shift; results wrap to 32 bits.

=================== ============================================================
value               definition
=================== ============================================================
power of tap x      a_xI^2 + a_xQ^2, unsigned, for VE, P and VL
e_carr              a_PQ if a_PI >= 0, else -a_PQ
e_code              ((a_EI - a_LI) a_PI + (a_EQ - a_LQ) a_PQ) >>> 16
freq_state'         freq_state + ((e_carr x CARR_K2) >>> 8)
carrier_rate'       freq_state' + ((e_carr x CARR_K1) >>> 8)
code_state'         code_state + ((e_code x CODE_K2) >>> 8)
aid                 (carrier_rate' x 2,788,940) >>> 32, signed
code_rate'          2^27 + aid + code_state' + ((e_code x CODE_K1) >>> 8)
=================== ============================================================

2,788,940 is the nearest integer to 2^32 / 1,540, the ratio of the L1 carrier
to the chip rate, so the code loop is carrier aided. For an E1-C channel with bj_enable set, the bump-jump
counter then moves as follows: +1 if power VE is above power P and not below
power VL, otherwise -1 if power VL is above power P, otherwise one step toward 0.
The counter is 6-bit signed and saturates at +31 and -32. If the new count is
at or above +bj_threshold the code phase moves by +1/2 chip, and at or below
-bj_threshold by -1/2 chip, and the counter is cleared. A count beyond the
threshold arises after a retune that lowers it. A threshold of 0 never jumps.
For C/A channels and with bj_enable clear the counter is returned unchanged.
The update returns the new rates, both loop states, the counter and the jump. The jump is added to the
code phase at the start of the quad in which the update takes effect.

A backward jump that takes the prompt back over the code epoch sets borrow. The
next epoch crossing then only clears borrow: it splits nothing, sends no epoch
and does not count. epoch_count counts every other crossing.

1.5 Measurements
----------------

A block can carry one measurement instant (interface, Section 8). As a lane's
pass crosses the instant sample it latches that sample's own code phase (F_k,
n_k, borrow), carrier phase P_k and rates, with the words of any update in effect
at that quad. carrier_cycles then also adds floor((P + k W) / 2^32), with P the
phase at the start of the instant's quad, and epoch_count includes an epoch that falls at or before that
sample. context_io writes the record to the set's words in the state memory. The timebase assigns
sets, freezes them after the block's tenth pass and frees them on release.

1.6 Host access
---------------

The host port is an SPI slave on spi_sck. Each written word crosses to the core
in a holding register qualified by a request toggle; each read returns through a
data register qualified by an acknowledge toggle. Host writes to tracking state
go through the staging record (interface, Section 7), so the active and shadow
sets are written only by the lane and the discriminator.

2 Units
=======

The RTL is SystemVerilog, one module per file. SRAMs, clock gates, clock muxes
and synchronizers are used only through wrappers. The cell counts below come
from synthesis of each unit alone to the slow-corner library (yosys, abc), before
scan and repair.

=============== ======================================================== ======== =========
unit            function                                                 clock    cells
=============== ======================================================== ======== =========
lualaba_chip    pad ring and core                                                 56 pads
lualaba_core    integration, clock muxes, reset synchronizers, macros
fe_capture      capture, packing, port A writes, ping-pong, toggle,      fe       470
                time mark, measurement epoch, epoch_stb
sample_reader   pass sequencer, port B reads, sample fan-out pipeline    core     730
lane (x LANES)  lane_ctrl, carrier_nco, code_nco, ca_gen, code_window,   core     12,800
                correlator, context_io
code_store      four code memories' ports, arbiter, read bus, host path  core     1,000
discriminator   epoch holding registers, grant, scaling, two shared      core     10,000
                multipliers, bump-jump, loop filters, return
host_if         spi_slave, host_cdc, reg_file                            spi,core 2,500
timebase        measurement sets                                         core     140
mbist           mbist_ctrl and one mbist_collar per macro port           core, fe 1,700
=============== ======================================================== ======== =========

The sample fan-out has a register at the buffers' pins, one near the centre and
one at each lane's input, so that no stage spans more than about 700 um. The
lane input registers carry a keep attribute so that synthesis does not merge
them.

Registers that load only at an epoch, an update, a host access, a memory read
or a BIST run sit behind clock gates, each enabled by its registers' load
condition: the discriminator's queue and datapath, the memory BIST, the host
interface, the code store, and groups in lane_ctrl, context_io and the
correlator, besides the lane's own active-set groups. Registers without a load
enable in these groups hold while their gate is closed, and are read only after
a load through an open gate. The gates and their enables are listed in
runs/clock_gating.rst.

2.1 Size
--------

The plan sized the chip at about 31,000 cells for four lanes, but the first
synthesis of the whole chip counts far more, because each lane holds some 2,500
flops (active and shadow sets, code words, pipeline) and the discriminator holds
each lane's epoch record. LANES is set to the value whose count comes nearest
31,000, which is 3.

======= ============ ================== ====================
LANES   cells        flops              cell area (um2)
======= ============ ================== ====================
3       54,995       11,378             1,012,220
4       68,492       14,201             1,270,040
======= ============ ================== ====================

The counts include 56 pads and the macros (nine with three lanes, ten with
four) and leave out the macros' area. Both come from the run recorded under
runs/ as the first synthesis.

3 Memories
==========

All memories are kit macros with BIST ports. A_DLY and B_DLY are tied to 1 and
every BM and BIST_BM pin is tied high, since every write is a whole word. Each
macro port has CLK and BIST_CLK on one net.

=================== ================================ ================ ==============================
generate blocks     macro                            size (um)        use
=================== ================================ ================ ==============================
g_sbuf[0:1]         RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  sample buffers
g_code[0:3]         RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  E1-C primary codes
g_lane[0:2]         RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  lane contexts and records
=================== ================================ ================ ==============================

Clock to output at the slow corner is 6.63 ns for the two-port macro and 6.42
and 5.15 ns for the others. With 5% derate and the flop's setup the two-port
read leaves about 0.9 ns of the period, so every DOUT goes straight into a flop
beside the pins. Input hold at the slow corner is 0.7 to 1.05 ns against a
flop's 0.3 ns clock to output, so flop-driven inputs take about two delay cells
each, some 2,000 in all.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The SDC clock names are the port names. All clocks are mutually asynchronous.

========= ============ ========== ============ ==============================
clock     period (ns)  modes      uncertainty  notes
========= ============ ========== ============ ==============================
core_clk  8.474        func, bist 0.254 setup  from the north pad
core_clk  40.0         shift      1.2 setup    scan shift at 25 MHz
fe_clk    30.547       func       0.916 setup  forwarded with the samples
spi_sck   50.0         func       1.5 setup    runs only within frames
========= ============ ========== ============ ==============================

Hold uncertainty is 50 ps everywhere. In test_mode the fe and SPI domains take
core_clk through static clock muxes whose leaves land within 0.1 ns of the core
leaves. fe_clk insertion delay is at most 3.5 ns.

4.2 Crossings
-------------

Every crossing uses the sync_2ff wrapper, a toggle, or a request and acknowledge
handshake, and keeps a set_max_delay of one core period with set_false_path
-hold.

============================== =============== ============ =====================================
signal                         from            to           scheme
============================== =============== ============ =====================================
block toggle                   fe              core         synchronizer
block record                   fe              core         qualified by the toggle
fe_en, time_mark               pins            fe           synchronizer
meas_enable                    core            fe           synchronizer
meas_source, MEAS_PERIOD       core            fe           static, written only while
                                                            meas_enable is 0 and read only
                                                            while its fe copy is 1
fe_reset                       core            fe           reset synchronizer
SPI request toggle             spi             core         synchronizer
SPI holding register           spi             core         qualified by the request
SPI acknowledge toggle         core            spi          synchronizer
read data register             core            spi          qualified by the acknowledge
bist_start                     pin             core         synchronizer
port A collar fail flags       fe              core         static after BIST
BIST controls to port A        core            fe           static in func mode
============================== =============== ============ =====================================

The fe copy of meas_enable rises at least one fe_clk period after meas_enable
and falls within three, while host writes land at least 1.6 us apart, so
meas_source is never written while the fe domain reads it. The block record
carries the source latched at its own instant.

4.3 Resets
----------

rst_n asserts every domain at once. The core and fe domains each release
through a reset synchronizer, which in test_mode is bypassed by rst_n so that
scan controls it. CONTROL.core_reset and CONTROL.fe_reset join rst_n ahead of
their synchronizers outside test_mode. In test_mode they are blocked, because
their register bits are scan flops and would clear the synchronizers' own scan
flops while the chains shift. The block toggle, which also selects the bank being written, the SPI request
toggle and holding register, the register file and the BIST results are reset by rst_n
alone. spi_cs_n high clears the SPI frame start flop asynchronously, and until
the first spi_sck rise of a frame sets it, the bit counter and shift register
read as cleared. The fall of spi_cs_n thus releases that one flop alone, and is
timed as recovery against the first rise with the host's 45% budget.
Each reset's effect is in the interface, Section 2.

Every register that a reset clears has an asynchronous reset and clears as the
reset asserts, with no clock. A minimum length therefore covers only the
registers that clear by following a cleared signal on their clock, as the
following table gives.

========== ================== ==========================================================
reset      minimum length     covers
========== ================== ==========================================================
rst_n      100 ns             the core's block toggle and SPI request detectors, which
                              have no reset so that a release creates no event, and
                              follow each cleared toggle in three core_clk rises. The
                              release of the core's reset synchronizers gives two of
                              them, so rst_n must be low across at least one rise, and
                              100 ns holds 8 at the lowest core_clk rate (Section 8.2).
core       4 core cycles      no clocked clearing. CONTROL holds it for at least 1.6 us.
fe         4 fe_clk cycles    no clocked clearing. CONTROL holds it for at least 1.6 us.
SPI frame  one spi_sck period the asynchronous clear of the SPI frame start flop
                              between two frames
========== ================== ==========================================================

No reset needs fe_clk or spi_sck to run while it is asserted. The core and fe
domains leave reset on the second rise of their own clock after the reset ends.

4.4 Clock trees
---------------

The core_clk tree is rooted at the core centre and enters from the north pad.
The tree builder leaves a pad's own net unbuffered, so each clock pad drives a
chain of sg13g2_buf_16 from the core edge toward the centre of its loads, one
stage for every 500 um. The fe and SPI clock muxes are placed at the centroid of
their domain's clock pins and root those two trees. In test_mode the core_clk
input of each mux is taken from the core tree net that brings its registers'
mean arrival nearest the core registers' mean, behind a buffer or delay cell
where the offset is still over 0.1 ns. Leaf clusters hold at most eight sinks,
the kit's fanout limit. Each leaf buffer is the smallest of sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_buf_16 whose load limit covers its cluster, which is
sg13g2_buf_4 for every leaf, and the branches above them are sg13g2_buf_16.
No dummy load is placed for balance. The CLK and BIST_CLK pins of each macro
port are on one net. The clock gates share the tree of the memories' clock
pins, clustered at most four to a leaf within 100 um, so that each gate takes
its clock from a leaf beside it. The gate's enable is timed against that clock,
which comes before the tree below the gate, so a gate fed from a distant leaf
loses setup margin on its enable.

The registers that take a sample buffer's port B read data (the sample
reader's read register and the BIST collar's port B sample register, 64 for
each buffer) are placed at their B_DOUT pins, just outside the macro's pin
face, once global placement is done, because the read already carries the
macro's access time and their outputs have several nanoseconds of slack.
They take their clock from the net that feeds that buffer's port B
leaf, through a sg13g2_buf_16 branch at their centroid and a sg13g2_buf_4 leaf
for each group of up to eight. Launch and capture of the read thus share the
clock path down to that net, which runs round the macro stack, and the capture's
path below that net is one branch stage longer than the launch's.

The tree builder places the branch buffers of a domain whose registers lie on
both sides of the sample buffers on one side of them, and the branch to the far
side then detours round the macro stack with no buffer. After global routing,
every clock net with a load pin over 0.3 ns of slew at the slow corner gets a
chain of sg13g2_buf_16 repeaters, one every 250 um along a path beside the
macro, driving its loads that lie over 150 um from its driver. The first ECO
round repeats this on the routed layout's own extraction with a bound of
0.15 ns, and gives each group of far loads (within 120 um of each other) a
chain of its own, so that no repeater drives loads spread across the die.

4.5 Timing views
----------------

The chip is flat, so the timing of the whole sign-off run is the flat timing
of the chip. Three modes are timed, each at the slow and fast corners with
extracted parasitics. The func mode holds test_mode and scan_en at 0, the shift
mode holds both at 1 with core_clk at 40 ns, and the bist mode holds test_mode
at 1 and scan_en at 0 with core_clk at 8.474 ns. The flow itself times one view
with both pins free, so that a single run repairs the functional and the shift
paths. Where a scan chain passes between clock domains, the join carries data
only in shift, where every domain runs on core_clk. In the func and bist views
a join to or from core_clk falls under the crossing bounds of the interface,
and a join between fe_clk and spi_sck gets the same bound, with its hold
false. In the flow view, scan_in's paths to fe_clk and spi_sck registers are
false, since scan_in carries data only in shift, where core_clk clocks those
registers. The crossing bound would otherwise leave the delay cells that the
first flop of a chain needs for hold no setup room.

5 Floorplan
===========

5.1 Outline
-----------

The core is square at 53% starting utilization, counting cells, the hold
padding and macros over the core. The flow takes the synthesized cell area
with every flop at its scan twin's area, adds 2,000 delay cells of hold padding
(32,659 um2), and adds the macros (1,181,251 um2 with three state memories).
At RTL freeze this gave a core of 2,187.36 x 2,188.62 um (square within one
row and site) in a die of 2,937.12 x 2,937.12 um, or
8,626,674 um2, with the pad ring, its bond pads and the seal-ring space outside
the core. This outline is fixed at RTL freeze. The clock trees, repair and
hold buffers add to the cells, and the routed core is held at 70% or less.
Release 1.1 maps the logic for area, which would give a smaller core by this
rule, and keeps the frozen outline.

5.2 Macros
----------

Macros sit on the core edges with their pins toward the logic, except the
sample buffers, which stand back to back inboard of the west edge, their
top at the core's centre line. Macros block
Metal1 to Metal4, so only Metal5 crosses them. No cell is placed in the first
site column beside a macro, because a cell's NWell there would lie 1.7 um from
the west state memories' NWell, under the kit's 1.8 um (NW.b1). The rows and columns form a
pinwheel, so every corner keeps a 40 um halo. The flow derives the places from
the core size; the placed database has the following, in um from the core's
lower-left corner.

==================== ============================ =============== ====== =========
macro                x                            y               orient pins face
==================== ============================ =============== ====== =========
g_code[0], g_code[1] 158.9-943.4, 1,228.3-2,012.8 1,995.8-2,187.2 R0     south
g_code[2], g_code[3] 172.3-956.8, 1,241.8-2,026.2 0-191.3         MX     north
g_lane[0].u_state    0-118.8                      1,115.1-1,899.6 R90    east
g_lane[2].u_state    0-118.8                      287.3-1,071.8   R90    east
g_lane[1].u_state    2,066.4-2,185.2              1,115.1-1,899.6 R270   west
g_sbuf[0]            260.2-945.6                  877.0-1,096.7   MX     north
g_sbuf[1]            260.2-945.6                  653.9-873.7     R0     south
==================== ============================ =============== ====== =========

The south-east place of the pinwheel, which a fourth state memory would take,
stays empty with three lanes.

5.3 Logic
---------

Lane 0 lies in the north-west quadrant, lane 1 north-east and lane 2
south-west, each in front of its state memory. The sample buffers stand in
lane 2's quadrant alone: centred on the centre line, they stood 200 um into
lane 0's memory front, and the placer put lane 0's logic on three sides of
them. fe_capture lies between the west
state memories and the sample buffers, the discriminator, mbist_ctrl and the
clock root east of the buffers, and host_if toward the east edge. Each
mbist_collar sits in its macro's pin channel. These places come from the
placer's own pull toward the pins; no region guide is used, since one tried on
host_if stopped the resizer (RSZ-2008). Tie cells are placed by the placer
too, and can land far from the memory pins they hold (a state memory's
A_BIST_BM pins read 1.8 ns of slew from a tie cell 600 um away). Each ECO
round gives every group of a tie cell's loads that lies over 15 um from it a
tie cell of its own beside the group.

The drivers of the sample buffers' write and BIST pins sit where the placer
puts them, up to 1 mm from the pins, and the router can detour such a net
round the macros; repair judges a net on its own estimate and does not see
either. Each ECO round therefore reads the slew and load of every signal net
on its extraction, and a net with a load over 75% of its slew limit, or a
driver over 90% of its capacitance limit, gets a chain of sg13g2_buf_8
repeaters, one every 250 um from its driver to each far group of slow loads,
the last beside the group.

Each ECO round also lists the nets of its extraction whose pins do not form
one resistor network, which the sign-off reads as partial parasitics, and
routes them again. After the first round that does not repair, every gate
input whose cumulative antenna ratio on the routed wires is at or over 95%
of the limit gets an sg13g2_antennanp beside it, and that round's input is
judged again, since the diodes' routing moves neighbouring wires.

5.4 Spare cells
---------------

Spare cells allow a fix after tape-out to be made in the metal layers alone.
They stand in clusters on a grid over the core, each cluster with the same mix
of gates and flops and its own tie cells. Every spare input is on a tie net,
so an ECO takes a spare by moving its inputs from the tie net to the logic and
joining its output, which is wiring only. Each tie cell drives a net of its
own with at most 8 inputs, the Liberty fanout limit, taken from the nearest
spares. The cells are named spare_<cluster>_<kind>_<n>, where the cluster is
x<column>y<line> on the grid (spare_x4y6_nand2_0, for example), and their tie
nets spare_<cluster>_low_<n> and spare_<cluster>_high_<n> after their tie
cells.

Each cluster holds the cells in the following table, in four rows.

========== ================ ============ ========================================
kind       cell             per cluster  tied
========== ================ ============ ========================================
nand2      sg13g2_nand2_2   3            inputs low
nor2       sg13g2_nor2_2    3            inputs low
inv        sg13g2_inv_2     2            input low
mux2       sg13g2_mux2_1    1            inputs and select low
a21oi      sg13g2_a21oi_1   1            inputs low
o21ai      sg13g2_o21ai_1   1            inputs low
xor2       sg13g2_xor2_1    1            inputs low
xnor2      sg13g2_xnor2_1   1            inputs low
dfrbpq     sg13g2_dfrbpq_1  2            core_clk, data low, RESET_B high
buf        sg13g2_buf_4     1            input low
tielo      sg13g2_tielo     4            each drives a low net (30 pins in all)
tiehi      sg13g2_tiehi     1            drives the high net (2 pins)
========== ================ ============ ========================================

The grid has 9 x 9 points at a pitch of 243 um, so that no point of a
square lies more than 172 um from a corner, and the shifts described below
keep every point of the standard-cell area within about 200 um of a cluster
centre. Each point takes the legal place within half a pitch that costs least,
where the cost is the share of the place's area that global placement filled
with cells, plus 1 for every 50 um off the point. A point on a code memory row
thus moves to the row's halo edge. The three points inside the sample buffer
stack find no place and carry no cluster. With release 1.2's placement this
gives 78 clusters, 1,248 spare cells and 390 tie cells. In the clean-checkout
run of 1f2adb1, with one tielo for all 30 low inputs of a cluster, the
extraction split two of those nets in two (the release 1.2 record,
Section 6.2); the tie cells have served at most 8 inputs each since.

A cluster keeps out of every macro and its 40 um halo, and lies whole on rows
on free sites, at least 10 um from the next cluster. It also keeps 50 um plus
half its diagonal from the centre lines of two paths, because both are wide
buses that the router and the repair buffers need whole. These are the sample
word, from the pins of each sample buffer to the sample reader and on to each
lane, and the epoch loop, from each lane to the discriminator and back. The
lines start at the centroid of each sample buffer's signal pins and
otherwise end at the units' cell centroids after global placement, found by
instance name.

The clusters are placed in the session of global placement, after the scan
chains, the scan enable tree and the tie cells, so no spare flop is in a chain
or on scan_en. Their cells are held FIRM, and detailed placement legalizes the
logic around them. Every spare gate, tie cell and tie net is
dont_touch, so that repair never resizes, buffers or removes them. The spare
flops take core_clk at the root net of its tree and are sinks of the tree like
any register, so they are not dont_touch, since a dont_touch sink stops the
tree builder (ODB-0370). A flop whose clock pin is tied instead is an
unclocked register to the timer, which the sign-off's constrained check fails
in every mode. The spare flops are plain sg13g2_dfrbpq_1 cells outside the
scan chains, so they are not scan tested.

`make spare-list` writes runs/spare_clusters.txt from the placed database with
each cluster's place and mix and the farthest point of the standard-cell area,
and fails on a cluster that lacks part of the mix, an input off its cluster's
tie nets, a tie net with more than 8 inputs, a
spare gate that is not FIRM or not dont_touch, a spare flop without a clock or
with scan pins, or a point more than 200 um from every cluster centre. `make spare-picture` draws
runs/spares.png from the same database.

6 Power
=======

A core ring and a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal)
stripes are fed from the seven core pad pairs. Metal1 carries the cell rails,
which end at the core edge and take their supply from the TopMetal1 stripes.
No via stack then stands in the pad clearance, where the nets of the pads
that face the turned state memories run upright past them.
The SRAM supply pins on Metal4 are joined from the mesh by Metal5 stripes and
via stacks. Where a macro stripe crosses a row rail under a TopMetal1 stripe,
the rail's own TopVia1 is left out, since it would overlap the stripe's. Static IR drop is at most 3% per rail at the workload's power.

After the last ECO round every free site of the core rows takes a decap cell
(sg13g2_decap_8, else sg13g2_decap_4) and plain fill only where neither fits,
so that part of the charge of each switching edge comes from beside the
cells rather than through the grid. On the release 1.1 layout this gave
151,190 decaps of about 5.05 nF between VDD and VSS, for 113 uW of leakage
at the typical corner (Decap fill record, Section 3). A decap whose Metal1
comes within spacing of a routed wire is replaced by plain fill.

7 Test
======

7.1 Scan
--------

Every flop is a scan flop (sg13g2_sdfrbpq) on one of four chains that differ by
at most one flop, from scan_in[i] to scan_out[i], stitched by placement. Clock
gates are sg13g2_slgcp_1 with their test enable on scan_en. No chain ends on a
synchronizer's first stage. Within each clock root the chain walks the flops of
one clock gate together, because a hop between two gates' subtrees sees their
skew in shift and needs hold buffers.

7.2 Memory BIST
---------------

mbist_ctrl runs March C- on every port at once, with a checkerboard background:
word value D0 has the odd bits set and D1 is its inverse. The elements are
up(w D0), up(r D0, w D1), up(r D1, w D0), down(r D0, w D1), down(r D1, w D0),
up(r D0), over 512 addresses; a 256-word macro does nothing at the upper half.
Phase one tests port A of the sample buffers and all single-port memories, and
phase two tests port B of the sample buffers. From the cycle bist_start is seen,
bist_active idles fe_capture's writes, the sample reader, context_io and the
code store. Each collar raises BIST_EN one idle cycle before its first operation
and drops it one idle cycle after its last, with MEN and BIST_MEN low in those
cycles. Both BIST_EN pins of a sample buffer stay high through both phases,
with the idle port's BIST_MEN low. Each collar drives even and odd BIST_DIN bits
from two padded trunks, compares the registered DOUT, and keeps a fail flag.
The port A collars run on the port's own clock net. bist_done and bist_fail
report the run, and the per-macro flags stay readable in BIST_RESULT.

8 Derived figures
=================

8.1 Sizes and budgets
---------------------

The main sizes and margins follow from the figures above.

============================== ============================================= ===================
figure                         derivation                                    value
============================== ============================================= ===================
block length                   4,096 / 32.736 MHz x 118 MHz                  14,765 cycles
streaming per block            10 passes x 1,024 quads                       10,240 cycles
epoch latency                  5 to the grant + 13 to effect                 18 cycles
epoch latency, worst           three lanes ready at once, 5 + 2 x 9 + 13     36 cycles
BIST length                    2 x 10 x 512 + phase changes                  about 10,250 cycles
sample input budget            65% of 30.547 ns taken outside                19.9 ns
SPI input and output           45% of 50 ns                                  22.5 ns
scan port budget               40% of 40 ns                                  16 ns
============================== ============================================= ===================

8.2 Pass timing
---------------

The cycles of a pass are counted from the one in which its quad 0 enters the
lanes (cycle 0), so its quad 1,023 enters in cycle 1,023. A lane is ready for
the next pass in cycle 1,025 when its channel is disabled and in cycle 1,028
when it is enabled, since the correlator's three stages drain first. With a
measurement instant in quad q, the lane issues the last word of its record in
cycle q + 6 and is ready in cycle q + 8, unless a host access to its state
memory goes first and delays the record by that access. An update that takes
effect past the pass, in cycle e = g + 13, is applied in cycle e - 1 and the
lane is ready in cycle e + 1. Quad 0 of the next pass enters 7 cycles after the
last lane is ready. The gap after a pass, the number of idle cycles before the
next quad 0, is therefore the largest of the following that apply.

============================== ============================================= ===================
gap after a pass               derivation                                    cycles
============================== ============================================= ===================
no channel enabled             1,025 + 7 - 1,024                             8
a channel enabled              1,028 + 7 - 1,024                             11
instant in quad q              q + 8 + 7 - 1,024                             q - 1,009
last update in cycle e         e + 1 + 7 - 1,024                             e - 1,016
worst                          epochs of all lanes in quad 1,023, so         43
                               e = 1,023 + 36
============================== ============================================= ===================

BUSY counts a block from the start of its first pass, 4 cycles before that
pass's quad 0, to the cycle after the last lane is ready following the tenth
pass, 6 cycles before an eleventh pass's quad 0 would enter. A block's busy
count is thus 10,240 plus the gaps after its ten passes, less 1. A block holds
the sequencer from the cycle in which the core sees its toggle for its busy
count plus 4 cycles, and the core sees successive toggles 4,096 sample periods
apart to within one core cycle. Ten passes therefore always end within a block
when 4,096 x f_core / 32.736 MHz is at least the worst busy count plus 5. The
figures that follow are these.

============================== ============================================= ===================
figure                         derivation                                    value
============================== ============================================= ===================
busy, no channel enabled       10,240 + 10 x 8 - 1, over 14,765              10,319 (69.9%)
busy, every slot enabled       10,240 + 10 x 11 - 1, over 14,765             10,349 (70.1%)
busy, every pass on epochs     10,240 + 10 x 43 - 1, over 14,765             10,669 (72.3%)
lowest core_clk                (10,669 + 5) x 32.736 MHz / 4,096             85.31 MHz
============================== ============================================= ===================
