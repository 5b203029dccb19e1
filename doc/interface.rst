=======================================
Lualaba-TRK interface
=======================================

This document gives everything that is seen at the pins and through the host
port: pins, the SPI frame, registers, the memory maps, the channel start and
retune sequence, and the outcome wherever two requests can meet. The design and
its timing are in the Lualaba-TRK specification. LANES is 3, so the chip has
30 channels; a channel number c lies in lane c / 10 and slot c mod 10.

1 Pins
======

1.1 Signal pins
---------------

All signal pins are 3.3 V pads. Inputs are sampled by the named clock; pins
marked asynchronous are synchronized inside and must hold each level for at
least four core cycles (34 ns at 118 MHz).

============= ===== ===== ============================================================
pin           dir   side  function
============= ===== ===== ============================================================
core_clk      in    N     core clock, 118 MHz (8.474 ns). Ten passes always end
                          within a block at 85.31 MHz or more (specification,
                          Section 8.2), and below that rate blocks can be dropped
                          (Section 6).
rst_n         in    N     chip reset, active low, asynchronous assertion
time_mark     in    N     time-mark input, rising edge, asynchronous
bist_start    in    N     memory BIST start, rising edge, asynchronous, test_mode high
bist_done     out   N     BIST finished, level, asynchronous
bist_fail     out   N     BIST found a fault, level, valid while bist_done is high
fe_clk        in    W     sample clock from the front end, 32.736 MHz (30.547 ns)
fe_i[1:0]     in    W     in-phase sample, bit 1 sign, bit 0 magnitude, on fe_clk rise
fe_q[1:0]     in    W     quadrature sample, same coding
fe_en         in    W     front end valid, level, asynchronous
spi_sck       in    E     SPI clock, 20 MHz at most, mode 0
spi_cs_n      in    E     SPI chip select, active low
spi_mosi      in    E     SPI data in, sampled on spi_sck rise
spi_miso      out   E     SPI data out, launched on spi_sck rise
irq           out   E     interrupt, level, follows STATUS & IRQ_ENABLE within three
                          core cycles and holds each level at least four
epoch_stb     out   E     measurement epoch strobe, two fe_clk periods high
test_mode     in    S     test mode, static
scan_en       in    S     scan enable, static in capture, toggles in shift
scan_in[3:0]  in    S     scan chain inputs
scan_out[3:0] out   S     scan chain outputs, driven low while scan_en is low
============= ===== ===== ============================================================

The sample value of a sign and magnitude pair (s, m) is (s ? -1 : +1) x (m ? 3 : 1).
Capture starts with the sample captured on the second fe_clk rise after fe_en
rises. The sample of the second rise after fe_en falls is the first one not
captured. The first sample captured after a stop is sample 0 of the bank being
written.

1.2 Modes
---------

The modes are set by pins as follows.

====== ========= ======= ==============================================
mode   test_mode scan_en use
====== ========= ======= ==============================================
func   0         0       normal operation
shift  1         1       scan shift at 25 MHz on core_clk
bist   1         0       memory BIST at 118 MHz, started by bist_start
====== ========= ======= ==============================================

In test_mode the sample and SPI logic run on core_clk. bist_start is ignored
while test_mode is low.

2 Resets
========

Each clock domain has its own reset, as follows. A reset asserts at once and is
released on the domain's own clock. No port accepts a transfer while the logic
behind it is held in reset.

============ ============================== ====================================== ===================
reset        source                         clears                                 minimum length
============ ============================== ====================================== ===================
chip         rst_n low                      everything, in every domain            100 ns
core         CONTROL.core_reset = 1         sample reader, lanes, code store,      4 core cycles
                                            discriminator, timebase, channels
fe           CONTROL.fe_reset = 1           capture, packing, word address,        4 fe_clk cycles
                                            time mark, epoch counter
SPI frame    spi_cs_n high                  SPI frame start, so that the bit       one spi_sck period
                                            counter and shift register read as
                                            cleared
============ ============================== ====================================== ===================

The following rules apply.

- rst_n is the only reset of the block toggle, which also selects the bank
  being written, the SPI request toggle and holding register, the register file, and the BIST result flags.
  spi_cs_n must be high while rst_n rises. A frame may start as soon as rst_n is
  high.
