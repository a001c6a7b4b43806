source $env(CHECK_SETTINGS)

foreach lib $env(CHECK_LIBERTY) { read_liberty $lib }
read_db $env(CHECK_DB)
source $env(CHECK_PLATFORM_DIR)/setRC.tcl
set clock_low [expr {[info exists min_clock_layer] ? $min_clock_layer : $clock_min_routing_layer}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_low-$max_routing_layer

# wires estimated from the placement, for flat timing before the layout is extracted
estimate_parasitics -placement -spef_file $env(CHECK_SPEF)
puts "estimated parasitics of [llength [get_nets *]] nets written to $env(CHECK_SPEF)"
