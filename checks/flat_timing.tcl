source [file join [file dirname [info script]] loop_exceptions.tcl]

foreach lib $env(FLAT_LIBERTY) { read_liberty $lib }
foreach netlist $env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $env(FLAT_TOP)

# After the tree the constraints take the port budgets from the propagated clock arrival.
set routed [expr {$env(FLAT_ROUTED) eq "1"}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $env(FLAT_SDC)
if {$routed} { set_propagated_clock [all_clocks] }

# parasitics of the top, then of every block instance from its own file
read_spef $env(FLAT_TOP_SPEF)
set blocks [lsort [get_cells $env(FLAT_BLOCKS)]]
foreach block $blocks {
    read_spef -path [get_full_name $block] $env(FLAT_BLOCK_SPEF)
}

set out [open $env(FLAT_OUT) w]
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "FIGURE flat_%s_%s_setup_wns_ps %.1f" $mode $corner $setup]
puts $out [format "FIGURE flat_%s_%s_setup_tns_ps %.1f" $mode $corner $tns]
puts $out [format "FIGURE flat_%s_%s_hold_wns_ps %.1f" $mode $corner $hold]
puts $out "FIGURE flat_${mode}_${corner}_blocks [llength $blocks]"
puts $out "FIGURE flat_${mode}_${corner}_cells [llength [get_cells -hierarchical *]]"

check_setup -verbose -unconstrained_endpoints > $env(FLAT_REPORTS).check_setup.rpt
# Endpoints that only a set_max_delay bounds (the reset synchronizers' first stages) count as constrained.
set unconstrained 0
set handle [open $env(FLAT_REPORTS).check_setup.rpt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin slack_max] eq "" || abs([get_property $pin slack_max]) > 1e20} {
        incr unconstrained
    }
}
close $handle
puts $out "FIGURE flat_${mode}_${corner}_unconstrained_endpoints $unconstrained"

# Drivers without parasitics are counted only where their net has a load: the tiles' unused adder
# outputs and tie cells have none, and the extraction writes no net for them.
report_parasitic_annotation -report_unannotated > $env(FLAT_REPORTS).annotation.rpt
set unannotated -1
set loaded 0
set handle [open $env(FLAT_REPORTS).annotation.rpt]
foreach line [split [read $handle] \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} { set unannotated $count }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "unannotated driver $name is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr loaded
        puts "unannotated driver with loads: $name"
    }
}
close $handle
puts $out "FIGURE flat_${mode}_${corner}_unannotated_drivers $unannotated"
if {$unannotated >= 0} { puts $out "FIGURE flat_${mode}_${corner}_unannotated_loaded_drivers $loaded" }

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $env(FLAT_REPORTS).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $env(FLAT_REPORTS).hold.rpt

# The accumulator loops of each block instance (the lanes' and the row sum's), each from its registers
# to the D pins of its accumulators. Their slack is taken in the loops' own mode; the exceptions of every
# mode are traced to their registers. A loop that is not found or not timed is reported, not skipped.
if {[info exists env(FLAT_LOOPS)]} {
    set slack [info exists env(FLAT_LOOP_SLACK)]
    if {$slack} { set loop_report [open $env(FLAT_REPORTS).loop.rpt w] }
    set loop_ends {}
    foreach block $blocks {
        set name [get_full_name $block]
        foreach loop [loop_list $env(FLAT_LOOPS)] {
            lassign $loop group from_pattern to_pattern
            lassign [loop_registers $name/ $from_pattern $to_pattern] from to
            if {![llength $from]} {
                puts $out "NOLOOP $name $group no registers match $from_pattern"
                continue
            }
            if {![llength $to]} {
                puts $out "NOLOOP $name $group no loop ends match $to_pattern"
                continue
            }
            set loop_ends [concat $loop_ends $to]
            if {!$slack} continue
            set late [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
            set early [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]
            if {![llength $late] || ![llength $early]} {
                puts $out "NOLOOP $name $group no timed path from its [llength $from] registers to its [llength $to] ends"
                continue
            }
            set ends {}
            foreach path [list [lindex $late 0] [lindex $early 0]] {
                lappend ends [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
            }
            set late_slack [get_property [lindex $late 0] slack]
            set early_slack [get_property [lindex $early 0] slack]
            puts $out [format "LOOP %s %s %d %d %.1f %.1f %s" $name $group [llength $from] [llength $to] $late_slack \
                $early_slack [join $ends]]
            puts $loop_report "$name $group: [llength $from] registers, [llength $to] ends, setup [format %.1f $late_slack] ps to\
                [get_full_name [get_property [lindex $late 0] endpoint]]"
        }
    }
    if {$slack} { close $loop_report }
    report_loop_exceptions $out "$env(FLAT_TOP) $mode" $env(FLAT_REPORTS).exceptions.sdc $loop_ends
}
close $out
