source constraints/attn_tile/func.sdc

# a constraint on a port that the tile lacks, which the flow must refuse
set_false_path -to [get_ports res_last]