- The core reset leaves the register file and the host side of the SPI crossing
  running, so registers can be read and written during it. BLOCK, MEAS_SET0 and
  MEAS_SET1 read 0 after it. It resets no other register, so CYCLES, BUSY,
  LATENCY, LATE_CHANNEL and STATUS are kept. A code or state memory access,
  REQ_COMMIT included, made while the core is in reset is refused: a write is
  dropped, a read returns zero, and STATUS.refused is set. While the
  core is in reset its block toggle detector follows the synchronized toggle, so
  no block is seen when the core reset ends. Every channel is stopped
  (Section 8).
- The fe reset, like fe_en low, stops capture and restarts the word address of
  the bank being written. It sends no block event. Capture resumes at the first
  sample of that bank.
- core_reset and fe_reset are register bits and stay asserted until written to 0.
  Writing 1 and then 0 in two frames gives at least 1.6 us.

2.1 Resets during transfers
---------------------------

A reset of minimum length can begin or end in any cycle of a transfer between
clocks. Where the cycle matters, the table names the event that decides the
outcome. The outcomes are as follows.

========================================= =================================================
case                                      outcome
========================================= =================================================
spi_sck pulses while spi_cs_n is high     ignored, nothing is written or requested
frame while rst_n is low                  ignored; spi_miso stays 0
frame starting as rst_n rises             served, from its first spi_sck rise
rst_n during a host access                the access is dropped; the next frame is served
spi_cs_n raised after a read request      the read completes in the core and is not
                                          returned; the next frame is served and
                                          STATUS.read_late stays clear
rst_n while CONTROL.meas_enable is        CONTROL reads 0; when meas_enable is set again
written                                   with capture stopped, the first epoch falls as
                                          in Section 8
rst_n at a block event                    no block is processed until 4,096 samples have
                                          been captured after the reset
fe reset at a block event                 the block is sent whole if the block toggle has
                                          flipped before the reset begins, and otherwise
                                          not at all
core reset ending at a block event        the block is processed if the core sees its
                                          toggle after the reset ends, and otherwise
                                          dropped
first frame after a core reset ends       served; a code or state memory access in it is
                                          not refused
========================================= =================================================

3 SPI frame
===========

The SPI slave is mode 0 (clock idle low), most significant bit first. A frame
starts when spi_cs_n falls. The host drops spi_cs_n after a spi_sck fall, half
a period ahead of the first rise, and it must be low at the pin within 22.5 ns
of that fall (45% of the 50 ns period), as spi_mosi must be settled. spi_mosi is sampled and spi_miso is launched on the spi_sck rise,
so the host samples each miso bit on the rise after the one that launched it. A
frame is made of the following fields.

========= ====== ===================================================================
field     bits   content
========= ====== ===================================================================
command   8      0x02 write, 0x03 read; any other value makes the frame be ignored
address   16     word address (Section 4)
dummy     16     reads only; miso is 0
data      32 x n one or more words, the address counting up by one after each
========= ====== ===================================================================

A write takes effect once its 32nd data bit is in. A partial word at the end of
a frame is dropped. Words of one frame are at least 32 spi_sck periods apart,
so the holding register is stable for 1.6 us at 20 MHz.

A read is requested when the last address bit is in, and each following word is
requested when the previous one starts to shift out, so a read frame ends with
one read that is not returned. spi_miso is 0 outside read data. If the data is not ready
when it must be loaded (a code or state memory access delayed beyond 14 spi_sck
periods), the word reads 0xFFFFFFFF and STATUS.read_late is set. At 20 MHz this
cannot happen within the arbitration bounds of Section 6.

4 Address map
=============

Addresses are 32-bit word addresses.

================= ========================================================
address           content
================= ========================================================
0x0000 - 0x00FF   registers (Section 5)
0x1000 - 0x1FFF   code memories (Section 4.1)
0x2000 - 0x25FF   state memories, 0x200 a lane (Section 4.2)
================= ========================================================

Any other address reads 0 and ignores writes.

4.1 Code memories
-----------------

Code k (0 to 31) of 4,092 chips lies in code memory k / 8 at words 64 x (k mod 8)
to 64 x (k mod 8) + 63. Chip n is bit n mod 64 of word n / 64; bits 60 to 63 of
the last word are not used. A chip bit of 0 stands for +1 and 1 for -1. Host
address 0x1000 + 128 x k + 2 x w + h reaches half h (0 low, 1 high) of word w of
code k. Writing the low half only stores it in a holding register; writing the
high half writes the whole 64-bit word. A read of either half reads the macro.

