source [file join [file dirname [info script]] common.tcl]

read_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh: M8 and M9 straps of each rail 12.5 um apart, so that every bump pad of 16 um (bumps 50 um
# apart for each rail) covers at least one strap of its own rail in each direction. M6 and M7 leave
# 86% of their tracks to the value distribution and the activation bus. M6, which feeds the tiles'
# M5 pins, has twice the straps of M7: at 10.8 um it took 1.7% of drop, at 5.4 um 0.9%. The M5
# straps stand 2.7 um apart, so that the repeaters in the 12 um channels between the tiles keep a
# few straps of each rail: at 5.4 um the channels' mouths took 1.9% on VSS.
set top_pitch [expr {$bump_pitch / 4}]
set top_width 1.6
set top_spacing [expr {$top_pitch / 2 - $top_width}]

# standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps meet the M6 straps that cross them
define_pdn_grid -name tile -macro -cells attn_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs: M5 straps over the M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies

write_stage
