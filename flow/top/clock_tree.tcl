source [file join [file dirname [info script]] routed.tcl]

read_routed_stage
set_dont_use $env(FLOW_DONT_USE)
set block [ord::get_db_block]

# port buffers
# Every input that reaches anything but buffers gets a buffer of its own at the pin, because sign-off
# wants one at each switching port and counts a register as logic; the resets, which reach only their
# synchronizers' first flop, had none.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk ring_clk}} continue
    set net [$port getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp $repeater_pattern [$master getName]]} { incr logic }
    }
    if {!$logic} continue
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name ${name}_pin
    set_dont_touch [get_cells port_buffer_$name*]
    puts "buffer at input [$port getName]"
}

# scan enable tree
# scan_en is held by case analysis in func, so the repair would leave its net unbuffered without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# SRAM clock pins off the tree
# The builder would put the SRAMs on the tiles' macro tree, which is balanced to the tiles' own insertion
# delay and so clocks the SRAMs far ahead of the registers that feed them. They are hung on the register
# tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off the tree"

# clock tree
# The skew limit counts the builder's reserve for legalization and routing (about 50 ps here), so 70 ps
# leaves it about 20 ps for the tree itself; at 25 ps the limit could not be met and the tree came out
# 10 ps later and wider. The tiles' clock pins are sinks whose own insertion delay comes from their view, so the top's
# registers are balanced against the tiles' registers rather than against the tiles' pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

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
detailed_placement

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 7_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_clock_tree.limits.rpt]

write_stage
write_verilog $env(FLOW_OUT).v
