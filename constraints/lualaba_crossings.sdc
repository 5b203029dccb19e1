# ----------------------------------------------------------------------------
# lualaba_crossings.sdc  Bounds between the functional clocks
# ----------------------------------------------------------------------------

# The clocks are unrelated, so hold between them means nothing, and one
# core period bounds the wire of each crossing.

# The block toggle enters sync_2ff. The record it qualifies and the port A
# fail flags are static while the core reads them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# meas_enable and the fe reset enter synchronizers. The measurement
# settings, bist_active and the port A BIST controls are static in func.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# The SPI request toggle enters sync_2ff and qualifies the holding register
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# The acknowledge toggle enters sync_2ff and qualifies the read data register
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
