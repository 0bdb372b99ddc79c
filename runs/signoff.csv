name,figure,value
vdec_cluster,bench_cycles,1798
vdec_cluster,bench_idle_end_ns,3943.61
vdec_cluster,bench_idle_start_ns,392
vdec_cluster,bench_input_bytes_per_cycle,64
vdec_cluster,bench_mixed_input_bytes_per_cycle,64
vdec_cluster,bench_one_beat_segment_bytes_per_cycle,64
vdec_cluster,bench_one_lane_input_bytes_per_cycle,16
vdec_cluster,bench_one_lane_window_end_ns,564.768
vdec_cluster,bench_one_lane_window_start_ns,280.608
vdec_cluster,bench_short_segment_bytes_per_cycle,29.917
vdec_cluster,bench_unequal_bound_bytes_per_cycle,32
vdec_cluster,bench_unequal_input_bytes_per_cycle,35.078
vdec_cluster,bench_window_end_ns,996.336
vdec_cluster,bench_window_start_ns,200.688
vdec_cluster,cell_area_um2,9598.13
vdec_cluster,core_area_um2,119530
vdec_cluster,die_area_um2,121510
vdec_cluster,excepted_endpoints,940
vdec_cluster,exceptions,18
vdec_cluster,hold_slack_ns,0.00857
vdec_cluster,max_delays_ns,14.888
vdec_cluster,period_ns,0.888
vdec_cluster,power_mw,181.49
vdec_cluster,setup_slack_ns,0.026444
vdec_cluster,synth_cells,30734
vdec_cluster,timed_endpoints,68408
vdec_cluster,wire_length_um,836754
vdec_lane,bench_cycles,1798
vdec_lane,bench_idle_end_ns,3943.61
vdec_lane,bench_idle_start_ns,392
vdec_lane,bench_input_bytes_per_cycle,64
vdec_lane,bench_mixed_input_bytes_per_cycle,64
vdec_lane,bench_one_beat_segment_bytes_per_cycle,64
vdec_lane,bench_one_lane_input_bytes_per_cycle,16
vdec_lane,bench_one_lane_window_end_ns,564.768
vdec_lane,bench_one_lane_window_start_ns,280.608
vdec_lane,bench_short_segment_bytes_per_cycle,29.917
vdec_lane,bench_unequal_bound_bytes_per_cycle,32
vdec_lane,bench_unequal_input_bytes_per_cycle,35.078
vdec_lane,bench_window_end_ns,996.336
vdec_lane,bench_window_start_ns,200.688
vdec_lane,cell_area_um2,4980.83
vdec_lane,core_area_um2,15742.5
vdec_lane,die_area_um2,16289.2
vdec_lane,excepted_endpoints,0
vdec_lane,exceptions,2
vdec_lane,hold_slack_ns,0.008855
vdec_lane,period_ns,0.888
vdec_lane,power_mw,26.7615
vdec_lane,setup_slack_ns,0.044945
vdec_lane,synth_cells,27091
vdec_lane,timed_endpoints,26498
vdec_lane,wire_length_um,230084
