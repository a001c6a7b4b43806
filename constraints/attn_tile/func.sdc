# units: ps and fF, from the slow corner's Liberty

# clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan enable is held low so that only the functional capture paths are timed; the shift paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# boundary electrical
# The hand-off timing views are written with tile_timing_view set (view.sdc), and so without a driving cell,
# whose delay the model would otherwise count into every arc.
if {![info exists ::tile_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
# The top takes 700 ps for the result wire to the collector, about 290 um from grid column 0, and the
# collector register's setup, which leaves the tile 252 ps for its register's clock-to-output and pin buffer.
set_output_delay {*}$outside -max 700 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# scan outputs, driven by the last flop of each chain
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
