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

write_stage
write_verilog $env(FLOW_OUT).v

