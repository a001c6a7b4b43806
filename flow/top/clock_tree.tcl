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
# The builder would put the SRAMs and tiles on one macro tree of its own. Both are hung on placed
# buffers below the trunk instead.
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins $iterm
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

# delay stages at the register tree's root
# The trunk offers the feed in steps of about 35 ps, and what the step left put the top's registers 13 ps
# ahead of the tiles' at SS and 20 ps at FF on the routed top, which cost the result outputs their hold
# across the hierarchy. SLVT delay stages between the feed and the root take up the rest; each stage is
# kept only if it brings the registers' median nearer the tiles'.
set register_delay_buffer BUFx4f_ASAP7_75t_SL
lassign [[$register_root getInst] getLocation] root_x root_y
set root_input $register_root
set register_stages 0
estimate_parasitics -placement
set error [expr {$tile_register_arrival - [median [late_arrivals [register_clock_pins [get_clocks clk]]]]}]
while {$error > 0} {
    set net [clock_net htree_register_delay_[expr {$register_stages + 1}]]
    set stage [clock_buffer htree_register_delay_buffer_[expr {$register_stages + 1}] $register_delay_buffer \
        [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $best_feed $net]
    $root_input connect $net
    estimate_parasitics -placement
    set trial [expr {$tile_register_arrival - [median [late_arrivals [register_clock_pins [get_clocks clk]]]]}]
    if {abs($trial) >= abs($error)} {
        $root_input connect $best_feed
        set htree_cells [lsearch -all -inline -exact -not $htree_cells $stage]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        break
    }
    set root_input [$stage findITerm A]
    set error $trial
    incr register_stages
}
estimate_parasitics -placement
puts [format "register tree: %d delay stages at its root, top registers' median %.1f ps, %.1f ps from the tiles' registers" \
    $register_stages [median [late_arrivals [register_clock_pins [get_clocks clk]]]] $error]

# SRAM branch
# The SRAMs' clock pins face each other in pairs across the channel between the two stacks. The branch
# runs up that channel: a buffer at the middle height of the pins, one at the middle of each half, and one
# for each pair at the pins' height, its output halfway between the two pins. Every pin then sees the same
# three buffers and the same wire.
set sram_rows {}
foreach iterm $sram_pins {
    lassign [center_of [$iterm getBBox]] x y
    dict lappend sram_rows [format %.3f $y] $iterm
}
set pin_heights [lsort -real [dict keys $sram_rows]]
if {[llength $pin_heights] != 4} { error "SRAM clock pins are not in four rows" }
set middle_y [expr {([lindex $pin_heights 0] + [lindex $pin_heights 3]) / 2}]
set middle_net [clock_net htree_sram]
set middle_buffer [clock_buffer htree_sram_buffer $htree_buffer $sram_channel_x $middle_y $clock_net $middle_net]
foreach half {0 1} {
    set low [lindex $pin_heights [expr {2 * $half}]]
    set high [lindex $pin_heights [expr {2 * $half + 1}]]
    set half_net [clock_net htree_sram_half_$half]
    clock_buffer htree_sram_half_buffer_$half $htree_buffer $sram_channel_x [expr {($low + $high) / 2}] $middle_net $half_net
    foreach y [list $low $high] {
        set pins [dict get $sram_rows $y]
        if {[llength $pins] != 2} { error "expected two SRAM clock pins at $y um, found [llength $pins]" }
        set pair [lsearch $pin_heights $y]
        set pair_net [clock_net htree_sram_pair_$pair]
        set buffer [clock_buffer htree_sram_pair_buffer_$pair $htree_buffer $sram_channel_x $y $half_net $pair_net]
        lassign [center_of [[$buffer findITerm Y] getBBox]] output_x
        lassign [$buffer getLocation] x0 y0
        $buffer setLocation [expr {$x0 + round(($sram_channel_x - $output_x) * $dbu)}] $y0
        foreach iterm $pins { $iterm connect $pair_net }
    }
}

# tap and delay stages
# The branch has three buffers where the register tree has eight to ten levels, so delay stages stand
# ahead of it, below its middle buffer. Stages are added until the SRAMs come late enough from either tap,
# and the tap and count that bring their late arrival at SS nearest the aim are kept. The port net is no
# tap: its driver is the port's, and the branch's wire on it made every clock pin 30 ps later.
# The stages are SLVT because their delay then scales from SS to FF as the register tree's does; with LVT
# stages the SRAMs came 14 ps ahead of the registers at FF.
set sram_delay_buffer BUFx4f_ASAP7_75t_SL
# The branch is aimed 10 ps ahead of the registers' estimated median. The estimate prices the register
# tree's long nets above what extraction finds, so that after routing and the tree's repair its median came
# 13 to 28 ps earlier in four builds, and the branch, which is mostly cells, 10 to 13 ps earlier.
set sram_clock_lead 10
proc sram_arrival {} {
    set values [late_arrivals [get_pins u_sram_*.u_macro/$::sram_clock_pin]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set branch_input [$middle_buffer findITerm A]
set delay_stages {}
set best_error 1e30
while 1 {
    set earliest 1e30
    foreach tap [list [$block findNet htree_trunk_1] [$block findNet htree_trunk_2]] {
        $branch_input connect $tap
        estimate_parasitics -placement
        set aim [expr {[median [late_arrivals [register_clock_pins [get_clocks clk]]]] - $sram_clock_lead}]
        set arrival [sram_arrival]
        set earliest [expr {min($earliest, $arrival)}]
        if {abs($arrival - $aim) < $best_error} {
            set best_error [expr {abs($arrival - $aim)}]
            set best_tap $tap
            set best_count [llength $delay_stages]
        }
    }
    if {$earliest > $aim} break
    set index [expr {[llength $delay_stages] + 1}]
    set net [clock_net htree_sram_delay_$index]
    set stage [clock_buffer htree_sram_delay_buffer_$index $sram_delay_buffer $sram_channel_x \
        [expr {$middle_y - $index * $row_height}] $tap $net]
    $branch_input connect $net
    set branch_input [$stage findITerm A]
    lappend delay_stages $stage
}

# stages beyond the best count, from the tap end
while {[llength $delay_stages] > $best_count} {
    set stage [lindex $delay_stages end]
    set net [[$stage findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set branch_input $iterm }
    }
    set delay_stages [lrange $delay_stages 0 end-1]
    set htree_cells [lsearch -all -inline -exact -not $htree_cells $stage]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
}
$branch_input connect $best_tap
estimate_parasitics -placement
puts [format "SRAM branch: %d delay stages from %s, SRAMs at %.1f ps, top registers' median %.1f ps" \
    [llength $delay_stages] [$best_tap getName] [sram_arrival] [median [late_arrivals [register_clock_pins [get_clocks clk]]]]]

detailed_placement

# the H-tree stays as placed and routed
foreach inst $htree_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets htree_*]

# long clock nets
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
# The scan-enable repair also buffers the nets into and over the tiles against crosstalk, which slows
# them after setup repair, so setup is repaired again before hold.
repair_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 7_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_clock_tree.limits.rpt]

write_stage
write_verilog $env(FLOW_OUT).v
