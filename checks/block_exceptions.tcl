source [file join [file dirname [info script]] loop_exceptions.tcl]

foreach lib $env(FLAT_LIBERTY) { read_liberty $lib }
read_verilog $env(BLOCK_NETLIST)
link_design $env(BLOCK_TOP)

# the block's own constraints, with the port budgets taken after the tree as in its flow
set ::clock_tree_built 1
read_sdc $env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(BLOCK_SPEF)

lassign [loop_registers "" $env(FLAT_LOOP_FROM) $env(FLAT_LOOP_TO)] from to
if {![llength $from] || ![llength $to]} { error "$env(BLOCK_TOP): no lane registers or accumulators found" }
set out [open $env(BLOCK_OUT) w]
puts $out "FIGURE block_$env(BLOCK_MODE)_loop_ends [llength $to]"
report_loop_exceptions $out "$env(BLOCK_TOP) $env(BLOCK_MODE)" $env(BLOCK_REPORTS).exceptions.sdc $to
close $out
