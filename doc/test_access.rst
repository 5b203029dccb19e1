=======================================
Lualaba-TRK BIST and scan access
=======================================

The chip has two test modes, both entered with test_mode high (interface,
Section 1.2). In both, the sample and SPI logic run on core_clk through static
clock muxes, and rst_n drives every flop's reset directly, bypassing the reset
synchronizers. CONTROL.core_reset and CONTROL.fe_reset have no effect while
test_mode is high.

The layout figures below are those of the last finished layout, release
1.2 (the clean-checkout make signoff run of 72698c0). Its RTL lacks the six
repairs of release 1.3 (Lualaba-TRK design review, Section 2), whose layout
is not yet signed off. Release 1.3 adds 10 scan flops (12,148 in all on
its last layout), so its chains are longer than those given here.

1 Memory BIST
=============

1.1 Algorithm
-------------

BIST runs March C- with a checkerboard background on every port of all nine
macros at once, in two phases. The first tests port A of the sample buffers
and the single-port memories, and the second tests port B of the sample
buffers. Each phase makes 10 operations at each of 512 addresses, one a
cycle, and with the phase changes a run takes 10,250 core cycles from the
bist_start rise to bist_done (86.9 us at 118 MHz), against the specification's
limit of 12,000. The count is fixed by the design and is measured by the bench
(+test=bist).

1.2 Sequence
------------

A BIST run is given as follows.

1. Hold test_mode high and scan_en low, and run core_clk at up to 118 MHz.
   Hold fe_i, fe_q, fe_en, time_mark, scan_in[3:0] and spi_mosi low and
   spi_cs_n high.
2. Pulse rst_n low for at least 100 ns, then high.
3. Raise bist_start and hold it for at least four core cycles. bist_start is
   ignored while test_mode is low.
4. Wait for bist_done, at most 12,000 core cycles after the bist_start rise.
   bist_fail is valid while bist_done is high, and both stay until the next run
   or reset.
5. Lower test_mode and read BIST_RESULT over SPI for the flag of each macro and
   of each sample-buffer port.
6. Give a chip or core reset (Section 1.4).

BIST may also be started with the function still running in test mode. From
the cycle in which bist_start is seen, every functional user of the memories
is idle, and the contexts and sample buffers are not kept.

1.3 Results
-----------

BIST_RESULT (address 0x09) is read-only and is cleared by rst_n alone, so it
stays readable through a core reset. Its bits are as follows.

======= ================ ===============================================
bits    field            meaning when set
======= ================ ===============================================
0       sbuf0            sample buffer 0 failed, either port
1       sbuf1            sample buffer 1 failed, either port
5:2     code0 to code3   code memory 0 to 3 failed
8:6     state0 to state2 state memory of lane 0 to 2 failed
9                        always 0 with three lanes
10      done             a run has finished
11      fail             any macro failed
12      sbuf0 A          port A of sample buffer 0 failed
13      sbuf0 B          port B of sample buffer 0 failed
14      sbuf1 A          port A of sample buffer 1 failed
15      sbuf1 B          port B of sample buffer 1 failed
======= ================ ===============================================

A run with every memory good reads 0x00000400. A stuck bit on port B of
sample buffer 0, for example, reads 0x00002C01.

1.4 After BIST
--------------

BIST overwrites every memory and leaves the channel state undefined. A chip
reset (rst_n) or a core reset (CONTROL.core_reset) must follow it before the
function is used, and the E1-C codes must be loaded again and the channels
started afresh. Read BIST_RESULT first if the reset is a chip reset.

1.5 Verification
----------------

The bench runs BIST from reset (+test=bist) and with the function live
(+test=bist_live, followed by a core reset). The fault bench (make bist-fault
on the RTL, make bist-netlist on the final netlist) runs 15 cases: no fault, a
stuck read-data bit on each macro port, and neighbouring data bits shorted on
three macros. Each case must flag exactly its own macro and port, and make
bist-netlist also holds each run to 12,000 cycles. On the final netlist, make
bist-netlist gives PASS on all 15 runs, each in 10,250 cycles (the
clean-checkout make signoff run of 72698c0, release 1.2).
On the RTL, make bist-fault adds two cases with one array cell of a sample
buffer stuck at 1, which the marches of both ports must find. A port B write
turned into a read passes the stuck read-data cases, since the memory model
returns the written word, and fails the array case (runs/mutants.rst,
Section 4).

