# ----------------------------------------------------------------------------
# lualaba_control.sdc  Reset, time mark and BIST pins
# ----------------------------------------------------------------------------

# rst_n asserts every domain at once and is released through each domain's
# reset synchronizer, or by the pin itself in test modes. Recovery is
# bounded and removal is not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# time_mark and bist_start each enter a two-stage synchronizer, on the
# sample logic's clock and on core_clk. As for fe_en, the delay of 0 makes
# each first stage an endpoint, and only its wire is bounded.
set_input_delay -clock $fe_logic_clock 0.0 [get_ports time_mark]
set_input_delay -clock core_clk        0.0 [get_ports bist_start]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {time_mark bist_start}]
set_false_path -hold -from [get_ports {time_mark bist_start}]

# bist_done and bist_fail are levels read by the tester at any time
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]
