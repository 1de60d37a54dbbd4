name,figure,value
attn_tile,bench_cycles,7620
attn_tile,bench_lanes,16
attn_tile,bench_rotation_cycles,763
attn_tile,bench_step_overhead_cycles,151
attn_tile,bench_token_cycles,8
attn_tile,cell_area_um2,6398.84
attn_tile,core_area_um2,8689.33
attn_tile,die_area_um2,9098.27
attn_tile,excepted_endpoints,0
attn_tile,exceptions,4
attn_tile,hold_slack_ns,0.007954
attn_tile,period_ns,0.7407
attn_tile,power_mw,27.753
attn_tile,setup_slack_ns,0.05332
attn_tile,synth_cells,35290
attn_tile,timed_endpoints,37124
attn_tile,wire_length_um,161148
attn_tile_l32,bench_cycles,4563
attn_tile_l32,bench_lanes,32
attn_tile_l32,bench_rotation_cycles,763
attn_tile_l32,bench_step_overhead_cycles,151
attn_tile_l32,bench_token_cycles,4
attn_tile_l32,cell_area_um2,8211.49
attn_tile_l32,core_area_um2,11183
attn_tile_l32,die_area_um2,11645.3
attn_tile_l32,excepted_endpoints,0
attn_tile_l32,exceptions,4
attn_tile_l32,hold_slack_ns,0.007527
attn_tile_l32,period_ns,0.7407
attn_tile_l32,power_mw,27.0378
attn_tile_l32,setup_slack_ns,0.053566
attn_tile_l32,synth_cells,48392
attn_tile_l32,timed_endpoints,39100
attn_tile_l32,wire_length_um,252331
colmar_attn,bench_cycles,7620
colmar_attn,bench_lanes,16
colmar_attn,bench_rotation_cycles,763
colmar_attn,bench_step_overhead_cycles,151
colmar_attn,bench_token_cycles,8
colmar_attn,bench_unstalled_step_overhead_cycles,151
colmar_attn,bench_unstalled_token_cycles,8
colmar_attn,cell_area_um2,11440.2
colmar_attn,core_area_um2,147376
colmar_attn,die_area_um2,149086
colmar_attn,excepted_endpoints,1954
colmar_attn,exceptions,17
colmar_attn,hold_slack_ns,0.009936
colmar_attn,max_delays_ns,4.7407
colmar_attn,period_ns,0.7407
colmar_attn,power_mw,298.251
colmar_attn,setup_slack_ns,0.018021
colmar_attn,synth_cells,53454
colmar_attn,timed_endpoints,66793
colmar_attn,token_lane_cycles,128
colmar_attn,wire_length_um,1.20547e+06
colmar_attn_l32,bench_cycles,4563
colmar_attn_l32,bench_lanes,32
colmar_attn_l32,bench_rotation_cycles,763
colmar_attn_l32,bench_step_overhead_cycles,151
colmar_attn_l32,bench_token_cycles,4
colmar_attn_l32,bench_unstalled_step_overhead_cycles,151
colmar_attn_l32,bench_unstalled_token_cycles,4
colmar_attn_l32,cell_area_um2,12760.2
colmar_attn_l32,core_area_um2,172843
colmar_attn_l32,die_area_um2,174694
colmar_attn_l32,excepted_endpoints,1946
colmar_attn_l32,exceptions,17
colmar_attn_l32,hold_slack_ns,0.009527
colmar_attn_l32,max_delays_ns,4.7407
colmar_attn_l32,period_ns,0.7407
colmar_attn_l32,power_mw,304.201
colmar_attn_l32,setup_slack_ns,0.002748
colmar_attn_l32,synth_cells,55473
colmar_attn_l32,timed_endpoints,71873
colmar_attn_l32,wire_length_um,1.38884e+06
