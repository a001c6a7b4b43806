# accumulator loop registers and the timing exceptions that reach them

# The loops of the block, one line each with its name and its two patterns separated by tabs. The
# patterns are split on tabs and never read as Tcl lists, which would take their backslashes.
proc loop_list {text} {
    set loops {}
    foreach line [split $text \n] {
        if {$line ne ""} { lappend loops [split $line \t] }
    }
    return $loops
}

# Registers of one loop of a block instance, or of the block itself where the prefix is empty: the
# registers where the loop starts, and the D pins of those where it ends.
proc loop_registers {prefix from_pattern to_pattern} {
    set starts {}
    set ends {}
    foreach cell [get_cells -quiet ${prefix}*] {
        set local [string range [get_full_name $cell] [string length $prefix] end]
        if {![string match $from_pattern $local]} continue
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
        lappend starts $cell
        if {[string match $to_pattern $local]} {
            lappend ends [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    return [list $starts $ends]
}

proc object_name {object} {
    if {[sta::object_type $object] eq "Clock"} { return "clock [get_name $object]" }
    return [get_full_name $object]
}

# at most six names, then a count
proc name_list {objects} {
    set names {}
    foreach object [lrange $objects 0 5] { lappend names [object_name $object] }
    if {[llength $objects] > 6} { lappend names "and [expr {[llength $objects] - 6}] more" }
    if {![llength $names]} { return "-" }
    return [join $names ", "]
}

# One exception as the timer holds it: its command, options, value, and the objects of -from, each
# -through and -to.
proc capture_exception {command args} {
    set options {}
    set value {}
    set from {}
    set throughs {}
    set to {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from - -rise_from - -fall_from { set from [concat $from {*}[lindex $args [incr i]]] }
            -to - -rise_to - -fall_to { set to [concat $to {*}[lindex $args [incr i]]] }
            -through - -rise_through - -fall_through { lappend throughs [concat {*}[lindex $args [incr i]]] }
            default {
                if {[string match -* $word]} { lappend options $word } else { set value $word }
            }
        }
    }
    lappend ::captured_exceptions [list $command [join $options] $value $from $throughs $to]
}

# The exceptions are read back from the timer's own rendering of its constraints, so that each names the
# objects that it matched. Each is then traced by the timer from its start points through its through
# points to every loop register among its end points, constrained or not.
proc report_loop_exceptions {out label sdc_copy loop_ends} {
    write_sdc $sdc_copy
    set handle [open $sdc_copy]
    set text [read $handle]
    close $handle
    regsub -all {\\\n\s*} $text " " text
    set ::captured_exceptions {}
    foreach line [split $text \n] {
        if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line]} {
            eval "capture_exception $line"
        }
    }

    set loop_set [dict create]
    foreach pin $loop_ends { dict set loop_set [get_full_name $pin] $pin }
    set count 0
    foreach exception $::captured_exceptions {
        lassign $exception command options value from throughs to
        incr count

        # loop registers among the end points
        set candidates {}
        if {![llength $to]} {
            set candidates $loop_ends
        }
        foreach object $to {
            switch -- [sta::object_type $object] {
                Clock {
                    foreach pin [all_registers -clock $object -data_pins] {
                        if {[dict exists $loop_set [get_full_name $pin]]} { lappend candidates $pin }
                    }
                }
                Instance {
                    foreach pin [get_pins -quiet -of_objects $object -filter "lib_pin_name == D"] {
                        if {[dict exists $loop_set [get_full_name $pin]]} { lappend candidates $pin }
                    }
                }
                Pin {
                    if {[dict exists $loop_set [get_full_name $object]]} { lappend candidates $object }
                }
            }
        }

        set reached "-"
        if {[llength $candidates]} {
            set arguments [list -to $candidates -unconstrained -path_delay min_max -group_path_count 1]
            if {[llength $from]} { lappend arguments -from $from }
            foreach through $throughs { lappend arguments -through $through }
            set paths [find_timing_paths {*}$arguments]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                set reached "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }
        set through_names {}
        foreach through $throughs { lappend through_names [name_list $through] }
        puts $out [join [list EXCEPTION $label $command [string trim "$options $value"] [name_list $from] \
            [expr {[llength $through_names] ? [join $through_names "; "] : "-"}] [name_list $to] \
            [llength $candidates] $reached] \t]
    }
    puts $out "EXCEPTIONS $label $count"
}
