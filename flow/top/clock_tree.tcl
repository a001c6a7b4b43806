source [file join [file dirname [info script]] routed.tcl]

read_routed_stage
set_dont_use $env(FLOW_DONT_USE)
set block [ord::get_db_block]

hold_port_buffers

# scan enable tree
# scan_en is held by case analysis in func, so the repair would leave its net unbuffered without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# SRAM and tile clock pins off the tree
# The builder would put the SRAMs and tiles on one macro tree of its own. The SRAMs are hung on the
# register tree once it stands, and the tiles on the H-tree below.
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    } elseif {$master eq $tile_master} {
        set iterm [$inst findITerm $tile_clock_pin]
        set clock_net [$iterm getNet]
        lappend tile_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $sram_pins] SRAM and [llength $tile_pins] tile clock pins taken off the tree"
if {[llength $tile_pins] != 16} { error "expected 16 tile clock pins, found [llength $tile_pins]" }

# register tree
# The skew limit counts the builder's reserve for legalization and routing (about 50 ps here), so 70 ps
# leaves it about 20 ps for the tree itself; at 25 ps the limit could not be met and the tree came out
# 10 ps later and wider.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# H-tree of the tile array
# The sixteen clock pins stand on the tiles' west edges in a regular grid. Each pair of pins in a grid
# column is driven from the vertical channel west of it at their midpoint, each column's two pair
# buffers from the column's midpoint, and the four columns along the middle horizontal channel, where
# the branch points between columns fall. Every pin then sees the same four buffers and the same wire.
set dbu [$block getDbUnitsPerMicron]
proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set pin_x {}
set pin_y {}
set tile_top {}
set tile_bottom {}
foreach iterm $tile_pins {
    lassign [center_of [$iterm getBBox]] x y
    lappend pin_x [format %.3f $x]
    lappend pin_y [format %.3f $y]
    set box [[$iterm getInst] getBBox]
    lappend tile_bottom [expr {[$box yMin] / double($dbu)}]
    lappend tile_top [expr {[$box yMax] / double($dbu)}]
}
set columns [lsort -real -unique $pin_x]
set rows [lsort -real -unique $pin_y]
if {[llength $columns] != 4 || [llength $rows] != 4} { error "tile clock pins are not on a 4 x 4 grid" }
set middle_channel [expr {([lindex [lsort -real -unique $tile_top] 1] + [lindex [lsort -real -unique $tile_bottom] 2]) / 2}]

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}
proc clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::htree_cells $inst
    return $inst
}
set htree_cells {}

# trunk from the clock port along the middle channel, with a buffer beside the port and one in the
# channel between the SRAM stacks
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [center_of $port_box] port_x port_y
set sram_east {}
set sram_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} { lappend sram_east [$box xMax] } else { lappend sram_west [$box xMin] }
}
set sram_channel_x [expr {([tcl::mathfunc::max {*}$sram_east] + [tcl::mathfunc::min {*}$sram_west]) / 2.0 / $dbu}]
set column_x [lmap x $columns {expr {$x - $htree_leaf_offset}}]
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set net $clock_net
set index 0
foreach x [list [expr {$port_x + $htree_port_offset}] $sram_channel_x] {
    set next [clock_net htree_trunk_[incr index]]
    clock_buffer htree_trunk_buffer_$index $htree_root_buffer $x $port_y $net $next
    set net $next
}
set root_net [clock_net htree_root]
clock_buffer htree_root_buffer $htree_root_buffer $root_x $middle_channel $net $root_net

# columns in pairs along the middle channel, then each column's midpoint
foreach half {0 1} {
    set left [lindex $column_x [expr {2 * $half}]]
    set right [lindex $column_x [expr {2 * $half + 1}]]
    set half_net [clock_net htree_half_$half]
    clock_buffer htree_half_buffer_$half $htree_buffer [expr {($left + $right) / 2}] $middle_channel $root_net $half_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set x [lindex $column_x $column]
        set column_net [clock_net htree_column_$column]
        clock_buffer htree_column_buffer_$column $htree_buffer $x [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}] $half_net $column_net
        foreach pair {0 1} {
            set low [lindex $rows [expr {2 * $pair}]]
            set high [lindex $rows [expr {2 * $pair + 1}]]
            set pair_net [clock_net htree_pair_${column}_$pair]
            clock_buffer htree_pair_buffer_${column}_$pair $htree_buffer $x [expr {($low + $high) / 2}] $column_net $pair_net
            foreach iterm $tile_pins {
                lassign [center_of [$iterm getBBox]] px py
                if {abs($px - [lindex $columns $column]) < 0.01 && (abs($py - $low) < 0.01 || abs($py - $high) < 0.01)} {
                    $iterm connect $pair_net
                }
            }
        }
    }
}
foreach iterm $tile_pins {
    if {[$iterm getNet] eq "NULL"} { error "[[$iterm getInst] getName] has no H-tree branch" }
}
puts [format "H-tree: %d buffers, root at %.2f %.2f, columns at %s, rows at %s" [llength $htree_cells] \
    $root_x $middle_channel $column_x $rows]

