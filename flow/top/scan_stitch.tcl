source [file join [file dirname [info script]] common.tcl]

read_stage
set_dont_use $env(FLOW_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# an output net, made if the pin drives nothing yet
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# the nets that the chains take pins or ports from, whose drivers may be left without loads
set released {}
proc connect_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::released [$old getName]
    }
    $iterm connect $net
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk}} { error "[$inst getName] is clocked from '$port', not from clk or ring_clk" }
    dict lappend domains $port [list $inst {*}[center $inst]]
}
foreach port {clk ring_clk} { puts "$port: [llength [dict get $domains $port]] scan flops" }

# tiles by grid position
set tiles {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> r c]} { dict set tiles $r,$c $inst }
}
if {[dict size $tiles] != 16} { error "found [dict size $tiles] tiles" }
set tile_clock [[[dict get $tiles 0,0] findITerm clk] getNet]

# A path of top flops in columns from east to west, snaking up and down, so that it ends by the
# scan outputs on the west edge. It must not end on the first stage of a synchronizer.
proc westward_path {flops} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / (10 * $::dbu)}] $flop
    }
    set path {}
    set upward 1
    foreach column [lsort -integer -decreasing [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        foreach flop $sorted { lappend path [lindex $flop 0] }
        set upward [expr {!$upward}]
    }
    for {set i [expr {[llength $path] - 1}]} {$i > 0} {incr i -1} {
        if {![string match $::sync_first_stage [[lindex $path $i] getName]]} break
    }
    if {$i < [llength $path] - 1} {
        set path [concat [lrange $path 0 $i-1] [lrange $path $i+1 end] [list [lindex $path $i]]]
    }
    return $path
}

# a lock-up latch behind a tile's scan output, so that the next element captures half a cycle later
set lockups 0
proc lockup {net chain near} {
    set master [$::db findMaster $::lockup_cell]
    set name scan_lockup_${chain}_$::lockups
    incr ::lockups
    set latch [odb::dbInst_create $::block $master $name]
    lassign $near x y
    $latch setLocation [expr {$x + $::dbu}] $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $::tile_clock
    return [output_net [$latch findITerm Q] ${name}_q]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Compute chains: chain k runs through chain (k mod 2) of the four tiles of grid row k / 2 from
# west to east, then back west through an eighth of the top flops, taken by height.
set compute [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $compute]
set report [open [report_file scan_chains.txt] w]
set chain_ends {}
set start 0
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set length [expr {($count - $start) / ($compute_chains - $chain)}]
    set members [lrange $compute $start [expr {$start + $length - 1}]]
    incr start $length
    set c [expr {$chain / 2}]
    set j [expr {$chain % 2}]

    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    if {$net eq "NULL"} { error "$scan_in_port\[$chain\] is on no net" }
    for {set r 0} {$r < 4} {incr r} {
        set tile [dict get $tiles $r,$c]
        connect_input [$tile findITerm $scan_in_port\[$j\]] $net
        set out [$tile findITerm $scan_out_port\[$j\]]
        set net [output_net $out "scan_chain${chain}_tile_r${r}"]
        set net [lockup $net $chain [pin_center $out]]
    }
    set path [westward_path $members]
    foreach flop $path {
        connect_input [$flop findITerm SI] $net
        set net [output_net [$flop findITerm QN] "scan_chain${chain}_[$flop getName]"]
    }
    dict set chain_ends $chain $net
    puts $report "chain $chain (clk): $scan_in_port\[$chain\], chain $j of the four tiles of grid row $c with a lock-up latch behind each, [llength $path] top flops, $scan_out_port\[$chain\]; ends on [[lindex $path end] getName]"
}

# ring chain: the ring node's flops, ending by the west edge as well
set path [westward_path [dict get $domains ring_clk]]
set net [[$block findBTerm $scan_in_port\[$ring_chain\]] getNet]
foreach flop $path {
    connect_input [$flop findITerm SI] $net
    set net [output_net [$flop findITerm QN] "scan_chain${ring_chain}_[$flop getName]"]
}
dict set chain_ends $ring_chain $net
puts $report "chain $ring_chain (ring_clk): [llength $path] top flops; ends on [[lindex $path end] getName]"

# each scan output leaves its tie cell for the end of its chain
dict for {chain net} $chain_ends {
    set port [$block findBTerm $scan_out_port\[$chain\]]
    if {[$port getNet] ne "NULL"} { lappend released [[$port getNet] getName] }
    $port disconnect
    $port connect $net
}

# The tie cells and the buffers behind them that held the scan outputs and the tiles' scan inputs
# low now drive nothing. They go, with their nets, so that no net named after a scan output keeps
# a driver of its own.
proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}
set removed 0
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts $report "$removed tie cells and buffers removed from the scan outputs and the tiles' scan inputs"
puts $report "$lockups lock-up latches ($lockup_cell)"
close $report
puts "stitched [expr {$compute_chains + 1}] chains with $lockups lock-up latches"

global_connect
check_supplies
check_constrained

estimate_parasitics -placement
repair_design
report_stage_timing 5_scan_stitch

write_stage