4.2 State memories
------------------

Each lane's 256 x 64 state memory holds a 24-word record for each of its ten
slots, from word 24 x slot. Host address 0x2000 + 0x200 x lane + 2 x word + h
reads half h of a word. The host may read any word, and writes to this range are
ignored: the staging record is written through REQ_COMMIT (Section 7).

=========== ====================== ==========================================
words       record                 written by
=========== ====================== ==========================================
0 - 9       context                lane, at each write-back
10 - 13     measurement set 0      lane, at the set's instant
14 - 17     measurement set 1      lane, at the set's instant
18 - 20     staging record         host (REQ_COMMIT), cleared by the lane
21 - 23     not used
=========== ====================== ==========================================

The context record holds the following fields. The saved copy is the state as
of the slot's last pass, so it is at most one block old. Each slot, slot 9
included, is written back as soon as its pass and updates are done, so the
copy also holds while capture is stopped and across a core reset. Slot 9's copy
is in the state memory 10 core cycles after BLOCK's busy bit clears, when no
host access is in its way.

==== ======= ========================================================================
word bits    field
==== ======= ========================================================================
0    31:0    carrier_phase (cycles x 2^32)
0    63:32   carrier_rate, signed (cycles per sample x 2^32)
1    31:0    code_frac (chip x 2^32)
1    43:32   code_chip
1    44      borrow
2    31:0    code_rate (chips per sample x 2^32)
2    63:32   freq_state, carrier loop integrator
3    31:0    code_state, code loop integrator, signed
3    63:32   epoch_count, code periods since the start
4    31:0    carrier_cycles, signed whole carrier cycles since the start
4    41:32   ca_g1, C/A G1 register (stage i in bit i-1), for the chip after the window
4    51:42   ca_g2, C/A G2 register
4    54:52   chip_window, chips n-1, n, n+1 of the prompt chip n (bit 52 is n-1)
5    0       enable
5    1       type, 0 GPS C/A, 1 Galileo E1-C
5    6:2     code number (C/A PRN - 1, or E1-C code index)
5    10:7    half_spacing h, early and late taps at +-h/32 chip
5    11      bj_enable
5    16:12   bj_threshold
5    22:17   bj_counter, signed
6-9          accumulators, ten 24-bit signed values packed from bit 0 of word 6 in
             the order VE_I, VE_Q, E_I, E_Q, P_I, P_Q, L_I, L_Q, VL_I, VL_Q
==== ======= ========================================================================

ca_g1, ca_g2 and chip_window are C/A fields and are free for E1-C. An E1-C
request may give any ca_g1 and ca_g2, and the channel never changes the three
fields after its start.

A measurement record holds the values that apply to the instant sample itself.

==== ======= ==========================================================
word bits    field
==== ======= ==========================================================
0    31:0    code_frac
0    43:32   code_chip
0    44      borrow
0    45      enable
0    46      type
1    31:0    carrier_phase
1    63:32   carrier_rate
2    31:0    epoch_count
2    63:32   carrier_cycles
3    31:0    code_rate
==== ======= ==========================================================

The code phase of a channel in chips since its start is epoch_count x L +
code_chip + code_frac / 2^32, less L when borrow is set (L is 1,023 for C/A and
4,092 for E1-C). The carrier phase in cycles is carrier_cycles +
carrier_phase / 2^32.

The staging record is laid out as follows.

==== ======= ==========================================================
word bits    field
==== ======= ==========================================================
18   31:0    carrier_rate
18   63:32   code_rate
19   31:0    code_frac
19   43:32   code_chip
19   53:44   ca_g1
19   63:54   ca_g2
20   0       valid
20   2:1     kind: 1 start, 2 retune, 3 stop
20   3       type
20   8:4     code number
20   12:9    half_spacing
20   13      bj_enable
20   18:14   bj_threshold
20   34:19   target block
==== ======= ==========================================================

5 Registers
===========

All registers are 32 bits wide. Unused bits and W registers read 0. RW
registers reset to 0 unless stated; W1C bits are cleared by writing 1.
Addresses from 0x00 to 0xFF that the table does not name read 0 and ignore
writes.

