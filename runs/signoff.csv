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
rpu-1150,bench_frame_latency_core_cycles,535913
rpu-1150,bench_frame_latency_cycles,535916
rpu-1150,bench_frame_latency_port_cycles,535916
rpu-1150,bench_pixel_interval_cycles,4
rpu-1150,cell_area_um2,12208.4
rpu-1150,core_area_um2,41262.6
rpu-1150,die_area_um2,43147.5
rpu-1150,excepted_endpoints,2850
rpu-1150,exceptions,12
rpu-1150,hold_slack_ns,0.00728
rpu-1150,max_delays_ns,0.87
rpu-1150,period_ns,0.87
rpu-1150,power_mw,77.0035
rpu-1150,setup_slack_ns,0.010247
rpu-1150,synth_cells,67477
rpu-1150,timed_endpoints,72045
rpu-1150,wire_length_um,870124
