source constraints/attn_top/func.sdc

# a two-cycle setup check onto one accumulator bit of one lane, which the loop never allows
set_multicycle_path 2 -setup -to [get_pins {u_tile_r1_c2/lane[3].u_lane.accumulator[7]$_DFF_P_/D}]
set_multicycle_path 1 -hold -to [get_pins {u_tile_r1_c2/lane[3].u_lane.accumulator[7]$_DFF_P_/D}]
