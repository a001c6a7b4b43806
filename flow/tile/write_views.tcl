source [file join [file dirname [info script]] common.tcl]

# Each timing view is written in a session of its own corner, since with several corners loaded the fast
# view would take the slow clock-to-output and hide hold misses at the top.
set out $env(VIEW_OUT)
set name $env(FLOW_TOP)
set ::clock_tree_built 1
read_stage
extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM_DIR)/rcx_patterns.rules

if {$env(VIEW_CORNER) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $out/$name.v
    write_sdc $out/${name}_func.sdc
} elseif {$env(VIEW_CORNER) eq "shift"} {
    write_sdc $out/${name}_shift.sdc
} else {
    write_timing_model -library_name ${name}_$env(VIEW_CORNER) $out/${name}_$env(VIEW_CORNER).lib
    write_spef $out/${name}_$env(VIEW_CORNER).spef
    report_checks -path_delay min_max -format end -group_path_count 5 > $out/${name}_$env(VIEW_CORNER).timing.rpt
}
