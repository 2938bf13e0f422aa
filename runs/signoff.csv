name,figure,value
ipc,bench_notify_cycles,2
ipc,bench_quarter_notify_cycles,8
ipc,bench_window_end_ns,12482.7
ipc,bench_window_start_ns,7778.7
ipc,cell_area_um2,8086.75
ipc,core_area_um2,21755.2
ipc,die_area_um2,22414.7
ipc,excepted_endpoints,9976
ipc,exceptions,15
ipc,hold_slack_ns,0.00962
ipc,max_delays_ns,31.176
ipc,period_ns,1.176
ipc,power_mw,31.1351
ipc,setup_slack_ns,0.057139
ipc,synth_cells,48525
ipc,timed_endpoints,55985
ipc,wire_length_um,427011
