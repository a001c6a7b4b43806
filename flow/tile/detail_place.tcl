source [file join [file dirname [info script]] common.tcl]

read_stage
set_dont_use $env(FLOW_DONT_USE)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_detail_place.limits.rpt]
run_hook detail_place

# static drop estimate, fed at the M5 strap pins, with inputs toggling 0.2 times a clock
set_power_activity -input -activity 0.2
report_power > [report_file 6_detail_place.power.rpt]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file [report_file 6_detail_place.ir_$net.csv]
}

write_stage
write_verilog $env(FLOW_OUT).v

