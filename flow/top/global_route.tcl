source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
read_routed_stage
set_dont_use $env(FLOW_DONT_USE)

# global route
# Overflow stops the stage, so that no congested route reaches the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file [report_file 8_global_route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_timing 8_global_route.routed

# repair on the global routes
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
# The scan-enable repair also buffers the nets into and over the tiles against crosstalk, which slows
# them after setup repair, so setup is repaired again before hold.
repair_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
# The kit's technology LEF states no antenna rules, so the check finds nothing and no diode is placed.
check_antennas -report_file [report_file 8_global_route.antenna.rpt]

estimate_parasitics -global_routing
report_corner_timing 8_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_global_route.limits.rpt]

write_stage
