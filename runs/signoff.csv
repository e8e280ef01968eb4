name,figure,value
fabric,bench_clamp_cycles_longest,3
fabric,bench_clamp_cycles_shortest,3
fabric,bench_cycles_per_frame,1
fabric,bench_swap_ack_cycles,18.92
fabric,bench_virus_start_ns,374.632
fabric,cell_area_um2,1279.15
fabric,core_area_um2,68229
fabric,die_area_um2,68229
fabric,excepted_endpoints,760
fabric,exceptions,33
fabric,hold_slack_ns,0.016002
fabric,max_delays_ns,2.24
fabric,period_ns,1.16257
fabric,power_mw,69.6015
fabric,setup_slack_ns,0.035211
fabric,synth_cells,4035
fabric,timed_endpoints,6688
fabric,wire_length_um,151350
fabric-983,bench_clamp_cycles_longest,3
fabric-983,bench_clamp_cycles_shortest,3
fabric-983,bench_cycles_per_frame,1
fabric-983,bench_swap_ack_cycles,19.66
fabric-983,bench_virus_start_ns,373.615
fabric-983,cell_area_um2,1383.79
fabric-983,core_area_um2,68229
fabric-983,die_area_um2,68229
fabric-983,excepted_endpoints,756
fabric-983,exceptions,33
fabric-983,hold_slack_ns,0.016075
fabric-983,max_delays_ns,2.0255
fabric-983,period_ns,1.01725
fabric-983,power_mw,78.3763
fabric-983,setup_slack_ns,0.041914
fabric-983,synth_cells,4224
fabric-983,timed_endpoints,6838
fabric-983,wire_length_um,150382
fabric-983-eco2,bench_clamp_cycles_longest,3
fabric-983-eco2,bench_clamp_cycles_shortest,3
fabric-983-eco2,bench_cycles_per_frame,1
fabric-983-eco2,bench_swap_ack_cycles,19.66
fabric-983-eco2,bench_virus_start_ns,373.615
fabric-983-eco2,cell_area_um2,1383.79
fabric-983-eco2,core_area_um2,68229
fabric-983-eco2,die_area_um2,68229
fabric-983-eco2,excepted_endpoints,756
fabric-983-eco2,exceptions,33
fabric-983-eco2,hold_slack_ns,0.016075
fabric-983-eco2,max_delays_ns,2.0255
fabric-983-eco2,period_ns,1.01725
fabric-983-eco2,power_mw,78.3765
fabric-983-eco2,setup_slack_ns,0.041914
fabric-983-eco2,synth_cells,4491
fabric-983-eco2,timed_endpoints,6838
fabric-983-eco2,wire_length_um,150456
fabric-eco1,bench_clamp_cycles_longest,3
fabric-eco1,bench_clamp_cycles_shortest,3
fabric-eco1,bench_cycles_per_frame,1
fabric-eco1,bench_swap_ack_cycles,18.92
fabric-eco1,bench_virus_start_ns,374.632
fabric-eco1,cell_area_um2,1310.14
fabric-eco1,core_area_um2,68229
fabric-eco1,die_area_um2,68229
fabric-eco1,excepted_endpoints,760
fabric-eco1,exceptions,33
fabric-eco1,hold_slack_ns,0.016629
fabric-eco1,max_delays_ns,2.24
fabric-eco1,period_ns,1.16257
fabric-eco1,power_mw,69.6351
fabric-eco1,setup_slack_ns,0.030886
fabric-eco1,synth_cells,4225
fabric-eco1,timed_endpoints,6802
fabric-eco1,wire_length_um,153491
tile,bench_clamp_cycles_longest,3
tile,bench_clamp_cycles_shortest,3
tile,bench_cycles_per_frame,1
tile,bench_swap_ack_cycles,18.92
tile,bench_virus_start_ns,374.632
tile,cell_area_um2,3460.83
tile,core_area_um2,6039.88
tile,die_area_um2,6390.15
tile,excepted_endpoints,8448
tile,exceptions,12
tile,hold_slack_ns,0.005435
tile,max_delays_ns,1.74
tile,period_ns,1.16257
tile,power_mw,7.9632
tile,setup_slack_ns,0.036944
tile,synth_cells,21544
tile,timed_endpoints,17754
tile,wire_length_um,176785
tile-983,bench_clamp_cycles_longest,3
tile-983,bench_clamp_cycles_shortest,3
tile-983,bench_cycles_per_frame,1
tile-983,bench_swap_ack_cycles,19.66
tile-983,bench_virus_start_ns,373.615
tile-983,cell_area_um2,3474.36
tile-983,core_area_um2,6039.88
tile-983,die_area_um2,6390.15
tile-983,excepted_endpoints,8448
tile-983,exceptions,12
tile-983,hold_slack_ns,0.004922
tile-983,max_delays_ns,1.5255
tile-983,period_ns,1.01725
tile-983,power_mw,9.00404
tile-983,setup_slack_ns,0.033402
tile-983,synth_cells,21544
tile-983,timed_endpoints,17770
tile-983,wire_length_um,171343
