name,figure,value
ringstop,bench_buffer_latency,5
ringstop,bench_bypass_latency,4
ringstop,bench_lane_throughput,0.765
ringstop,bench_window_end_ns,64510
ringstop,bench_window_start_ns,510
ringstop,cell_area_um2,12804.3
ringstop,core_area_um2,29564.7
ringstop,die_area_um2,31078.7
ringstop,excepted_endpoints,0
ringstop,exceptions,1
ringstop,hold_slack_ns,0.005615
ringstop,period_ns,1
ringstop,power_mw,184.935
ringstop,ring_edge_ratio,1.25
ringstop,setup_slack_ns,0.006571
ringstop,synth_cells,64522
ringstop,timed_endpoints,93330
ringstop,wire_length_um,1.00757e+06
