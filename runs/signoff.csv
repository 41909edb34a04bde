name,figure,value
rast_tile,bench_accept_rate_pct,100
rast_tile,bench_cycles,9719
rast_tile,cell_area_um2,364364
rast_tile,core_area_um2,556077
rast_tile,die_area_um2,593483
rast_tile,excepted_endpoints,0
rast_tile,exceptions,1
rast_tile,hold_slack_ns,0.044014
rast_tile,period_ns,8.7
rast_tile,power_mw,14.9972
rast_tile,setup_slack_ns,0.271807
rast_tile,synth_cells,13743
rast_tile,timed_endpoints,17167
rast_tile,wire_length_um,861080
rast_top,bench_bin_rate_pct,98
rast_top,bench_cycles,22933
rast_top,bench_edge_bin_rate_pct,100
rast_top,bench_merge_stall_cycles,1555
rast_top,bench_piece_read_stall_cycles,82
rast_top,bench_row_sweep_bin_rate_pct,100
rast_top,bench_slow_bin_rate_pct,99
rast_top,bench_stride_bin_rate_pct,99
rast_top,bench_window_end_ns,153190
rast_top,bench_window_start_ns,5323
rast_top,cell_area_um2,1.01501e+06
rast_top,core_area_um2,8.93846e+06
rast_top,die_area_um2,9.21552e+06
rast_top,excepted_endpoints,14420
rast_top,exceptions,7
rast_top,hold_slack_ns,0.037504
rast_top,max_delays_ns,28.7
rast_top,period_ns,8.7
rast_top,power_mw,160.891
rast_top,setup_slack_ns,0.121762
rast_top,synth_cells,39479
rast_top,timed_endpoints,36210
rast_top,wire_length_um,4.98452e+06
