name,figure,value
rpu,bench_frame_latency_core_cycles,535913
rpu,bench_frame_latency_cycles,535916
rpu,bench_frame_latency_port_cycles,535916
rpu,bench_pixel_interval_cycles,4
rpu,cell_area_um2,11899.5
rpu,core_area_um2,41262.6
rpu,die_area_um2,43147.5
rpu,excepted_endpoints,2850
rpu,exceptions,12
rpu,hold_slack_ns,0.007618
rpu,max_delays_ns,0.943
rpu,period_ns,0.943
rpu,power_mw,74.3176
rpu,setup_slack_ns,0.033959
rpu,synth_cells,66481
rpu,timed_endpoints,72040
rpu,wire_length_um,924210
