# ----------------------------------------------------------------------------
# lualaba_host.sdc  SPI slave, interrupt and epoch strobe
# ----------------------------------------------------------------------------

# ============================================================================
# SPI
# ============================================================================

if {$test_mode_value ne 1} {

  # The host launches mosi and spi_cs_n on the falling edge and takes 45%
  # of the period. The fall of spi_cs_n comes half a period ahead of the
  # first rise and releases the frame start flop, so it is timed as
  # recovery against that rise.
  set_input_delay -clock spi_sck -clock_fall -max 22.5 [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock spi_sck -clock_fall -min 0.0  [get_ports {spi_cs_n spi_mosi}]

  # Launch on the rise, sampled by the host one period later
  set_output_delay -clock spi_sck -max 22.5 [get_ports spi_miso]
  set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

} else {

  # The tester keeps the SPI idle in test modes. spi_cs_n is held low in
  # shift so that the SPI flops are out of their clear and shift with the
  # chains, and high in BIST.
  set_case_analysis 0 [get_ports spi_mosi]
  set_case_analysis [expr {$mode eq "shift" ? 0 : 1}] [get_ports spi_cs_n]

  # spi_miso has no receiver in test modes, so its path is only bounded
  set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports spi_miso]
  set_false_path -hold -to [get_ports spi_miso]
}

# With test_mode free, core_clk reaches the SPI flops through the clock mux
# as well. The host runs on spi_sck only and the SPI pins are held in test
# modes, so those paths are false.
if {$test_mode_value eq ""} {
  set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -to [get_ports spi_miso]
}

# ============================================================================
# Status outputs
# ============================================================================

# irq and epoch_stb are levels that the host samples asynchronously, so
# only their paths to the pads are bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {irq epoch_stb}]
set_false_path -hold -to [get_ports {irq epoch_stb}]
