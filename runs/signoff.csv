name,figure,value
fabric,bench_clamp_cycles_longest,3
fabric,bench_clamp_cycles_shortest,3
fabric,bench_cycles_per_frame,1
fabric,bench_swap_ack_cycles,18.92
fabric,bench_virus_start_ns,374.632
fabric,cell_area_um2,1256.39
fabric,core_area_um2,68229
fabric,die_area_um2,68229
fabric,excepted_endpoints,760
fabric,exceptions,33
fabric,hold_slack_ns,0.010284
fabric,max_delays_ns,2.24
fabric,period_ns,1.16257
fabric,power_mw,72.2488
fabric,setup_slack_ns,0.082392
fabric,synth_cells,4025
fabric,timed_endpoints,6688
fabric,wire_length_um,146353
tile,bench_clamp_cycles_longest,3
tile,bench_clamp_cycles_shortest,3
tile,bench_cycles_per_frame,1
tile,bench_swap_ack_cycles,18.92
tile,bench_virus_start_ns,374.632
tile,cell_area_um2,3481.82
tile,core_area_um2,6039.88
tile,die_area_um2,6390.15
tile,excepted_endpoints,8448
tile,exceptions,12
tile,hold_slack_ns,0.006251
tile,max_delays_ns,1.74
tile,period_ns,1.16257
tile,power_mw,8.3048
tile,setup_slack_ns,0.051282
tile,synth_cells,21544
tile,timed_endpoints,17754
tile,wire_length_um,176868