======= =============== ==== ==========================================================
address name            type content
======= =============== ==== ==========================================================
0x00    ID              RO   0x4C4C0000 + 256 x LANES + 10
0x01    CONTROL         RW   0 core_reset, 1 fe_reset, 2 meas_enable, 3 meas_source
                             (0 measurement epoch, 1 time mark); a write while
                             meas_enable is 1 leaves meas_source unchanged
0x02    STATUS          W1C  0 overrun, 1 meas_ready0, 2 meas_ready1, 3 meas_lost,
                             4 start_late, 5 refused, 6 read_late
0x03    IRQ_ENABLE      RW   same bits as STATUS
0x04    MEAS_PERIOD     RW   23:0 measurement epoch period in samples, at least 4,096;
                             a write while meas_enable is 1 is ignored
0x05    BLOCK           RO   15:0 number of the block in process or last processed,
                             16 busy; the first block after a chip or core reset
                             is number 0
0x06    MEAS_SET0       RO   0 frozen, 1 source, 13:2 sample index, 31:16 block number
0x07    MEAS_SET1       RO   as MEAS_SET0
0x08    MEAS_RELEASE    W    0 release set 0, 1 release set 1
0x09    BIST_RESULT     RO   9:0 fail per macro (sbuf0, sbuf1, code0 to 3, state0 to 2
                             in bits 6 to 8, bit 9 0),
                             10 done, 11 any fail, 15:12 fail per sample-buffer port
                             (sbuf0 A, sbuf0 B, sbuf1 A, sbuf1 B)
0x0A    CYCLES          RO   core cycles since the last write to CYCLES or BUSY
0x0B    BUSY            RO   cycles in which the lanes were busy over the same span
0x0C    LATENCY         RO   7:0 longest latency of an epoch granted in the cycle
                             it is ready, 15:8 longest epoch latency of all;
                             written to clear
0x0D    LATE_CHANNEL    RO   5:0 channel of the last start_late
0x10    CARR_K1         RW   15:0 signed carrier loop proportional gain
0x11    CARR_K2         RW   15:0 signed carrier loop integral gain
0x12    CODE_K1         RW   15:0 signed code loop proportional gain
0x13    CODE_K2         RW   15:0 signed code loop integral gain
0x14    DISC_SHIFT      RW   3:0 right shift of the accumulators ahead of the discriminator
0x18    REQ_CARR_RATE   RW   carrier_rate of the next request
0x19    REQ_CODE_RATE   RW   code_rate of the next request
0x1A    REQ_CODE_FRAC   RW   code_frac of the next request
0x1B    REQ_CODE_CHIP   RW   11:0 code_chip, 21:12 ca_g1, 31:22 ca_g2
0x1C    REQ_CONFIG      RW   0 type, 5:1 code number, 9:6 half_spacing, 10 bj_enable,
                             15:11 bj_threshold
0x1D    REQ_COMMIT      W    5:0 channel, 7:6 kind, 23:8 target block; a channel
                             of 10 x LANES or more is ignored
======= =============== ==== ==========================================================

A busy cycle is any cycle from the start of the first pass of a block until
the cycle after every lane is ready following its tenth pass, gaps between
passes included (specification, Section 8.2). busy_pct is 100 x BUSY / CYCLES
over a span of whole blocks.

Epoch latency is counted in core cycles from the cycle in which the quad that
holds the epoch's last sample enters the lane to the first cycle in which the
lane works with the new NCO words. An update whose effect falls past the pass
is counted to the cycle in which it would have taken effect had the pass gone
on, 13 cycles after its grant.

6 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is as
follows.

============================================ ==================================================
case                                         outcome
============================================ ==================================================
host and lane on one state memory            the lane's locked accesses (write-back, load,
                                             measurement write) finish first; a host access
                                             waits at most 24 core cycles, or 40 in the first
                                             40 cycles after a reset, then runs whole
host commit during the slot's write-back     the commit waits for the burst and is then
or load                                      written whole; it applies at the slot's next load
                                             whose block number equals its target
two commits to one slot before its load      the later one replaces the earlier
host and lanes on one code memory            lanes and context loads first, round robin, until
                                             the host access has waited 6 core cycles; it is
                                             then granted ahead of the lanes, and completes 4
                                             cycles after its grant
