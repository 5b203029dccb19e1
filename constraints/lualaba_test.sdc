# ----------------------------------------------------------------------------
# lualaba_test.sdc  Mode pins and scan ports
# ----------------------------------------------------------------------------

# ============================================================================
# Mode pins
# ============================================================================

# Each sign-off mode holds test_mode and scan_en at one value. The flow
# leaves both free so that one run also repairs the test-mode paths at
# core_clk, shift hold included.

if {$test_mode_value ne ""} {
  # test_mode selects the clock muxes and the reset bypass, and is static
  set_case_analysis $test_mode_value [get_ports test_mode]
} else {
  # The strap only changes between test sessions, so its paths are bounded
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

if {$scan_en_value ne ""} {
  # scan_en selects the scan path of every flop, and is static in a mode
  set_case_analysis $scan_en_value [get_ports scan_en]
} else {
  set_input_delay -clock core_clk -max [expr {0.40 * $core_period}] [get_ports scan_en]
  set_input_delay -clock core_clk -min 0.0                          [get_ports scan_en]
}

# ============================================================================
# Scan ports
# ============================================================================

# 40% of the core_clk period each way
if {$mode in {shift flow}} {
  set scan_budget [expr {0.40 * $core_period}]
  set_input_delay  -clock core_clk -max $scan_budget [get_ports {scan_in[*]}]
  set_input_delay  -clock core_clk -min 0.0          [get_ports {scan_in[*]}]
  set_output_delay -clock core_clk -max $scan_budget [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0          [get_ports {scan_out[*]}]
} else {
  # The chains carry nothing outside shift, so the tester and the board
  # hold the scan inputs low.
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # With scan_en at 0 the gate ahead of each scan_out pad holds it low, so
  # no path reaches these ports. They keep the shift budget (40% of the
  # 40 ns shift period) so that every output stays constrained.
  set_output_delay -clock core_clk -max 16.0 [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[*]}]
}

# ============================================================================
# Flow run only
# ============================================================================

if {$mode eq "flow"} {

  # The flow times everything at the functional core_clk. The scan ports
  # and scan_en change only at the 40 ns shift clock, so their paths get
  # four core periods here; the shift mode times them at their own period.
  set_multicycle_path -setup 4 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold  3 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -setup 4 -to   [get_ports {scan_out[*]}]
  set_multicycle_path -hold  3 -to   [get_ports {scan_out[*]}]

  # scan_en is held by case analysis in every sign-off mode, and the tester
  # changes it only between shift and capture, many shift periods apart. Its
  # hold against a tree several nanoseconds deep would otherwise take a delay
  # cell at each of some 12,000 scan enable pins.
  set_false_path -hold -from [get_ports scan_en]

  # scan_in carries data only in shift, when test_mode hands every
  # register core_clk. Its paths to fe_clk and spi_sck registers exist in
  # this view only, where the crossing bound would leave the first flops'
  # hold delay no setup room (scan_in[1] to a fe_capture flop, -0.32 ns at
  # the fast corner in shift).
  set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {fe_clk spi_sck}]
}

# ============================================================================
# Scan joins between clock domains
# ============================================================================

# Where a chain passes from one clock domain to another, the join carries
# data only in shift, when test_mode hands every domain to core_clk. Joins
# to and from core_clk fall under the crossing bounds. No functional path
# links fe_clk and spi_sck, so a join between those two gets the same bound
# here, only where the chains really join them. The scan data pins exist
# once the flops are replaced.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0 && [llength [get_clocks -quiet {fe_clk spi_sck}]] == 2} {
  foreach {launch capture} {fe_clk spi_sck spi_sck fe_clk} {
    if {[llength [find_timing_paths -from [get_clocks $launch] -through $scan_data_pins \
          -to [get_clocks $capture] -group_path_count 1]] > 0} {
      set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] \
        -through $scan_data_pins -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -through $scan_data_pins -to [get_clocks $capture]
    }
  }
}
