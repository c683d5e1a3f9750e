name,figure,value
rpu,bench_frame_latency_core_cycles,535913
rpu,bench_frame_latency_cycles,535916
rpu,bench_frame_latency_port_cycles,535916
rpu,bench_pixel_interval_cycles,4
rpu,cell_area_um2,12297.5
rpu,core_area_um2,41262.6
rpu,die_area_um2,43147.5
rpu,excepted_endpoints,2850
rpu,exceptions,12
rpu,hold_slack_ns,0.007905
rpu,max_delays_ns,0.943
rpu,period_ns,0.943
rpu,power_mw,73.4664
rpu,setup_slack_ns,0.013781
rpu,synth_cells,66705
rpu,timed_endpoints,72261
rpu,wire_length_um,890851
rpu-1150,bench_frame_latency_core_cycles,535913
rpu-1150,bench_frame_latency_cycles,535916
rpu-1150,bench_frame_latency_port_cycles,535916
rpu-1150,bench_pixel_interval_cycles,4
rpu-1150,cell_area_um2,12353
rpu-1150,core_area_um2,41262.6
rpu-1150,die_area_um2,43147.5
rpu-1150,excepted_endpoints,2850
rpu-1150,exceptions,12
rpu-1150,hold_slack_ns,0.006888
rpu-1150,max_delays_ns,0.87
rpu-1150,period_ns,0.87
rpu-1150,power_mw,76.9249
rpu-1150,setup_slack_ns,0.02226
rpu-1150,synth_cells,67477
rpu-1150,timed_endpoints,72261
rpu-1150,wire_length_um,866550
