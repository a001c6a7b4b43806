source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage
set_dont_use $env(FLOW_DONT_USE)

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}

# ends that miss setup or hold at either corner, and broken limits
proc misses {} {
    set found 0
    foreach scene [sta::scenes] {
        foreach side {max min} {
            if {[sta::worst_slack_scene $scene $side] < 0} { incr found }
        }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string trim $limits] ne ""} { incr found }
    return $found
}

extract
report_corner_timing 11_eco.before
if {![misses]} {
    puts "no miss on the extracted layout, so the routed database stands as it is"
    write_stage
} else {
    # Cells that stand are locked, so that only new and resized cells move in legalization.
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $route_iterations -output_drc [report_file 11_eco.drc.rpt] -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_stage
    extract
    report_corner_timing 11_eco
}
