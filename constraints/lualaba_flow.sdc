# ----------------------------------------------------------------------------
# lualaba_flow.sdc  Flow constraints with the mode pins free
# ----------------------------------------------------------------------------

# Mode
set mode                   flow
set core_period            8.474
set core_setup_uncertainty 0.2543
set test_mode_value        ""
set scan_en_value          ""

# Shared files. ORFS reads a copy of this file from its results folder,
# so there they are found through SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir lualaba_clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $constraints_dir lualaba_clocks.sdc]
source [file join $constraints_dir lualaba_test.sdc]
source [file join $constraints_dir lualaba_frontend.sdc]
source [file join $constraints_dir lualaba_host.sdc]
source [file join $constraints_dir lualaba_control.sdc]
source [file join $constraints_dir lualaba_crossings.sdc]

# With scan_en free, the stitch's links between a register of spi_sck and
# one of fe_clk are timed as a crossing that func does not have; in shift
# mode both registers take core_clk, and the shift view times the link.
# They get the crossings' bound, as the links between core_clk and the
# other two clocks do. With the sample buffers below the core's centre
# line, the stitch joined u_spi_slave hold_data[31] to the port A collar's
# dout_sample[25], and the flow read a 1.98 ns setup miss on it against
# an fe_clk edge 29.6 us into the clocks' common period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks fe_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks spi_sck]
