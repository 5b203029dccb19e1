# ----------------------------------------------------------------------------
# lualaba_frontend.sdc  Front-end sample interface on fe_clk
# ----------------------------------------------------------------------------

# Samples against the fe_clk pad
if {$test_mode_value ne 1} {
  set_input_delay -clock fe_clk -max 19.9 [get_ports {fe_i[*] fe_q[*]}]
  set_input_delay -clock fe_clk -min 2.0  [get_ports {fe_i[*] fe_q[*]}]
} else {
  # The tester holds the sample pins low in test modes, where capture runs
  # on core_clk and is idle.
  set_case_analysis 0 [get_ports {fe_i[*] fe_q[*]}]
}

# With test_mode free, core_clk reaches the sample register through the
# clock mux as well. The samples are captured on fe_clk only and are held
# in test modes, so that capture is false.
if {$test_mode_value eq ""} {
  set_false_path -from [get_ports {fe_i[*] fe_q[*]}] -to [get_clocks core_clk]
}

# fe_en enters a two-stage synchronizer. The delay of 0 makes the first
# stage an endpoint of its clock, and the bound then takes over from the
# setup check. Only that wire is bounded and hold means nothing.
set_input_delay -clock $fe_logic_clock 0.0 [get_ports fe_en]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports fe_en]
set_false_path -hold -from [get_ports fe_en]