two lanes' epochs in one cycle               the lower lane goes first; each epoch is granted at
                                             the later of its ready cycle and 9 cycles after the
                                             previous grant
an update whose effect falls after the       it takes effect at the first sample of the
pass's last quad                             channel's next pass; the next slot's pass starts
                                             only after every such update is loaded
BIST start with function live                all functional memory traffic stops from the cycle
                                             bist_start is seen; contexts and buffers are not
                                             kept; a chip or core reset is needed after BIST
register written and read in one cycle       the read returns the old value
W1C write and a new event in one cycle       the event wins; the bit stays set
a new block while one is in process          overrun is set and the new block is dropped. It
                                             takes no block number, and the passes of the
                                             block in process that start after the dropped
                                             block is complete read samples of the block that
                                             follows it, so the host restarts its channels
a measurement instant with both sets frozen  meas_lost is set and the instant is dropped
============================================ ==================================================

7 Channel start, retune and stop
================================

A request is posted whole in the slot's staging record and applied by the lane
when it loads that slot for the block whose number equals the request's target.
Slot s is loaded for block B during the pass of slot s - 1 of block B, and slot
0 during the tenth pass of block B - 1. For the first block after a chip or core
reset, slot 0 is loaded once the slot records are cleared (Section 8). A request
for slot 0 whose target is the next block can therefore be late. The sequence is
as follows.

1. Read BLOCK and choose a target block T at least two blocks ahead.
2. Write REQ_CARR_RATE, REQ_CODE_RATE, REQ_CODE_FRAC, REQ_CODE_CHIP and REQ_CONFIG.
3. Write REQ_COMMIT with the channel, the kind and T.

A start loads carrier_rate, code_rate, code_chip, code_frac, ca_g1, ca_g2 and
the configuration, sets enable, clears the carrier phase and cycles, the epoch
count, the accumulators, the counter, borrow and code_state, and sets freq_state
to carrier_rate. The given code phase is the channel's phase at the first sample
of block T. ca_g1 and ca_g2 are the C/A registers that give chip code_chip - 1
(mod 1,023) as their first output. A retune replaces carrier_rate, code_rate,
half_spacing, bj_enable and bj_threshold, sets freq_state to carrier_rate and
clears code_state, and keeps every phase, count and accumulator, bj_counter
included. A jump is taken when the new count is at or beyond +bj_threshold or
-bj_threshold, as it can be after a retune that lowers the threshold
(specification, Section 1.4). A stop clears enable. A request found at a load
whose block number is already past T is dropped, STATUS.start_late is set and
LATE_CHANNEL gives the channel. A request with T ahead of the load stays posted.
A commit of kind 0 posts a record with valid clear, which withdraws a posted
request. The lane clears only the control word (word 20) of a request that it
applies or drops. The lateness test is (T - B) mod 2^16 >= 2^15, with B the
block number of the load. When several lanes report a late request in one cycle,
LATE_CHANNEL keeps the highest channel.

8 Measurements
==============

A measurement instant is one sample, either the first time-mark edge in a
block or a measurement epoch (CONTROL.meas_source), and only while meas_enable
is set. The time-mark sample is the one captured on the second fe_clk rise after
time_mark rises. The epoch counts captured samples only: with P = MEAS_PERIOD
it falls on captured samples P-1, 2P-1 and so on, counted from the first sample
captured after meas_enable is seen, and again from the first sample captured
after an fe reset. Set meas_enable while capture is stopped for a defined first
epoch. epoch_stb marks every measurement epoch while meas_enable is set,
whichever source meas_source selects. It rises with the fe_clk rise after the
one that captures the epoch's sample and stays high for two fe_clk periods.

After a chip or core reset each lane clears context word 5 (configuration and
enable) and staging word 20 (control) of its ten slots before it loads slot 0,
so a channel runs only after a start. The other words of a slot record are not
cleared.

When the core starts a block that holds an instant, the instant takes the free
set of lower number. Each lane writes a record for every slot as its pass
crosses the instant sample. After the block's tenth pass the set is frozen,
MEAS_SETk shows it and STATUS.meas_readyk is set. A frozen set is kept until the
host writes MEAS_RELEASE. A release of a set that is not frozen is ignored,
also in the cycle in which the set freezes.
