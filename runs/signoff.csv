name,figure,value
ringstop,bench_buffer_latency,5
ringstop,bench_bypass_latency,4
ringstop,bench_lane_throughput,0.926
ringstop,bench_window_end_ns,2510
ringstop,bench_window_start_ns,510
ringstop,synth_cells,64106
