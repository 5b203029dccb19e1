=======================================
Lualaba-TRK integration notes
=======================================

Lualaba-TRK is a flat chip in a 56-pad ring on a die of 2,937 um, with a core
of 2,187 x 2,189 um. It needs a core supply of 1.2 V (1.08 V to 1.32 V) and a
pad supply of 3.3 V.

1 Pads
======

The ring has 14 places a side, signal pads in the centre of each side with a
core supply pair beside them. The pins are listed in the Lualaba-TRK interface,
Section 1.

====== ========================================================= =========================================
side   signals                                                   supplies
====== ========================================================= =========================================
west   fe_clk, fe_i[1:0], fe_q[1:0], fe_en                       2 VDD/VSS pairs, 2 IOVDD/IOVSS pairs
east   spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, epoch_stb     2 VDD/VSS pairs, 2 IOVDD/IOVSS pairs
north  core_clk, rst_n, time_mark, bist_start, bist_done,        2 VDD/VSS pairs, 2 IOVDD/IOVSS pairs
       bist_fail
south  test_mode, scan_en, scan_in[3:0], scan_out[3:0]           1 VDD/VSS pair, 1 IOVDD/IOVSS pair
====== ========================================================= =========================================

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, scan_out included.
Every output is timed into a 10 pF board load. Each scan_out pad is fed
through an AND gate with scan_en, so it is driven low outside shift.

2 Board timing
==============

The constraints assume the following at the pins.

=================== ================================================================
interface           assumption
=================== ================================================================
fe_i, fe_q          launched on the fe_clk rise, valid from 2.0 ns to 19.9 ns after it
spi_mosi            launched on the spi_sck fall, valid within 45% of the period
spi_cs_n            falls at least half a period before the first spi_sck rise
spi_miso            launched on the spi_sck rise, sampled by the host on the next rise
asynchronous pins   time_mark, bist_start, fe_en held at least four core cycles
scan ports          40% of the 40 ns shift period each way
=================== ================================================================

3 Start-up
==========

Hold rst_n low for at least 100 ns with spi_cs_n high, then release it. The
lanes clear their slot records in the first 40 core cycles after the core
reset ends. Load the E1-C codes, set the gains, start channels for a target
block two or more blocks ahead (interface, Section 7), and raise fe_en to start
capture.
