name,figure,value
rpu,bench_frame_latency_core_cycles,535913
rpu,bench_frame_latency_cycles,535916
rpu,bench_frame_latency_port_cycles,535916
rpu,bench_pixel_interval_cycles,4
rpu,cell_area_um2,12219.8
rpu,core_area_um2,41262.6
rpu,die_area_um2,43147.5
rpu,excepted_endpoints,2856
rpu,exceptions,12
rpu,hold_slack_ns,0.00776
rpu,max_delays_ns,0.943
rpu,period_ns,0.943
rpu,power_mw,73.0205
rpu,setup_slack_ns,0.01474
rpu,synth_cells,66800
rpu,timed_endpoints,72270
rpu,wire_length_um,908509
rpu-1150,bench_frame_latency_core_cycles,535913
rpu-1150,bench_frame_latency_cycles,535916
rpu-1150,bench_frame_latency_port_cycles,535916
rpu-1150,bench_pixel_interval_cycles,4
rpu-1150,cell_area_um2,12364.8
rpu-1150,core_area_um2,41262.6
rpu-1150,die_area_um2,43147.5
rpu-1150,excepted_endpoints,2856
rpu-1150,exceptions,12
rpu-1150,hold_slack_ns,0.006502
rpu-1150,max_delays_ns,0.87
rpu-1150,period_ns,0.87
rpu-1150,power_mw,77.388
rpu-1150,setup_slack_ns,0.016981
rpu-1150,synth_cells,67001
rpu-1150,timed_endpoints,72270
rpu-1150,wire_length_um,911909
rpu-1150-eco1,bench_frame_latency_core_cycles,535913
rpu-1150-eco1,bench_frame_latency_cycles,535916
rpu-1150-eco1,bench_frame_latency_port_cycles,535916
rpu-1150-eco1,bench_pixel_interval_cycles,4
rpu-1150-eco1,cell_area_um2,12519
rpu-1150-eco1,core_area_um2,41262.6
rpu-1150-eco1,die_area_um2,43147.5
rpu-1150-eco1,excepted_endpoints,2856
rpu-1150-eco1,exceptions,12
rpu-1150-eco1,hold_slack_ns,0.005867
rpu-1150-eco1,max_delays_ns,0.87
rpu-1150-eco1,period_ns,0.87
rpu-1150-eco1,power_mw,77.6936
rpu-1150-eco1,setup_slack_ns,0.031374
rpu-1150-eco1,synth_cells,67454
rpu-1150-eco1,timed_endpoints,72275
rpu-1150-eco1,wire_length_um,885949
rpu-b0,bench_frame_latency_core_cycles,535913
rpu-b0,bench_frame_latency_cycles,535916
rpu-b0,bench_frame_latency_port_cycles,535916
rpu-b0,bench_pixel_interval_cycles,4
rpu-b0,cell_area_um2,12281.1
rpu-b0,core_area_um2,41262.6
rpu-b0,die_area_um2,43147.5
rpu-b0,excepted_endpoints,2868
rpu-b0,exceptions,12
rpu-b0,hold_slack_ns,0.007045
rpu-b0,max_delays_ns,0.943
rpu-b0,period_ns,0.943
rpu-b0,power_mw,45.1921
rpu-b0,setup_slack_ns,0.030056
rpu-b0,synth_cells,67337
rpu-b0,timed_endpoints,72618
rpu-b0,wire_length_um,955823
rpu-b0-1150,bench_frame_latency_core_cycles,535913
rpu-b0-1150,bench_frame_latency_cycles,535916
rpu-b0-1150,bench_frame_latency_port_cycles,535916
rpu-b0-1150,bench_pixel_interval_cycles,4
rpu-b0-1150,cell_area_um2,12635.8
rpu-b0-1150,core_area_um2,41262.6
rpu-b0-1150,die_area_um2,43147.5
rpu-b0-1150,excepted_endpoints,2872
rpu-b0-1150,exceptions,12
rpu-b0-1150,hold_slack_ns,0.006595
rpu-b0-1150,max_delays_ns,0.87
rpu-b0-1150,period_ns,0.87
rpu-b0-1150,power_mw,47.14
rpu-b0-1150,setup_slack_ns,0.018444
rpu-b0-1150,synth_cells,69082
rpu-b0-1150,timed_endpoints,72618
rpu-b0-1150,wire_length_um,940625
rpu-eco1,bench_frame_latency_core_cycles,535913
rpu-eco1,bench_frame_latency_cycles,535916
rpu-eco1,bench_frame_latency_port_cycles,535916
rpu-eco1,bench_pixel_interval_cycles,4
rpu-eco1,cell_area_um2,12299.6
rpu-eco1,core_area_um2,41262.6
rpu-eco1,die_area_um2,43147.5
rpu-eco1,excepted_endpoints,2860
rpu-eco1,exceptions,12
rpu-eco1,hold_slack_ns,0.006023
rpu-eco1,max_delays_ns,0.943
rpu-eco1,period_ns,0.943
rpu-eco1,power_mw,73.8191
rpu-eco1,setup_slack_ns,0.027109
rpu-eco1,synth_cells,66722
rpu-eco1,timed_endpoints,72277
rpu-eco1,wire_length_um,869702
