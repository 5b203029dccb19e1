=======================================
Lualaba-TRK BIST and scan access
=======================================

The chip has two test modes, both entered with test_mode high. In both, the
sample and SPI logic run on core_clk through static clock muxes, and rst_n
drives every flop's reset directly, bypassing the reset synchronizers.

1 Memory BIST
=============

BIST runs March C- with a checkerboard background on every port of all nine
macros at once, in two phases (port A of the sample buffers and the
single-port memories, then port B of the sample buffers). The sequence is as
follows.

1. Hold test_mode high and scan_en low, run core_clk at up to 118 MHz, and
   hold fe_i, fe_q and spi_mosi low and spi_cs_n high.
2. Pulse rst_n low for at least 100 ns, then high.
3. Raise bist_start and hold it for at least four core cycles.
4. Wait for bist_done, at most 12,000 core cycles after bist_start is seen
   (10,250 in simulation). bist_fail is then valid and stays until the next run
   or reset.
5. Lower test_mode. BIST_RESULT (interface, Section 5) gives the fail flag of
   each macro and of each sample-buffer port, readable over SPI until rst_n.

BIST leaves the memories and the channel state undefined, so a chip or core
reset and fresh channel starts follow it. bist_start is ignored while
test_mode is low.

2 Scan
======

Every flop is a scan flop on one of four chains of 2,994 or 2,995 flops, from
scan_in[i] to scan_out[i]. The pins are as follows.

============= =================================================================
pin           use
============= =================================================================
test_mode     high for the whole test
scan_en       high to shift, low for a capture cycle
scan_in[3:0]  chain inputs, 40% of the 40 ns shift period after the core_clk rise
scan_out[3:0] chain outputs, valid within 40% of the shift period; driven low
              while scan_en is low
core_clk      shift clock, 25 MHz
rst_n         held high while shifting; it reaches every flop's reset directly
============= =================================================================

Clock gates open while scan_en is high. fe_i, fe_q and spi_mosi must be held
low and spi_cs_n low during shift, so that the SPI flops are out of their
frame clear. Chains cross between the core, sample and SPI clock domains at
five places, which in test mode share core_clk. No chain ends on a
synchronizer's first stage.
