source [file join [file dirname [info script]] settings.tcl]

# the slow corner alone, or slow and fast where the stage repairs hold at both
proc read_libraries {} {
    if {![info exists ::env(FLOW_LIBERTY_FAST)] || $::env(FLOW_LIBERTY_FAST) eq ""} {
        foreach lib $::env(FLOW_LIBERTY) { read_liberty $lib }
        return
    }
    define_corners slow fast
    foreach lib $::env(FLOW_LIBERTY) { read_liberty -corner slow $lib }
    foreach lib $::env(FLOW_LIBERTY_FAST) { read_liberty -corner fast $lib }
}

# constraints, where a query that matches nothing is an error
proc read_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query args [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "$path: $message" }
}

proc read_stage {} {
    read_libraries
    read_db $::env(FLOW_IN)
    read_constraints $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_min_routing_layer-$::max_routing_layer
}

proc write_stage {} {
    write_db $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
}

proc run_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} { source $hook }
}

proc report_file {name} {
    file mkdir $::env(FLOW_REPORTS)
    return [file join $::env(FLOW_REPORTS) $name]
}

# instances whose supply pins are on no net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "$open supply pins are on no net" }
}

# timing at the stage's parasitics
proc report_stage_timing {stage} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $stage $wns $tns $hold]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > [report_file $stage.setup.rpt]
    report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file $stage.hold.rpt]
    report_checks -path_delay max -to [get_pins -hierarchical $::loop_pins] -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > [report_file $stage.loop.rpt]
    set loop 1e30
    foreach pin [get_pins -hierarchical $::loop_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $loop} { set loop $slack }
    }
    report_design_area
    set figures [open [report_file $stage.figures] w]
    puts $figures [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\nloop_slack_ps %.1f" $wns $tns $hold $loop]
    close $figures
    puts [format "%s: worst accumulator-loop slack %.1f ps" $stage $loop]
}

# endpoints without a constraint; scan inputs are left out until the chains are stitched
proc check_constrained {{skip_scan_inputs 0}} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set open {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![regexp {^\S+/\S+$} $line]} continue
        if {$skip_scan_inputs && [string match */SI $line]} continue
        lappend open $line
    }
    if {[llength $open]} {
        puts [join $open \n]
        error "[llength $open] unconstrained endpoints"
    }
}

# timing of each corner once the tree is built, and the clock tree's insertion delay and skew
proc report_corner_timing {stage} {
    set figures [open [report_file $stage.figures] w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set loop_paths [find_timing_paths -to [get_pins -hierarchical $::loop_pins] -scenes $corner -path_delay max]
        set loop [get_property [lindex $loop_paths 0] slack]
        set sinks [dict get [::clock_arrival::sinks clk] $corner]
        set latencies [dict values $sinks]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set latest [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps, accumulator loop %.1f ps" \
            $stage $corner $wns $tns $hold $loop]
        puts [format "%s %s: clock insertion %.1f ps mean, %.1f to %.1f ps over %d registers" \
            $stage $corner $mean $earliest $latest [llength $latencies]]
        puts $figures [format "%s_wns_ps %.1f\n%s_tns_ps %.1f\n%s_hold_ps %.1f\n%s_loop_slack_ps %.1f" \
            $corner $wns $corner $tns $corner $hold $corner $loop]
        puts $figures [format "%s_insertion_ps %.1f\n%s_arrival_spread_ps %.1f" $corner $mean $corner [expr {$latest - $earliest}]]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
            > [report_file $stage.$corner.setup.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > [report_file $stage.$corner.hold.rpt]
        report_checks -path_delay max -scenes $corner -to [get_pins -hierarchical $::loop_pins] -group_path_count 5 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file $stage.$corner.loop.rpt]
        with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
        with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
        set report [open [report_file $stage.$corner.clock.rpt] w]
        puts $report $skew
        puts $report $latency
        close $report
        # The setup skew of the timer counts the clock gates, whose clock pins lie near the root, so the skew
        # between registers is taken from the latencies, derates included.
        if {[regexp {(-?[0-9.]+) setup skew} $skew -> gated]} {
            puts $figures [format "%s_skew_with_gates_ps %.1f" $corner $gated]
        }
        if {[regexp {rise -> rise.*?(-?[0-9.]+) skew} $latency -> value]} {
            puts $figures [format "%s_skew_ps %.1f" $corner $value]
            puts [format "%s %s: clock skew %.1f ps between registers, %s ps with the clock gates" $stage $corner $value $gated]
        }
    }
    report_design_area
    close $figures
}
