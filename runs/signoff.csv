name,figure,value
attn_tile,bench_cycles,7620
attn_tile,bench_lanes,16
attn_tile,bench_rotation_cycles,763
attn_tile,bench_step_overhead_cycles,151
attn_tile,bench_token_cycles,8
attn_tile,cell_area_um2,6368.11
attn_tile,core_area_um2,8686.76
attn_tile,die_area_um2,9094.42
attn_tile,excepted_endpoints,0
attn_tile,exceptions,4
attn_tile,hold_slack_ns,0.008138
attn_tile,period_ns,0.7407
attn_tile,power_mw,27.5098
attn_tile,setup_slack_ns,0.015831
attn_tile,synth_cells,35290
attn_tile,timed_endpoints,37124
attn_tile,wire_length_um,162920
colmar_attn,bench_cycles,7620
colmar_attn,bench_lanes,16
colmar_attn,bench_rotation_cycles,763
colmar_attn,bench_step_overhead_cycles,151
colmar_attn,bench_token_cycles,8
colmar_attn,cell_area_um2,13780.1
colmar_attn,core_area_um2,145404
colmar_attn,die_area_um2,147091
colmar_attn,excepted_endpoints,2000
colmar_attn,exceptions,17
colmar_attn,hold_slack_ns,0.009937
colmar_attn,max_delays_ns,4.7407
colmar_attn,period_ns,0.7407
colmar_attn,power_mw,353.341
colmar_attn,setup_slack_ns,0.003328
colmar_attn,synth_cells,73540
colmar_attn,timed_endpoints,75355
colmar_attn,token_lane_cycles,128
colmar_attn,wire_length_um,1.24344e+06
