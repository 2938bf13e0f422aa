name,figure,value
ipc,bench_notify_cycles,2
ipc,bench_quarter_notify_cycles,8
ipc,bench_window_end_ns,13057.7
ipc,bench_window_start_ns,8353.7
ipc,cell_area_um2,8513.51
ipc,core_area_um2,22498.2
ipc,die_area_um2,23168.9
ipc,excepted_endpoints,10582
ipc,exceptions,15
ipc,hold_slack_ns,0.009679
ipc,max_delays_ns,31.176
ipc,period_ns,1.176
ipc,power_mw,30.4826
ipc,setup_slack_ns,0.035129
ipc,synth_cells,51862
ipc,timed_endpoints,58866
ipc,wire_length_um,445608
ipc_16k,bench_notify_cycles,2
ipc_16k,bench_quarter_notify_cycles,8
ipc_16k,bench_window_end_ns,13534
ipc_16k,bench_window_start_ns,8830
ipc_16k,cell_area_um2,8253.27
ipc_16k,core_area_um2,23922.4
ipc_16k,die_area_um2,24613.7
ipc_16k,excepted_endpoints,10677
ipc_16k,exceptions,14
ipc_16k,hold_slack_ns,0.009551
ipc_16k,max_delays_ns,31.176
ipc_16k,period_ns,1.176
ipc_16k,power_mw,34.9716
ipc_16k,setup_slack_ns,0.070961
ipc_16k,synth_cells,52077
ipc_16k,timed_endpoints,59494
ipc_16k,wire_length_um,450546
ipc_950,bench_notify_cycles,2
ipc_950,bench_quarter_notify_cycles,8.0214
ipc_950,bench_window_end_ns,11807.1
ipc_950,bench_window_start_ns,7599.1
ipc_950,cell_area_um2,8235.57
ipc_950,core_area_um2,22498.2
ipc_950,die_area_um2,23168.9
ipc_950,excepted_endpoints,10650
ipc_950,exceptions,15
ipc_950,hold_slack_ns,0.010406
ipc_950,max_delays_ns,31.052
ipc_950,period_ns,1.052
ipc_950,power_mw,33.4897
ipc_950,setup_slack_ns,0.007726
ipc_950,synth_cells,52288
ipc_950,timed_endpoints,59082
ipc_950,wire_length_um,440601
ipc_950_eco,bench_notify_cycles,2
ipc_950_eco,bench_quarter_notify_cycles,8.0214
ipc_950_eco,bench_window_end_ns,11807.1
ipc_950_eco,bench_window_start_ns,7599.1
ipc_950_eco,cell_area_um2,8228.37
ipc_950_eco,core_area_um2,22498.2
ipc_950_eco,die_area_um2,23168.9
ipc_950_eco,excepted_endpoints,10650
ipc_950_eco,exceptions,15
ipc_950_eco,hold_slack_ns,0.010406
ipc_950_eco,max_delays_ns,31.052
ipc_950_eco,period_ns,1.052
ipc_950_eco,power_mw,33.4755
ipc_950_eco,setup_slack_ns,0.019278
ipc_950_eco,synth_cells,52288
ipc_950_eco,timed_endpoints,59082
ipc_950_eco,wire_length_um,440517
ipc_eco,bench_notify_cycles,2
ipc_eco,bench_quarter_notify_cycles,8
ipc_eco,bench_window_end_ns,13057.7
ipc_eco,bench_window_start_ns,8353.7
ipc_eco,cell_area_um2,8543.5
ipc_eco,core_area_um2,22498.2
ipc_eco,die_area_um2,23168.9
ipc_eco,excepted_endpoints,10654
ipc_eco,exceptions,15
ipc_eco,hold_slack_ns,0.009679
ipc_eco,max_delays_ns,31.176
ipc_eco,period_ns,1.176
ipc_eco,power_mw,30.4131
ipc_eco,setup_slack_ns,0.035056
ipc_eco,synth_cells,52007
ipc_eco,timed_endpoints,59072
ipc_eco,wire_length_um,449084
ipc_pwr,bench_notify_cycles,2
ipc_pwr,bench_quarter_notify_cycles,8
ipc_pwr,bench_window_end_ns,13057.7
ipc_pwr,bench_window_start_ns,8353.7
ipc_pwr,cell_area_um2,8543.5
ipc_pwr,core_area_um2,22498.2
ipc_pwr,die_area_um2,23168.9
ipc_pwr,excepted_endpoints,10654
ipc_pwr,exceptions,15
ipc_pwr,hold_slack_ns,0.010239
ipc_pwr,max_delays_ns,31.176
ipc_pwr,period_ns,1.176
ipc_pwr,power_mw,30.3277
ipc_pwr,setup_slack_ns,0.015004
ipc_pwr,synth_cells,52007
ipc_pwr,timed_endpoints,59072
ipc_pwr,wire_length_um,449084
