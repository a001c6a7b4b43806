source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
read_routed_stage
set_dont_use $env(FLOW_DONT_USE)

# ends that miss setup, or hold with the ECO's margin, at either corner, and broken limits
proc misses {} {
    set found 0
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] < 0} { incr found }
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::eco_hold_margin} { incr found }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string trim $limits] ne ""} { incr found }
    # the scan-enable tree, which the timer sees only with the port free
    unset_case_analysis [get_ports $::scan_enable]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    if {[string trim $limits] ne ""} {
        puts "scan-enable tree breaks a limit:\n$limits"
        incr found
    }
    return $found
}

# The stage runs twice: with the tree's rounds on the routed top, and after the trim of its late
# branches without them (FLOW_ECO_TREE=0), where only the misses are repaired.
set stage [file tail $env(FLOW_OUT)]
set eco_tree [expr {![info exists env(FLOW_ECO_TREE)] || $env(FLOW_ECO_TREE)}]

extract
report_corner_timing $stage.before

# tree evened out on the routed wires
# The builder keeps most of its skew limit back for legalization and routing, and builds the same tree at
# 50 ps as at 70 ps. The router's own repair, in the stage's hook, works on the extracted tree, keeps a
# round only where the skew falls and every met check stays met, and reroutes only what it changes. Up to
# eight rounds aimed at 30 ps took the skew across the hierarchy from 63.9 to 51.4 ps, where two rounds
# aimed at 40 ps gained 2 ps.
set eco_clock_max_skew 30
remove_fillers
if {$eco_tree} {
    run_hook eco
    report_corner_timing $stage.tree
}

if {![misses]} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_stage
    extract
    report_corner_timing $stage
} else {
    # Cells that stand are locked, so that only new and resized cells move in legalization.
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    repair_design
    repair_scan_enable
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin [expr {$eco_hold_margin + 5}]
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
        -droute_end_iter $route_iterations -output_drc [report_file $stage.drc.rpt] -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_stage
    extract
    report_corner_timing $stage
}
