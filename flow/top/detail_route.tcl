source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
read_routed_stage

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -output_drc [report_file 9_detail_route.drc.rpt] -verbose 1
check_wiring

# The database is written before extraction, which drops the router's patches.
write_stage

extract
report_corner_timing 9_detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 9_detail_route.limits.rpt]
