source [file join [file dirname [info script]] routed.tcl]

# netlist, constraints and parasitics of the final layout
# The kit has one set of extraction rules, so the parasitics of SS and FF are the same extraction,
# written once under each corner's name.
set out $env(VIEW_OUT)
set name $env(FLOW_TOP)
set ::clock_tree_built 1
read_routed_stage

write_verilog -remove_cells {FILLER* TAPCELL*} $out/$name.v
write_sdc $out/$name.sdc
extract
foreach corner {SS FF} { write_spef $out/${name}_$corner.spef }
report_corner_timing views
