source [file join [file dirname [info script]] loop_exceptions.tcl]

foreach lib $env(FLAT_LIBERTY) { read_liberty $lib }
read_verilog $env(BLOCK_NETLIST)
link_design $env(BLOCK_TOP)

# the block's own constraints, with the port budgets taken after the tree as in its flow
set ::clock_tree_built 1
read_sdc $env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(BLOCK_SPEF)

set out [open $env(BLOCK_OUT) w]
set loop_ends {}
foreach loop [loop_list $env(FLAT_LOOPS)] {
    lassign $loop group from_pattern to_pattern
    lassign [loop_registers "" $from_pattern $to_pattern] from to
    if {![llength $from]} {
        puts $out "NOLOOP $env(BLOCK_TOP) $group no registers match $from_pattern"
        continue
    }
    if {![llength $to]} {
        puts $out "NOLOOP $env(BLOCK_TOP) $group no loop ends match $to_pattern"
        continue
    }
    puts $out "FIGURE block_$env(BLOCK_MODE)_${group}_loop_ends [llength $to]"
    set loop_ends [concat $loop_ends $to]
}
puts $out "FIGURE block_$env(BLOCK_MODE)_loop_ends [llength $loop_ends]"
report_loop_exceptions $out "$env(BLOCK_TOP) $env(BLOCK_MODE)" $env(BLOCK_REPORTS).exceptions.sdc $loop_ends
close $out
