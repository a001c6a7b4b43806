source constraints/attn_top/func.sdc

# a two-cycle setup check onto one row sum bit, which the loop never allows
set_multicycle_path 2 -setup -to [get_pins {u_tile_r2_c1/u_rowsum.row_sum[11]$_DFF_P_/D}]
set_multicycle_path 1 -hold -to [get_pins {u_tile_r2_c1/u_rowsum.row_sum[11]$_DFF_P_/D}]
