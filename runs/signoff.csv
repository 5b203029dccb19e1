name,figure,value
lualaba,bench_bist_cycles,10250
lualaba,bench_busy_pct,70.09
lualaba,bench_epoch_latency_cycles,18
lualaba,cell_area_um2,1.64755e+06
lualaba,core_area_um2,4.7873e+06
lualaba,die_area_um2,8.62667e+06
lualaba,excepted_endpoints,47530
lualaba,exceptions,28
lualaba,hold_slack_ns,0.051269
lualaba,max_delays_ns,8.474
lualaba,period_ns,8.474
lualaba,power_mw,24.9073
lualaba,setup_slack_ns,0.075193
lualaba,synth_cells,61666
lualaba,timed_endpoints,111766
lualaba,wire_length_um,7.48765e+06
