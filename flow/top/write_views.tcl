source [file join [file dirname [info script]] routed.tcl]

# Each timing view is written in a session that holds its own corner's libraries alone, since with
# several corners loaded the fast view would take the slow clock-to-output.
set out $env(VIEW_OUT)
set name $env(FLOW_TOP)
set view $env(VIEW_CORNER)
set ::clock_tree_built 1
if {$view in {SS TT FF shift}} {
    proc read_corner_libraries {} {
        foreach lib [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] { read_liberty $lib }
    }
}
read_routed_stage

# abstract, netlist and func constraints, with the timing of both corners
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $out/$name.v
    write_sdc $out/${name}_func.sdc
    extract
    report_corner_timing views
}

if {$view eq "shift"} {
    write_sdc $out/${name}_shift.sdc
}

# timing model and parasitics of one corner
# The kit has one set of extraction rules, so the three corners' SPEF files hold the same extraction.
if {$view in {SS TT FF}} {
    extract
    write_timing_model -library_name ${name}_$view $out/${name}_$view.lib
    write_spef $out/${name}_$view.spef
    report_checks -path_delay min_max -format end -group_path_count 5 > $out/${name}_$view.timing.rpt
}
