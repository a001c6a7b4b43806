source [file join [file dirname [info script]] common.tcl]

read_stage
set_dont_use $env(FLOW_DONT_USE)

# port buffers
# An input that meets logic, here the enable of the input registers' clock gate, gets a buffer of its own at the
# pin, because every switching port must have one; inputs into registers and buffers need none.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq $clock_port} continue
    set net [$port getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]] || (![$master isSequential] && ![regexp $repeater_pattern [$master getName]])} {
            incr logic
        }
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

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing 7_clock_tree.built

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 7_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_clock_tree.limits.rpt]

write_stage
write_verilog $env(FLOW_OUT).v
