name,figure,value
vdec_cluster,bench_cycles,1825
vdec_cluster,bench_idle_end_ns,3967.58
vdec_cluster,bench_idle_start_ns,416
vdec_cluster,bench_input_bytes_per_cycle,64
vdec_cluster,bench_mixed_input_bytes_per_cycle,64
vdec_cluster,bench_one_beat_segment_bytes_per_cycle,64
vdec_cluster,bench_one_lane_input_bytes_per_cycle,16
vdec_cluster,bench_one_lane_window_end_ns,588.744
vdec_cluster,bench_one_lane_window_start_ns,304.584
vdec_cluster,bench_short_segment_bytes_per_cycle,29.017
vdec_cluster,bench_unequal_bound_bytes_per_cycle,32
vdec_cluster,bench_unequal_input_bytes_per_cycle,35.078
vdec_cluster,bench_window_end_ns,1020.31
vdec_cluster,bench_window_start_ns,224.664
vdec_cluster,cell_area_um2,9563.58
vdec_cluster,core_area_um2,119530
vdec_cluster,die_area_um2,121510
vdec_cluster,excepted_endpoints,948
vdec_cluster,exceptions,18
vdec_cluster,hold_slack_ns,0.010346
vdec_cluster,max_delays_ns,14.888
vdec_cluster,period_ns,0.888
vdec_cluster,power_mw,179.245
vdec_cluster,setup_slack_ns,0.061889
vdec_cluster,synth_cells,30788
vdec_cluster,timed_endpoints,68436
vdec_cluster,wire_length_um,823556
vdec_lane,bench_cycles,1825
vdec_lane,bench_idle_end_ns,3967.58
vdec_lane,bench_idle_start_ns,416
vdec_lane,bench_input_bytes_per_cycle,64
vdec_lane,bench_mixed_input_bytes_per_cycle,64
vdec_lane,bench_one_beat_segment_bytes_per_cycle,64
vdec_lane,bench_one_lane_input_bytes_per_cycle,16
vdec_lane,bench_one_lane_window_end_ns,588.744
vdec_lane,bench_one_lane_window_start_ns,304.584
vdec_lane,bench_short_segment_bytes_per_cycle,29.017
vdec_lane,bench_unequal_bound_bytes_per_cycle,32
vdec_lane,bench_unequal_input_bytes_per_cycle,35.078
vdec_lane,bench_window_end_ns,1020.31
vdec_lane,bench_window_start_ns,224.664
vdec_lane,cell_area_um2,4980.83
vdec_lane,core_area_um2,15742.5
vdec_lane,die_area_um2,16289.2
vdec_lane,excepted_endpoints,0
vdec_lane,exceptions,2
vdec_lane,hold_slack_ns,0.008855
vdec_lane,period_ns,0.888
vdec_lane,power_mw,26.3774
vdec_lane,setup_slack_ns,0.044945
vdec_lane,synth_cells,27091
vdec_lane,timed_endpoints,26498
vdec_lane,wire_length_um,230084
