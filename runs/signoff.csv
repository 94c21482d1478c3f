name,figure,value
vsync,bench_latency_cycles,11
vsync,bench_subcarriers_per_cycle,1
vsync,bench_tracker_cycles,44
vsync,cell_area_um2,632645
vsync,core_area_um2,1.69083e+06
vsync,die_area_um2,1.71681e+06
vsync,excepted_endpoints,6762
vsync,exceptions,4
vsync,hold_slack_ns,0.011435
vsync,max_delays_ns,24
vsync,period_ns,8.333
vsync,power_mw,35.2484
vsync,setup_slack_ns,0.088114
vsync,synth_cells,86498
vsync,timed_endpoints,20369
vsync,wire_length_um,1.63442e+06
