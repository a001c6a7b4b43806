source [file join [file dirname [info script]] common.tcl]

read_stage
check_constrained
puts "constraints read, every endpoint constrained"
