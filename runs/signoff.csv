name,figure,value
attn_tile,bench_cycles,15524
attn_tile,bench_keys_per_kcycle,992
attn_tile,bench_result_latency_cycles,38
attn_tile,cell_area_um2,2763.48
attn_tile,core_area_um2,4519.87
attn_tile,die_area_um2,4814.97
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.010621
attn_tile,period_ns,1
attn_tile,power_mw,8.27979
attn_tile,setup_slack_ns,0.04183
attn_tile,synth_cells,17241
attn_tile,tile_power_mw,8.27979
attn_tile,timed_endpoints,11606
attn_tile,wire_length_um,65343.7
attn_top,bench_cycles,15524
attn_top,bench_keys_per_kcycle,992
attn_top,bench_result_latency_cycles,38
attn_top,cell_area_um2,4788.66
attn_top,core_area_um2,146857
attn_top,die_area_um2,148524
attn_top,excepted_endpoints,52
attn_top,exceptions,18
attn_top,hold_slack_ns,0.012857
attn_top,max_delays_ns,1
attn_top,period_ns,1
attn_top,power_mw,216.657
attn_top,setup_slack_ns,0.0355
attn_top,synth_cells,13094
attn_top,timed_endpoints,36018
attn_top,top_own_power_mw,21.3655
attn_top,wire_length_um,725351