The netlist run is a zero-delay simulation under Verilator, with the cells
taken from the typical corner's Liberty functions. The kit's cell models lose
bits in Icarus behind a clock tree without delays, and no run with SDF delays
was made. The timing of the BIST paths is therefore covered by static timing
of the bist mode, at 8.474 ns, at the slow, typical and fast corners.

2 Scan
======

2.1 Chains
----------

Every flop is a scan flop on one of four chains, stitched by placement in
strips from west to east. The chains of release 1.2 are as follows (its
final netlist, traced by make scan-flush in the clean-checkout make signoff
run of 72698c0).

====== ============ ============= ======
chain  input        output        flops
====== ============ ============= ======
0      scan_in[0]   scan_out[0]   3,035
1      scan_in[1]   scan_out[1]   3,035
2      scan_in[2]   scan_out[2]   3,034
3      scan_in[3]   scan_out[3]   3,034
====== ============ ============= ======

A chain crosses between the core, sample and SPI clock domains where its strip
does, and in test mode all three run on core_clk. The two stages of each
synchronizer are kept next to each other, and no chain ends on a
synchronizer's first stage. Clock gates are open while scan_en is high. Each
scan_out pad is fed through an AND gate with scan_en, so it is driven low while
scan_en is low.

2.2 Shift timing
----------------

The shift mode is timed at 25 MHz, with 40% of the period given to the tester
on each scan port. The pins are used as follows.

============= =================================================================
pin           use
============= =================================================================
test_mode     high for the whole test
scan_en       high to shift, low for a capture cycle
core_clk      shift clock, 40 ns period, 1.2 ns setup uncertainty
scan_in[3:0]  may change up to 16 ns after the core_clk rise at its pad
scan_out[3:0] needed by the tester 16 ns before the next core_clk rise
rst_n         high while shifting, since it reaches every flop's reset directly
spi_cs_n      low, so that the SPI frame start flop is out of its clear
fe_i, fe_q    low
spi_mosi      low
============= =================================================================

scan_en is held constant in every sign-off mode, so its switching is not
timed there. The flow's own view leaves its hold untimed as well, because a
check against a clock tree several nanoseconds deep would put a delay cell on
each of some 12,000 scan enable pins. scan_en must therefore change only while
core_clk is stopped, at least 40 ns after the last rise and 40 ns before the
next.

2.3 Shift and capture
---------------------

A pattern is applied as follows.

1. With test_mode high and core_clk stopped, raise scan_en.
2. Give 3,035 core_clk rises at 25 MHz (the longest chain of release 1.2,
   Section 2.1), with the bit for the flop farthest from scan_out on scan_in
   first. Chains 2 and 3, one flop shorter, each take one extra leading bit,
   which falls out of their end. Each scan_out bit of the previous
   pattern is strobed before the rise that shifts it out.
3. Stop core_clk and lower scan_en.
4. Give one core_clk rise to capture.
5. Stop core_clk and raise scan_en. The captured value of each chain's last
   flop is then on scan_out, and the next load shifts the rest out.

No mode times a capture with spi_cs_n low. The bist mode, which differs only
in holding spi_cs_n high, times the capture paths at 8.474 ns.

2.4 Verification
----------------

make scan-flush traces each chain in the final netlist and shifts a pattern
through it at the 40 ns shift period under Icarus, with a delay of 0.1 ns on
every flop output. On release 1.2's final netlist it gives PASS: 12,138 scan
flops, all on the four chains of 3,035, 3,035, 3,034 and 3,034 flops, traced
and flushed (the clean-checkout make signoff run of 72698c0).
