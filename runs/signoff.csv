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
