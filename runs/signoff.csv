name,figure,value
hfu_bank,bench_busy_end_ns,2100
hfu_bank,bench_busy_start_ns,257
hfu_bank,bench_fold_cycles,969
hfu_bank,bench_idle_end_ns,3002
hfu_bank,bench_idle_start_ns,2638
hfu_bank,bench_read_latency_max,7
hfu_bank,bench_read_latency_min,7
hfu_bank,bench_same_address_rate_x100,100
hfu_bank,bench_spread_rate_x100,400
hfu_bank,cell_area_um2,3078.44
hfu_bank,core_area_um2,7446.3
hfu_bank,die_area_um2,7847.54
hfu_bank,excepted_endpoints,8
hfu_bank,exceptions,2
hfu_bank,hold_slack_ns,0.006627
hfu_bank,period_ns,0.909
hfu_bank,power_mw,30.9672
hfu_bank,setup_slack_ns,0.009885
hfu_bank,synth_cells,14253
hfu_bank,timed_endpoints,18090
hfu_bank,wire_length_um,116403
