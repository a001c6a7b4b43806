name,figure,value
attn_tile,bench_cycles,15424
attn_tile,bench_keys_per_kcycle,992
attn_tile,bench_result_latency_cycles,38
attn_tile,cell_area_um2,2763.48
attn_tile,core_area_um2,4519.87
attn_tile,die_area_um2,4814.97
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.010588
attn_tile,period_ns,1
attn_tile,power_mw,8.29814
attn_tile,setup_slack_ns,0.043728
attn_tile,synth_cells,17241
attn_tile,timed_endpoints,11606
attn_tile,wire_length_um,65384.1
attn_top,bench_cycles,15424
attn_top,bench_keys_per_kcycle,992
attn_top,bench_result_latency_cycles,38
attn_top,cell_area_um2,5953.58
attn_top,core_area_um2,146857
attn_top,die_area_um2,148524
attn_top,excepted_endpoints,40
attn_top,exceptions,18
attn_top,hold_slack_ns,0.016627
attn_top,max_delays_ns,1
attn_top,period_ns,1
attn_top,power_mw,219.945
attn_top,setup_slack_ns,0.047363
attn_top,synth_cells,13080
attn_top,timed_endpoints,35970
attn_top,wire_length_um,724602
attn_top_eco,bench_cycles,15524
attn_top_eco,bench_keys_per_kcycle,992
attn_top_eco,bench_result_latency_cycles,38
attn_top_eco,cell_area_um2,5960.96
attn_top_eco,core_area_um2,146857
attn_top_eco,die_area_um2,148524
attn_top_eco,excepted_endpoints,52
attn_top_eco,exceptions,18
attn_top_eco,hold_slack_ns,0.016627
attn_top_eco,max_delays_ns,1
attn_top_eco,period_ns,1
attn_top_eco,power_mw,219.908
attn_top_eco,setup_slack_ns,0.049302
attn_top_eco,synth_cells,13094
attn_top_eco,timed_endpoints,36018
attn_top_eco,wire_length_um,725022
