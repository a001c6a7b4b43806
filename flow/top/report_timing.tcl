source [file join [file dirname [info script]] common.tcl]

read_stage
estimate_parasitics -placement
report_stage_timing $env(FLOW_REPORT_NAME)
