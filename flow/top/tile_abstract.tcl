foreach lib $env(FLOW_LIBERTY) { read_liberty $lib }
read_db $env(FLOW_IN)

# a tile with its clock tree is timed with propagated clocks, and a routed one on extracted wires
set routed [expr {$env(ABSTRACT_ROUTED) eq "1"}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $env(FLOW_SDC)
source $env(FLOW_PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set name [$block getName]
write_timing_model $env(ABSTRACT_OUT)/${name}_$env(ABSTRACT_CORNER).lib

# the layout view once, with the slow corner; each layer in use is blocked over the whole tile, so
# that no strap or wire of the top runs over it below M6
if {$env(ABSTRACT_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_OUT)/$name.lef
}
