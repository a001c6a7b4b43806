# floorplan
set core_utilization 0.58
set core_margin 1.08
set row_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set input_edge left
set output_edge right
set pin_layer M4

# power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set supply_pin_layer M5

# routing
set min_routing_layer M2
set max_routing_layer M5

# placement
set place_density 0.70

# scan
set scan_chains 2
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# timing reports
set loop_pins {*u_lane.accumulator*/D *u_rowsum.row_sum*/D}
