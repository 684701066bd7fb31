name,figure,value
dce_channel,bench_cycles,7357
dce_channel,bench_idle_end_ns,3540
dce_channel,bench_idle_start_ns,540
dce_channel,bench_idle_window_ns,3000
dce_channel,bench_out_bytes_per_core_cycle,32
dce_channel,bench_steady_end_ns,4598
dce_channel,bench_steady_start_ns,2024
dce_channel,cell_area_um2,8419.98
dce_channel,core_area_um2,20046.4
dce_channel,die_area_um2,20700
dce_channel,excepted_endpoints,2115
dce_channel,exceptions,11
dce_channel,hold_slack_ns,0.00976
dce_channel,max_delays_ns,3
dce_channel,period_ns,1
dce_channel,power_mw,29.8637
dce_channel,setup_slack_ns,0.036221
dce_channel,synth_cells,46246
dce_channel,timed_endpoints,48756
dce_channel,wire_length_um,404370
dce_top,bench_cycles,7357
dce_top,bench_idle_end_ns,3540
dce_top,bench_idle_start_ns,540
dce_top,bench_idle_window_ns,3000
dce_top,bench_out_bytes_per_core_cycle,32
dce_top,bench_steady_end_ns,4598
dce_top,bench_steady_start_ns,2024
dce_top,cell_area_um2,4445.69
dce_top,core_area_um2,175703
dce_top,die_area_um2,179375
dce_top,excepted_endpoints,3652
dce_top,exceptions,23
dce_top,hold_slack_ns,0.01327
dce_top,max_delays_ns,17
dce_top,period_ns,1
dce_top,power_mw,199.51
dce_top,setup_slack_ns,0.019974
dce_top,synth_cells,19702
dce_top,timed_endpoints,23378
dce_top,wire_length_um,891089
