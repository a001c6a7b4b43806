source [file join [file dirname [info script]] common.tcl]

# A trial global route of the placed tile, to judge tracks and the timing that routed wires cost; the
# database is not written back.
read_stage
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_stage_timing $env(FLOW_REPORT_NAME)
