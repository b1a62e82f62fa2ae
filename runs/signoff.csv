name,figure,value
senna_doa,bench_burst_accept_cycles,2068
senna_doa,bench_cycles,50178
senna_doa,bench_cycles_per_detection,222
senna_doa,bench_desc_wait_max,65
senna_doa,bench_load_end_ns,350072
senna_doa,bench_load_start_ns,88768
senna_doa,bench_newton_iter_cycles,65
senna_doa,bench_snapbuf_loop_cycles,430
senna_doa,bench_table_wait_max,26
senna_doa,cell_area_um2,1.27284e+06
senna_doa,core_area_um2,5.60752e+06
senna_doa,die_area_um2,5.7121e+06
senna_doa,excepted_endpoints,14942
senna_doa,exceptions,11
senna_doa,hold_slack_ns,0.016323
senna_doa,max_delays_ns,47.3
senna_doa,period_ns,7.3
senna_doa,power_mw,68.2577
senna_doa,setup_slack_ns,0.127996
senna_doa,synth_cells,71897
senna_doa,timed_endpoints,53110
senna_doa,wire_length_um,4.74566e+06
senna_doa_eco,bench_burst_accept_cycles,2068
senna_doa_eco,bench_cycles,50219
senna_doa_eco,bench_cycles_per_detection,222
senna_doa_eco,bench_desc_wait_max,65
senna_doa_eco,bench_load_end_ns,350072
senna_doa_eco,bench_load_start_ns,88768
senna_doa_eco,bench_newton_iter_cycles,65
senna_doa_eco,bench_snapbuf_loop_cycles,430
senna_doa_eco,bench_table_wait_max,26
senna_doa_eco,cell_area_um2,1.27556e+06
senna_doa_eco,core_area_um2,5.60752e+06
senna_doa_eco,die_area_um2,5.7121e+06
senna_doa_eco,excepted_endpoints,15030
senna_doa_eco,exceptions,13
senna_doa_eco,hold_slack_ns,0.012735
senna_doa_eco,max_delays_ns,47.3
senna_doa_eco,multicycles,3
senna_doa_eco,period_ns,7.3
senna_doa_eco,power_mw,68.2125
senna_doa_eco,setup_slack_ns,0.112996
senna_doa_eco,synth_cells,72065
senna_doa_eco,timed_endpoints,53126
senna_doa_eco,wire_length_um,4.79533e+06
