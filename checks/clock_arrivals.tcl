foreach lib $env(CLOCK_LIBERTY) { read_liberty $lib }
foreach netlist $env(CLOCK_NETLISTS) { read_verilog $netlist }
link_design $env(CLOCK_TOP)

set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(CLOCK_TOP_SPEF)
if {$env(CLOCK_BLOCKS) ne ""} {
    foreach block [get_cells $env(CLOCK_BLOCKS)] {
        read_spef -path [get_full_name $block] $env(CLOCK_BLOCK_SPEF)
    }
}

# early and late arrival of the active edge at every rising-edge register, derates included
set out [open $env(CLOCK_OUT) w]
puts $out "propagated 1"
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        puts $out [format "ARRIVAL %s %s %.2f %.2f" [get_name $clock] [get_full_name $pin] $early $late]
    }
}
close $out
