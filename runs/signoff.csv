name,figure,value
ringstop,bench_buffer_latency,5
ringstop,bench_bypass_latency,4
ringstop,bench_lane_throughput,0.926
ringstop,bench_window_end_ns,2510
ringstop,bench_window_start_ns,510
ringstop,cell_area_um2,12663.9
ringstop,core_area_um2,29564.7
ringstop,die_area_um2,31078.7
ringstop,excepted_endpoints,0
ringstop,exceptions,2
ringstop,hold_slack_ns,0.005392
ringstop,period_ns,1
ringstop,power_mw,190.284
ringstop,ring_edge_ratio,1.25
ringstop,setup_slack_ns,0.004658
ringstop,synth_cells,64106
ringstop,timed_endpoints,75718
ringstop,wire_length_um,984670
