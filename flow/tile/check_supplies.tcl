source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
check_supplies
puts "every supply pin on its net"
