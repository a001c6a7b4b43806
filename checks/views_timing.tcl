foreach lib $env(VIEWS_LIBERTY) { read_liberty $lib }
foreach lef $env(VIEWS_LEFS) { read_lef $lef }
foreach netlist $env(VIEWS_NETLISTS) { read_verilog $netlist }
link_design $env(VIEWS_TOP)

# clocks at the ports, as the integrator sees them
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[llength [get_ports -quiet ring_clk]]} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 300 [get_clocks ring_clk]
    set_clock_uncertainty -hold 8 [get_clocks ring_clk]
}

# Both sides propagate the clocks, so that the model adds its clock tree path arcs, which an ideal clock
# would take off its latency instead. The models' arcs carry no derate, so both sides get the 5% of the
# constraints. The routed side also gets the mode and the SRAM's derate that the model was written with.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$env(VIEWS_SIDE) eq "routed"} {
    set_case_analysis 0 [get_ports scan_en]
    set srams [get_lib_cells -quiet */fakeram_256x128]
    if {[llength $srams]} {
        set_timing_derate -early 0.90 -cell_delay $srams
        set_timing_derate -late 1.10 -cell_delay $srams
    }
    read_spef $env(VIEWS_SPEF)
}

# every boundary port at zero delay against its own clock, so that each slack is the path itself
set ports {}
set handle [open $env(VIEWS_PORTS)]
foreach line [split [read $handle] \n] {
    if {[llength $line] != 3} continue
    lassign $line name direction clock
    set port [get_ports $name]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
    lappend ports $name $direction
}
close $handle
set_load 10 [all_outputs]

set out [open $env(VIEWS_OUT) w]
foreach {name direction} $ports {
    set port [get_ports $name]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts $out [format "PORT %s %s %s %s" $name $direction $late $early]
}

# the boundary paths named for the record, with their registers
foreach name $env(VIEWS_PATHS) {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} { set side -from } else { set side -to }
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side $port -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            puts $out "PATH $name $delay none"
            continue
        }
        puts $out [format "PATH %s %s %.1f %s %s" $name $delay [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 1 >> $env(VIEWS_OUT).rpt
    }
}
close $out
