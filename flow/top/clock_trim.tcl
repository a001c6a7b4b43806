source [file join [file dirname [info script]] routed.tcl]

# Trim of the top's late clock branches on the routed database
#
# The top's registers are clocked from a tree whose gated branches the builder balances only coarsely, and
# the tree's repair on the routed wires judges the skew that the top's own view gives. A few gated branches
# can then clock their registers well after the rest: in run 041 the front end's row-3 stage-2 registers
# came 38 ps after the top's median and the activation bus's group 3 up to 27 ps after, which took the
# skew across the hierarchy to 53.9 ps against the 50 ps of the specification's Top clock distribution.
#
# Each register's arrival is taken as the own clock check takes it: the middle of its early and late
# arrival at SS, derates included, in a session with the slow corner alone (with both loaded, the early
# arrival would be the fast corner's). Registers more than clock_trim_budget after the median are late.
# Cells on a late register's clock path, from the register back to the first cell that may not change,
# are offered one step up in drive or one step down in threshold voltage; the step that most lowers the
# late registers' summed excess is kept, while no register of the top comes earlier than the earliest
# did before. Steps are taken until no register is late or no step helps. The changed cells are then
# legalized with every other cell locked, and the nets that they touch are routed again.
#
# The median of the top's registers lies about 16 ps after the tiles' earliest registers (411.1 and 395.1
# ps in run 041, flat at SS), so a budget of 24 ps leaves the skew across the hierarchy near 40 ps.
set clock_trim_budget 24
set clock_trim_rounds 60
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

set ::clock_tree_built 1

# the slow corner alone, with the macros' slow views
read_libraries
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $env(FLOW_DONT_USE)
set block [ord::get_db_block]
extract

proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# The top's own registers: their clock pins, and their names for the odb side.
set register_pins [register_clock_pins [get_clocks clk]]
set arrivals {}
foreach pin $register_pins { lappend arrivals [arrival $pin] }
set floor [tcl::mathfunc::min {*}$arrivals]
set cap [expr {[median $arrivals] + $clock_trim_budget}]
puts [format "clock trim: %d registers, %.1f to %.1f ps, median %.1f ps; late after %.1f ps" \
    [llength $register_pins] $floor [tcl::mathfunc::max {*}$arrivals] [median $arrivals] $cap]

# the register pins by their database pins, for the walks down the tree
set register_of {}
foreach pin $register_pins { dict set register_of [sta::sta_to_db_pin $pin] $pin }

# register clock pins below a tree cell
proc downstream_pins {inst} {
    set pins {}
    set pending [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]
    while {[llength $pending]} {
        set output [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $::register_of $iterm]} {
                lappend pins [dict get $::register_of $iterm]
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [$load findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [$load findITerm GCLK]
            }
        }
    }
    return $pins
}

# summed excess over the cap, latest arrival and earliest arrival of the given pins
proc spread {pins} {
    set excess 0.0
    set latest -1e30
    set earliest 1e30
    foreach pin $pins {
        set value [arrival $pin]
        if {$value > $::cap} { set excess [expr {$excess + $value - $::cap}] }
        set latest [expr {max($latest, $value)}]
        set earliest [expr {min($earliest, $value)}]
    }
    list $excess $latest $earliest
}

# clock path of a register, from its clock pin back to the first cell that may not change
proc clock_path_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} break
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
        lappend cells $inst
    }
    return $cells
}

# steps offered to a cell: one size up, and one threshold voltage down
proc steps {master} {
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return {} }
    set ladder [expr {[string match ICG* $size] ? $::gate_sizes : $::buffer_sizes}]
    set offered {}
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
        lappend offered [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
    }
    set faster [dict get {R L L SL SL {}} $vt]
    if {$faster ne ""} { lappend offered ${size}_ASAP7_75t_$faster }
    set usable {}
    foreach name $offered {
        if {![llength [get_lib_cells -quiet */$name]]} continue
        set barred 0
        foreach pattern $::env(FLOW_DONT_USE) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend usable $name }
    }
    return $usable
}

proc late_pins {} {
    set late {}
    foreach pin $::register_pins {
        if {[arrival $pin] > $::cap} { lappend late $pin }
    }
    return $late
}

remove_fillers
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set changed {}
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    set late [late_pins]
    if {![llength $late]} break
    set candidates {}
    foreach pin $late {
        foreach inst [clock_path_cells $pin] { dict set candidates [$inst getName] $inst }
    }
    # The registers judged: the late and nearly late ones, and every one below a candidate; the rest
    # change only through the load on a shared cell, by far less.
    set judged {}
    foreach pin $register_pins {
        if {[arrival $pin] > $::cap - 10} { dict set judged $pin 1 }
    }
    dict for {name inst} $candidates {
        foreach pin [downstream_pins $inst] { dict set judged $pin 1 }
    }
    set judged [dict keys $judged]
    lassign [spread $judged] excess latest earliest
    set best {}
    set best_excess $excess
    dict for {name inst} $candidates {
        set before [[$inst getMaster] getName]
        foreach step [steps $before] {
            replace_cell $name $step
            lassign [spread $judged] trial_excess trial_latest trial_earliest
            replace_cell $name $before
            if {$trial_earliest < $::floor - 0.05} continue
            if {$trial_excess < $best_excess - 0.05} {
                set best [list $name $before $step]
                set best_excess $trial_excess
            }
        }
    }
    if {![llength $best]} break
    lassign $best name before step
    replace_cell $name $step
    dict set changed $name $step
    puts [format "clock trim round %d: %s %s -> %s, excess %.1f -> %.1f ps over %d late registers (%d judged, %d cells offered)" \
        $round $name $before $step $excess $best_excess [llength $late] [llength $judged] [dict size $candidates]]
}
lassign [spread $register_pins] excess latest earliest
puts [format "clock trim: %d cells changed, registers %.1f to %.1f ps, %d late, %.1f ps of excess (routed wires)" \
    [dict size $changed] $earliest $latest [llength [late_pins]] $excess]

# legalization of the changed cells, every other cell locked, and the touched nets routed again
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -output_drc [report_file 12_clock_trim.drc.rpt] -verbose 1
check_wiring
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_stage

extract
lassign [spread $register_pins] excess latest earliest
set arrivals {}
foreach pin $register_pins { lappend arrivals [arrival $pin] }
puts [format "clock trim: after routing, registers %.1f to %.1f ps, median %.1f ps, %d late" \
    $earliest $latest [median $arrivals] [llength [late_pins]]]
set figures [open [report_file 12_clock_trim.figures] w]
puts $figures [format "trimmed_cells %d\nregister_arrival_min_ps %.1f\nregister_arrival_max_ps %.1f\nregister_arrival_median_ps %.1f" \
    [dict size $changed] $earliest $latest [median $arrivals]]
close $figures
