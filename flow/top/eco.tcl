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

extract
report_corner_timing 11_eco.before

# tree evened out on the routed wires
# The builder keeps most of its skew limit back for legalization and routing, and builds the same tree at
# 50 ps as at 70 ps. The router's own repair, in the stage's hook, works on the extracted tree, keeps a
# round only where the skew falls and every met check stays met, and reroutes only what it changes. Up to
# eight rounds aimed at 30 ps took the skew across the hierarchy from 63.9 to 51.4 ps, where two rounds
# aimed at 40 ps gained 2 ps.
set eco_clock_max_skew 30
remove_fillers
run_hook eco
report_corner_timing 11_eco.tree

# SRAM clocks trimmed on the routed tree
# The SRAMs' clock buffers are fed by the tree level chosen at placement, and the repair of long clock
# nets may then buffer that feed; on the routed tree two SRAMs behind such a buffer came 30 ps after the
# top's registers and set the skew across the hierarchy. Each SRAM's buffer, and a buffer that feeds only
# SRAM buffers, take the clock buffer sizes that bring the SRAMs' late arrival at SS nearest the
# registers' median, judged on the extracted wires; the changes are applied in the router's edit session
# below.
proc sram_trim_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}
proc trim_sram_clocks {} {
    set registers [lsort -real [late_arrivals [register_clock_pins [get_clocks clk]]]]
    set target [lindex $registers [expr {[llength $registers] / 2}]]
    # SRAM pins grouped by the buffer that feeds their own buffers, where it feeds nothing else
    set groups {}
    foreach pin [get_pins u_sram_*.u_macro/$::sram_clock_pin] {
        set own [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set feed_net [get_nets -of_objects [get_pins -of_objects $own -filter "direction == input"]]
        set feeder [get_cells -quiet -of_objects [get_pins -of_objects $feed_net -filter "direction == output"]]
        set shared ""
        if {[llength $feeder] == 1 && [string match BUF* [get_property $feeder ref_name]]} {
            set only_srams 1
            foreach load [get_pins -of_objects $feed_net -filter "direction == input"] {
                if {![string match sram_clock_buffer_* [get_name [get_cells -of_objects $load]]]} { set only_srams 0 }
            }
            if {$only_srams} { set shared [get_full_name $feeder] }
        }
        dict lappend groups $shared [list [get_full_name $pin] [get_full_name $own]]
    }
    set changes {}
    dict for {shared members} $groups {
        set feeder_sizes [expr {$shared eq "" ? [list ""] : $::clock_buffers}]
        set best_score 1e30
        set best {}
        foreach feeder_size $feeder_sizes {
            if {$shared ne ""} { replace_cell [get_cells $shared] $feeder_size }
            set choice {}
            set score 0
            foreach member $members {
                lassign $member pin own
                set own_best ""
                set own_error 1e30
                foreach size $::clock_buffers {
                    replace_cell [get_cells $own] $size
                    set error [expr {abs([sram_trim_arrival [get_pins $pin]] - $target)}]
                    if {$error < $own_error} { set own_error $error; set own_best $size }
                }
                replace_cell [get_cells $own] $own_best
                dict set choice $own $own_best
            }
            foreach member $members {
                set score [expr {max($score, abs([sram_trim_arrival [get_pins [lindex $member 0]]] - $target))}]
            }
            if {$score < $best_score} {
                set best_score $score
                set best [list $feeder_size $choice]
            }
        }
        lassign $best feeder_size choice
        if {$shared ne ""} { dict set changes $shared $feeder_size }
        dict for {own size} $choice { dict set changes $own $size }
    }
    # the chosen sizes, each SRAM's error with them, and back to the standing sizes
    set trimmed {}
    dict for {name size} $changes { dict set trimmed $name [list [dict get $::sizes_before $name] $size] }
    foreach pin [get_pins u_sram_*.u_macro/$::sram_clock_pin] {
        puts [format "SRAM clock %s: %.1f ps from the registers' median after the trim" [get_full_name $pin] \
            [expr {[sram_trim_arrival $pin] - $target}]]
    }
    dict for {name sizes} $trimmed {
        if {[lindex $sizes 0] eq [lindex $sizes 1]} { dict unset trimmed $name; continue }
        puts "SRAM clock trim: $name [lindex $sizes 0] to [lindex $sizes 1]"
    }
    dict for {name sizes} $changes { replace_cell [get_cells $name] [dict get $::sizes_before $name] }
    return $trimmed
}
proc late_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    return $values
}
set block [ord::get_db_block]
set masters {}
set sizes_before {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
foreach cell [get_cells -quiet sram_clock_buffer_*] { dict set sizes_before [get_full_name $cell] [get_property $cell ref_name] }
foreach pin [get_pins u_sram_*.u_macro/$sram_clock_pin] {
    set own [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set feeder [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $own -filter "direction == input"]] -filter "direction == output"]]
    foreach cell [concat $own $feeder] { dict set sizes_before [get_full_name $cell] [get_property $cell ref_name] }
}
set trimmed [trim_sram_clocks]

if {![dict size $trimmed] && ![misses]} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_stage
    extract
    report_corner_timing 11_eco
} else {
    # Cells that stand are locked, so that only new and resized cells move in legalization.
    global_route -start_incremental
    dict for {name sizes} $trimmed { replace_cell [get_cells $name] [lindex $sizes 1] }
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
        -droute_end_iter $route_iterations -output_drc [report_file 11_eco.drc.rpt] -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_stage
    extract
    report_corner_timing 11_eco
}
