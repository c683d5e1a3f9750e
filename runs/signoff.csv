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
rpu-1150-eco1,bench_frame_latency_core_cycles,535913
rpu-1150-eco1,bench_frame_latency_cycles,535916
rpu-1150-eco1,bench_frame_latency_port_cycles,535916
rpu-1150-eco1,bench_pixel_interval_cycles,4
rpu-1150-eco1,cell_area_um2,12353
rpu-1150-eco1,core_area_um2,41262.6
rpu-1150-eco1,die_area_um2,43147.5
rpu-1150-eco1,excepted_endpoints,2850
rpu-1150-eco1,exceptions,12
rpu-1150-eco1,hold_slack_ns,0.006888
rpu-1150-eco1,max_delays_ns,0.87
rpu-1150-eco1,period_ns,0.87
rpu-1150-eco1,power_mw,76.9249
rpu-1150-eco1,setup_slack_ns,0.02226
rpu-1150-eco1,synth_cells,67287
rpu-1150-eco1,timed_endpoints,72263
rpu-1150-eco1,wire_length_um,866652
rpu-b0,bench_frame_latency_core_cycles,535913
rpu-b0,bench_frame_latency_cycles,535916
rpu-b0,bench_frame_latency_port_cycles,535916
rpu-b0,bench_pixel_interval_cycles,4
rpu-b0,cell_area_um2,12472.9
rpu-b0,core_area_um2,41262.6
rpu-b0,die_area_um2,43147.5
rpu-b0,excepted_endpoints,2866
rpu-b0,exceptions,12
rpu-b0,hold_slack_ns,0.007052
rpu-b0,max_delays_ns,0.943
rpu-b0,period_ns,0.943
rpu-b0,power_mw,45.5083
rpu-b0,setup_slack_ns,0.020884
rpu-b0,synth_cells,67738
rpu-b0,timed_endpoints,72609
rpu-b0,wire_length_um,938701
rpu-b0-1150,bench_frame_latency_core_cycles,535913
rpu-b0-1150,bench_frame_latency_cycles,535916
rpu-b0-1150,bench_frame_latency_port_cycles,535916
rpu-b0-1150,bench_pixel_interval_cycles,4
rpu-b0-1150,cell_area_um2,12539.5
rpu-b0-1150,core_area_um2,41262.6
rpu-b0-1150,die_area_um2,43147.5
rpu-b0-1150,excepted_endpoints,2868
rpu-b0-1150,exceptions,12
rpu-b0-1150,hold_slack_ns,0.005983
rpu-b0-1150,max_delays_ns,0.87
rpu-b0-1150,period_ns,0.87
rpu-b0-1150,power_mw,47.2008
rpu-b0-1150,setup_slack_ns,0.020257
rpu-b0-1150,synth_cells,67838
rpu-b0-1150,timed_endpoints,72610
rpu-b0-1150,wire_length_um,947711
rpu-eco1,bench_frame_latency_core_cycles,535913
rpu-eco1,bench_frame_latency_cycles,535916
rpu-eco1,bench_frame_latency_port_cycles,535916
rpu-eco1,bench_pixel_interval_cycles,4
rpu-eco1,cell_area_um2,12297.5
rpu-eco1,core_area_um2,41262.6
rpu-eco1,die_area_um2,43147.5
rpu-eco1,excepted_endpoints,2850
rpu-eco1,exceptions,12
rpu-eco1,hold_slack_ns,0.007905
rpu-eco1,max_delays_ns,0.943
rpu-eco1,period_ns,0.943
rpu-eco1,power_mw,73.4664
rpu-eco1,setup_slack_ns,0.013781
rpu-eco1,synth_cells,66425
rpu-eco1,timed_endpoints,72263
rpu-eco1,wire_length_um,890906