# register tree against the tiles' registers
# A tile's registers follow its clock pin by the clock tree path of its slow view. The register tree's
# root is fed from the point of the trunk (the port, or after its first or second buffer) that brings the
# registers' median arrival nearest to that.
proc tile_clock_tree_path {slew} {
    set path [lsearch -inline -glob $::env(FLOW_MACRO_LIBERTY) *$::tile_master*]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"}
    if {![regexp $pattern $text -> template values]} { error "$path has no max_clock_tree_path" }
    set pattern "lu_table_template.$template.\\s*.\[^\}\]*index_1..(\[^\"\]+)"
    if {![regexp $pattern $text -> index]} { error "$path has no template $template" }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
proc late_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    return $values
}
set register_root {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "htree_trunk_buffer_1"} { lappend register_root $iterm }
}
if {[llength $register_root] != 1} { error "expected one register tree root on [$clock_net getName], found [llength $register_root]" }
set register_root [lindex $register_root 0]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_pin_arrival [median [late_arrivals [tile_clock_pins]]]
set tile_pin_slew [get_property [lindex [tile_clock_pins] 0] slew_max_rise]
set tile_register_arrival [expr {$tile_pin_arrival + [tile_clock_tree_path $tile_pin_slew]}]
set register_arrival [median [late_arrivals [register_clock_pins [get_clocks clk]]]]
set port_arrival [lindex [late_arrivals [get_pins htree_trunk_buffer_1/A]] 0]
set best_feed $clock_net
set best_error [expr {abs($tile_register_arrival - $register_arrival)}]
foreach index {1 2} {
    set shift [expr {[lindex [late_arrivals [get_pins htree_trunk_buffer_$index/Y]] 0] - $port_arrival}]
    set error [expr {abs($tile_register_arrival - $register_arrival - $shift)}]
    if {$error < $best_error} {
        set best_feed [$block findNet htree_trunk_$index]
        set best_error $error
    }
}
puts [format "tiles' registers at %.1f ps (pins %.1f ps), top registers' median %.1f ps: register tree fed from %s" \
    $tile_register_arrival $tile_pin_arrival $register_arrival [$best_feed getName]]
$register_root connect $best_feed

# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own beside its pin, driven from the net that feeds the leaf of the
# register nearest to it, so that it is clocked with the registers of that leaf. The tree is walked down from the
# clock port through buffers and inverters alone, which keeps the SRAMs off gated branches. An SRAM pin
# (25 fF) put straight on a leaf net slowed that leaf's registers by up to 60 ps.
proc ungated_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp $::repeater_pattern [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && [$net getName] ne [$root getName]} { lappend leaves $net }
    }
    return $leaves
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_pins {
    lassign $entry iterm root_name
    set sram [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the leaf of the register nearest to the pin
    set best NULL
    set best_distance 1e30
    foreach net [ungated_leaf_nets [$block findNet $root_name]] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {![$sink isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
            lassign [[$sink getInst] getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "no leaf of the $root_name tree for [$sram getName]" }
    set feed [[$best findITerm A] getNet]
    $iterm connect $feed
    # the buffer stands in the channel beside the pin, which faces it
    set side [expr {[$sram getOrient] eq "MY" ? 1.5 : -1.5}]
    set location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [$sram getName]/$sram_clock_pin] \
        -location $location -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
    puts [format "%s/%s behind its own %s, fed by the net of %s, whose nearest register is %.1f um away" [$sram getName] $sram_clock_pin \
        [[$best getMaster] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr sram_index
}

# Each SRAM's buffer is fed from the level of the tree, up to four levels above its leaf, that brings its
# clock nearest the registers' median. The H-tree's nets are left alone.
estimate_parasitics -placement
set register_arrival [median [late_arrivals [register_clock_pins [get_clocks clk]]]]
foreach entry $sram_pins {
    set iterm [lindex $entry 0]
    set buffer [net_driver [$iterm getNet]]
    set input [$buffer findITerm A]
    set pin [get_pins [[$iterm getInst] getName]/$sram_clock_pin]
    set best_net [$input getNet]
    set best_error [expr {abs([lindex [late_arrivals $pin] 0] - $register_arrival)}]
    for {set level 0} {$level < $sram_feed_levels} {incr level} {
        set parent [net_driver [$input getNet]]
        if {$parent eq "NULL" || [$parent findITerm A] eq "NULL"} break
        set feed [[$parent findITerm A] getNet]
        if {[string match htree_* [$feed getName]]} break
        $input connect $feed
        estimate_parasitics -placement
        set error [expr {abs([lindex [late_arrivals $pin] 0] - $register_arrival)}]
        if {$error < $best_error} {
            set best_net $feed
            set best_error $error
        }
    }
    $input connect $best_net
    estimate_parasitics -placement
    puts [format "%s: fed from %s, %.1f ps from the registers' median" [$buffer getName] [$best_net getName] \
        [expr {[lindex [late_arrivals $pin] 0] - $register_arrival}]]
}
detailed_placement

# the H-tree stays as placed and routed
foreach inst $htree_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets htree_*]

# clock nets that the SRAM hookup made long get buffers of their own
estimate_parasitics -placement
repair_clock_nets

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corner_timing 7_clock_tree.built

# repair at both corners
# Hold into the SRAMs takes about 50 ps at every corner; the buffers go into the SRAM channel.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 7_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_clock_tree.limits.rpt]

write_stage
write_verilog $env(FLOW_OUT).v
