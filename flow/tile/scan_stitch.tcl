source [file join [file dirname [info script]] common.tcl]

read_stage

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_y {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list $inst {*}[center $inst]] }
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops" }

# Chains share the flops by height, the lower chain taking the lower half, and each runs in columns from west to east
# so that it starts at its scan input on the west edge and ends at its scan output on the east edge.
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend order [list $chain [port_y $scan_in_port\[$chain\]]]
}
set order [lsort -real -index 1 $order]
set flops [lsort -integer -index 2 $flops]
set core [$block getCoreArea]
set column_width [expr {int(3.0 * [$block getDefUnits])}]
set chains {}
set start 0
set left $scan_chains
foreach entry $order {
    lassign $entry chain
    set length [expr {($count - $start) / $left}]
    incr left -1
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set columns {}
    foreach flop $members {
        dict lappend columns [expr {([lindex $flop 1] - [$core xMin]) / $column_width}] $flop
    }
    set path {}
    set upward [expr {[port_y $scan_in_port\[$chain\]] < [lindex [lindex $members end] 2]}]
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        foreach flop $sorted { lappend path [lindex $flop 0] }
        set upward [expr {!$upward}]
    }
    dict set chains $chain $path
}

# stitch
set report [open [report_file scan_chains.txt] w]
dict for {chain path} $chains {
    set previous [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    if {$previous eq "NULL"} { error "$scan_in_port\[$chain\] is on no net" }
    foreach flop $path {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $previous
        }
    }

    # the scan output leaves its tie cell for the chain's last flop
    # The last flop also drives its own logic, so the port gets a buffer of its own beside the pin, which
    # sign-off asks of every switching port.
    set port [$block findBTerm $scan_out_port\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    set pin_net [odb::dbNet_create $block ${scan_out_port}_${chain}_pin]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${scan_out_port}_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $pin_net
    $port connect $pin_net
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${scan_out_port}_buffer_$chain]
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts $report "chain $chain: [llength $path] flops, $scan_in_port\[$chain\] to $scan_out_port\[$chain\]"
    puts "chain $chain: [llength $path] flops"
}
close $report
global_connect

check_constrained
repair_design
report_stage_timing 5_scan_stitch

write_stage
