# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is high throughout shift, so every scan flop takes its SI pin and every clock gate
# is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# score stream
set score_in [get_ports {score_valid score_data[*] score_row_end}]
set_input_delay {*}$compute -max 350 $score_in
set_input_delay {*}$compute -min 0 $score_in
set_output_delay {*}$compute -max 350 [get_ports score_ready]
set_output_delay {*}$compute -min 0 [get_ports score_ready]

# fill link
set fill_in [get_ports {fill_valid fill_data[*] fill_last}]
set_input_delay {*}$compute -max 500 $fill_in
set_input_delay {*}$compute -min 0 $fill_in
set_output_delay {*}$compute -max 500 [get_ports fill_credit]
set_output_delay {*}$compute -min 0 [get_ports fill_credit]

# results
set res_out [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$compute -max 450 [get_ports res_ready]
set_input_delay {*}$compute -min 0 [get_ports res_ready]
set_output_delay {*}$compute -max 450 $res_out
set_output_delay {*}$compute -min 0 $res_out

# activation bus
set act_in [get_ports {act_in_valid act_in_data[*]}]
set act_out [get_ports {act_out_valid act_out_data[*]}]
set_input_delay {*}$compute -max 400 $act_in
set_input_delay {*}$compute -min 0 $act_in
set_output_delay {*}$compute -max 400 $act_out
set_output_delay {*}$compute -min 0 $act_out

# ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports
set scan_compute_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_compute_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max 4000 $scan_compute_in
set_input_delay {*}$compute -min 0 $scan_compute_in
set_output_delay {*}$compute -max 4000 $scan_compute_out
set_output_delay {*}$compute -min 0 $scan_compute_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously at the port and reach only the first stage
# of their synchronizer, so each path is bounded rather than timed to a clock edge; one compute
# period (952 ps, the functional one) keeps the release within the synchronizer's two-cycle latency
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.meta*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_sync.meta*/D]
set_max_delay 952 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_rst_sync.meta*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_rst_sync.meta*/D]

# compute to ring crossings
# the five status levels and the three clear acknowledges each enter a two-flop synchronizer on
# ring_clk; the functional bound of 952 ps keeps a read 2 to 3 ring cycles behind the source
set ring_sync [get_pins u_ring_node.*sync.meta*/D]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# ring to compute crossings
# the three clear requests enter two-flop synchronizers on clk; the four-phase handshake holds
# each request until its acknowledge returns, so 952 ps of skew is harmless
set compute_sync [get_pins u_sram_seq.g_clear*.u_clear_sync.meta*/D]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to $compute_sync
set_false_path -hold -from [get_clocks ring_clk] -to $compute_sync
