source [file join [file dirname [info script]] common.tcl]

read_stage

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer [lindex $rail_layers 0] -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer [lindex $rail_layers 1] -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] $strap_layer]
pdngen

check_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

write_stage
