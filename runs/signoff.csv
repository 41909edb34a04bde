name,figure,value
rast_tile,bench_accept_rate_pct,100
rast_tile,bench_cycles,9719
rast_tile,cell_area_um2,391997
rast_tile,core_area_um2,556077
rast_tile,die_area_um2,593483
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.032497
rast_tile,period_ns,8.7
rast_tile,power_mw,18.2068
rast_tile,setup_slack_ns,0.384799
rast_tile,synth_cells,13743
rast_tile,timed_endpoints,13756
rast_tile,wire_length_um,890520
