name,figure,value
attn_tile,bench_cycles,15424
attn_tile,bench_keys_per_kcycle,991
attn_tile,bench_result_latency_cycles,38
attn_tile,cell_area_um2,2768.19
attn_tile,core_area_um2,4519.87
attn_tile,die_area_um2,4814.97
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.00995
attn_tile,period_ns,0.952
attn_tile,power_mw,8.71334
attn_tile,setup_slack_ns,0.036527
attn_tile,synth_cells,17309
attn_tile,tile_power_mw,8.71334
attn_tile,timed_endpoints,11606
attn_tile,wire_length_um,66013.7
attn_top,bench_cycles,15424
attn_top,bench_keys_per_kcycle,991
attn_top,bench_result_latency_cycles,38
attn_top,cell_area_um2,6122.84
attn_top,core_area_um2,146857
attn_top,die_area_um2,148524
attn_top,excepted_endpoints,52
attn_top,exceptions,18
attn_top,hold_slack_ns,0.020097
attn_top,max_delays_ns,0.952
attn_top,period_ns,0.952
attn_top,power_mw,230.419
attn_top,setup_slack_ns,0.047614
attn_top,synth_cells,13106
attn_top,timed_endpoints,36018
attn_top,top_own_power_mw,27.1409
attn_top,wire_length_um,715322
