source [file join [file dirname [info script]] common.tcl]

read_stage
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance, which stops the analysis: the extraction rules' values
# stand in
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tiles draw what the tile's own estimate gives, and each SRAM the 5 mW of the limits; the
# top's cells take their Liberty power with inputs toggling 0.2 times a clock.
set_power_activity -input -activity 0.2
set tile_power [exec awk {/^Total/ {print $5}} $env(FLOW_TILE_POWER)]
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        attn_tile { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power }
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power $sram_power }
    }
}
report_power > [report_file 6_detail_place.power.rpt]
puts "tile [format %.1f [expr {$tile_power * 1e3}]] mW, SRAM [format %.1f [expr {$sram_power * 1e3}]] mW"

# fed at the bump pads
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $env(FLOW_VSRC)/$net.vsrc -voltage_file [report_file 6_detail_place.ir_$net.csv]
}
