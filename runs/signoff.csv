name,figure,value
dce_channel,bench_cycles,7029
dce_channel,bench_idle_end_ns,3540
dce_channel,bench_idle_start_ns,540
dce_channel,bench_idle_window_ns,3000
dce_channel,bench_out_bytes_per_core_cycle,32
dce_channel,bench_steady_end_ns,4466
dce_channel,bench_steady_start_ns,1830
dce_channel,cell_area_um2,7802.09
dce_channel,core_area_um2,19413.6
dce_channel,die_area_um2,20056.7
dce_channel,excepted_endpoints,2115
dce_channel,exceptions,11
dce_channel,hold_slack_ns,0.008915
dce_channel,max_delays_ns,3
dce_channel,period_ns,1
dce_channel,power_mw,29.6795
dce_channel,setup_slack_ns,0.038468
dce_channel,synth_cells,43168
dce_channel,timed_endpoints,44350
dce_channel,wire_length_um,385625
dce_top,bench_cycles,7029
dce_top,bench_idle_end_ns,3540
dce_top,bench_idle_start_ns,540
dce_top,bench_idle_window_ns,3000
dce_top,bench_out_bytes_per_core_cycle,32
dce_top,bench_steady_end_ns,4466
dce_top,bench_steady_start_ns,1830
dce_top,cell_area_um2,4496.89
dce_top,core_area_um2,170580
dce_top,die_area_um2,174197
dce_top,excepted_endpoints,3694
dce_top,exceptions,23
dce_top,hold_slack_ns,0.015949
dce_top,max_delays_ns,17
dce_top,period_ns,1
dce_top,setup_slack_ns,0.064277
dce_top,synth_cells,19203
dce_top,timed_endpoints,23362
dce_top,wire_length_um,931786
