name,figure,value
vsync,bench_latency_cycles,11
vsync,bench_subcarriers_per_cycle,1
vsync,bench_tracker_cycles,50
vsync,cell_area_um2,529028
vsync,core_area_um2,1.51866e+06
vsync,die_area_um2,1.54328e+06
vsync,excepted_endpoints,6072
vsync,exceptions,4
vsync,hold_slack_ns,0.029955
vsync,max_delays_ns,24
vsync,period_ns,8.333
vsync,power_mw,31.9618
vsync,setup_slack_ns,0.114018
vsync,synth_cells,40747
vsync,timed_endpoints,18206
vsync,wire_length_um,1.4944e+06
vsync_eco2,bench_latency_cycles,11
vsync_eco2,bench_subcarriers_per_cycle,1
vsync_eco2,bench_tracker_cycles,50
vsync_eco2,cell_area_um2,529028
vsync_eco2,core_area_um2,1.51866e+06
vsync_eco2,die_area_um2,1.54328e+06
vsync_eco2,excepted_endpoints,6112
vsync_eco2,exceptions,4
vsync_eco2,hold_slack_ns,0.033741
vsync_eco2,max_delays_ns,24
vsync_eco2,period_ns,8.333
vsync_eco2,power_mw,32.0263
vsync_eco2,setup_slack_ns,0.121728
vsync_eco2,synth_cells,41048
vsync_eco2,timed_endpoints,18334
vsync_eco2,wire_length_um,1.5262e+06
