source [file join [file dirname [info script]] common.tcl]

start_state
set ::rerouted 0

# ends that miss setup, or hold with the ECO's margin, at either corner, and broken limits
proc misses {} {
    set found 0
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] < 0} { incr found }
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::eco_hold_margin} { incr found }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string trim $limits] ne ""} { incr found }
    return $found
}

extract
report_corner_timing eco_repair.before

# repair on the routed wires, only where the patch left a miss
if {[misses]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    set short {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $eco_hold_margin} { lappend short [get_full_name $pin] }
    }
    pad_hold $short
    legalize
    global_connect
    reroute eco_repair
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies
}
report_changes eco_repair

write_stage
extract
report_corner_timing eco_repair
