source [file join [file dirname [info script]] .. top routed.tcl]

set ::clock_tree_built 1
read_routed_stage
set_dont_use $env(FLOW_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# master and place of every cell at the stage's start, for the locks and the change report
proc start_state {} {
    set ::start_master {}
    set ::start_place {}
    foreach inst [$::block getInsts] {
        dict set ::start_master [$inst getName] [[$inst getMaster] getName]
        dict set ::start_place [$inst getName] [$inst getLocation]
    }
    set ::touched_nets {}
}

# legalization that moves only new and resized cells
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# hold of the given register inputs, padded with buffers to the ECO's margin at both corners
# The repair's own hold pass also pads every end that meets hold narrowly, hundreds of them across the
# frozen layout, so the ECO pads only the ends that it names.
set hold_cell BUFx2_ASAP7_75t_R
proc pad_hold {pins} {
    set inserted 0
    for {set round 0} {$round < 8} {incr round} {
        set short {}
        foreach pin $pins {
            set slack [get_property [get_pins $pin] slack_min]
            if {$slack ne "" && $slack < $::eco_hold_margin} { lappend short $pin }
        }
        if {![llength $short]} break
        foreach pin $short {
            insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
            incr inserted
        }
    }
    set worst ""
    set unknown 0
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack eq ""} { incr unknown; continue }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < $::eco_hold_margin} { puts [format "hold short at %s: %.1f ps" $pin $slack] }
    }
    if {$unknown} { error "$unknown of the named register inputs have no hold slack" }
    puts "hold buffers inserted: $inserted, worst hold of the named inputs [format %.1f $worst] ps"
}

# every net whose pins changed, and every net of a new, resized or moved cell, loses its wires and is
# routed again
proc reroute {stage} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set new [expr {![dict exists $::start_master $name]}]
        set resized [expr {!$new && [dict get $::start_master $name] ne [[$inst getMaster] getName]}]
        set moved [expr {!$new && [dict get $::start_place $name] ne [$inst getLocation]}]
        if {!($new || $resized || $moved)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched_nets [$net getName] 1 }
        }
    }
    set rerouted 0
    foreach name [dict keys $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
        -droute_end_iter $::route_iterations -output_drc [report_file $stage.drc.rpt] -verbose 1
    check_wiring

    set ::rerouted $rerouted
}

# cells added, removed, resized and moved since the stage's start, fillers aside, and the nets rerouted
proc report_changes {stage} {
    set report [open [report_file $stage.changes] w]
    set counts {added 0 removed 0 resized 0 moved 0}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        if {![dict exists $::start_master $name]} {
            puts $report "added $name $master"
            dict incr counts added
        } elseif {[dict get $::start_master $name] ne $master} {
            puts $report "resized $name [dict get $::start_master $name] $master"
            dict incr counts resized
        } elseif {[dict get $::start_place $name] ne [$inst getLocation]} {
            puts $report "moved $name"
            dict incr counts moved
        }
    }
    dict for {name master} $::start_master {
        if {[string match FILLER* $master]} continue
        if {[$::block findInst $name] eq "NULL"} {
            puts $report "removed $name $master"
            dict incr counts removed
        }
    }
    dict set counts rerouted $::rerouted
    dict for {key value} $counts { puts $report "count $key $value" }
    close $report
    puts "changes: $counts"
}
