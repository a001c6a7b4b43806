# units: ps and fF, from the slow corner's Liberty

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan enable is held high so that the chains from scan_in through every flop to scan_out are timed; the capture paths are timed in func.sdc.
set_case_analysis 1 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# score, flag and value inputs, reset and scan inputs, all registered at the west pins
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# results, registered at the east pins
# The budgets are those of the func mode, so that the shift clock leaves every port path the same room.
set_output_delay {*}$outside -max 700 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# scan outputs, driven by the last flop of each chain
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
