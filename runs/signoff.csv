name,figure,value
dce_channel,bench_cycles,7029
dce_channel,bench_idle_end_ns,3540
dce_channel,bench_idle_start_ns,540
dce_channel,bench_idle_window_ns,3000
dce_channel,bench_out_bytes_per_core_cycle,32
dce_channel,bench_steady_end_ns,4466
dce_channel,bench_steady_start_ns,1830
dce_channel,cell_area_um2,7849.57
dce_channel,core_area_um2,19413.6
dce_channel,die_area_um2,20056.7
dce_channel,excepted_endpoints,2117
dce_channel,exceptions,11
dce_channel,hold_slack_ns,0.009249
dce_channel,max_delays_ns,3
dce_channel,period_ns,1
dce_channel,power_mw,29.6966
dce_channel,setup_slack_ns,0.037212
dce_channel,synth_cells,43168
dce_channel,timed_endpoints,44349
dce_channel,wire_length_um,387237
