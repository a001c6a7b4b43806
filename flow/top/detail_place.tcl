source [file join [file dirname [info script]] common.tcl]

read_stage
set_dont_use $env(FLOW_DONT_USE)

# The SRAM channel's density cap serves global placement. The legalizer counts the taps and
# endcaps in the channel as fixed cells under a blockage, so the cap is lifted here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_detail_place.limits.rpt]

write_stage
write_verilog $env(FLOW_OUT).v
