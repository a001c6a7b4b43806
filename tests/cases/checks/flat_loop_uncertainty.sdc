source constraints/attn_top/func.sdc

# a setup uncertainty of 300 ps takes more than the accumulator loop's slack
set_clock_uncertainty -setup 300 [get_clocks clk]
