name,figure,value
rpu,bench_frame_latency_core_cycles,535913
rpu,bench_frame_latency_cycles,535916
rpu,bench_frame_latency_port_cycles,535916
rpu,bench_pixel_interval_cycles,4
rpu,cell_area_um2,12244.3
rpu,core_area_um2,41262.6
rpu,die_area_um2,43147.5
rpu,excepted_endpoints,2850
rpu,exceptions,12
rpu,hold_slack_ns,0.006131
rpu,max_delays_ns,0.943
rpu,period_ns,0.943
rpu,power_mw,73.494
rpu,setup_slack_ns,0.028845
rpu,synth_cells,66705
rpu,timed_endpoints,72045
rpu,wire_length_um,910731
