source [file join [file dirname [info script]] common.tcl]

read_stage
set_dont_use $env(FLOW_DONT_USE)
check_supplies

check_constrained 1

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
report_stage_timing 4_global_place

write_stage
