source [file join [file dirname [info script]] common.tcl]

# clock tree
# The tree is priced on M6 and M7, where its trunks run, in place of the platform's 51 ohm/um. Nets
# between tree cells are routed there too; nets into register and macro pins take the signal layers.
set clock_wire_layers {M6 M7}
set clock_trunk_layers M6-M7
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 70
set clock_max_slew 50
set sram_master fakeram_256x128
set sram_clock_pin clk
set tile_master attn_tile
set tile_clock_pin clk

# H-tree of the tiles' clock pins
# Each pair buffer stands 4 um west of its tile edge, inside the 8.1 um gap west of the array and the
# 12 um channels between the tiles.
set htree_root_buffer BUFx16f_ASAP7_75t_L
set htree_buffer BUFx12f_ASAP7_75t_L
set htree_leaf_offset 4.05
set htree_port_offset 4.0

# port buffers
set port_buffer BUFx4f_ASAP7_75t_R
set repeater_pattern {^(BUF|INV|HB)}

# repair after the tree, at the slow and fast corners
# Sign-off's extraction read the input ports' hold at FF 11 ps worse than the router's own (-3.5 ps at the
# activation bus inputs against +7.4 ps), so hold is repaired to 25 ps, and the ECO stage takes on every
# end under 10 ps.
set setup_margin 10
set hold_margin 25
set eco_hold_margin 10

# routing
set route_adjustment 0.25
set route_iterations 64
set route_threads 8

# fill
# The fillers come in each threshold voltage, because a gap takes the implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# buffers at the ports
# Sign-off wants a buffer between each switching port and the logic, and counts a register as logic. An
# input whose loads are all repeaters, or an output that a repeater drives, keeps that repeater, which is
# set dont_touch, since power recovery may otherwise fold it into the logic behind; any other port gets a
# buffer of its own at the pin. The clock inputs are left to the tree.
proc hold_port_buffers {} {
    set block [ord::get_db_block]
    set added 0
    set held 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        set direction [$port getIoType]
        if {$name in {clk ring_clk} || $direction ni {INPUT OUTPUT}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set repeaters {}
        set logic 0
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                lappend repeaters [$inst getName]
            } else {
                incr logic
            }
        }
        if {!$logic && [llength $repeaters]} {
            foreach repeater $repeaters { set_dont_touch [get_cells $repeater] }
            incr held
            continue
        }
        if {!$logic} continue
        set label [string map {[ _ ] {}} $name]
        insert_buffer -net [$net getName] -buffer_cell $::port_buffer -buffer_name port_buffer_$label -net_name ${label}_pin
        set_dont_touch [get_cells port_buffer_$label*]
        incr added
    }
    puts "port buffers: $added added, $held ports keep their repeaters"
}

# scan-enable tree
# scan_en is held by case analysis in both modes, so the timer gives its nets no slew and repair and power
# recovery leave them alone or shrink them; sign-off still judges their slew. The tree is repaired with the
# port free, and the constraints are read again after.
proc repair_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable]
    repair_design
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# slow and fast corners, each with the macros' views
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FLOW_LIBERTY_FAST) $::env(FLOW_MACRO_LIBERTY_FAST)] { read_liberty -corner fast $lib }
}

proc read_routed_stage {} {
    read_corner_libraries
    read_db $::env(FLOW_IN)
    read_constraints $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
    # The platform gives M8 and M9 no resistance; the extraction rules' values stand in.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layers $::clock_wire_layers
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_trunk_layers
}

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}

# clock pins of the top's edge-triggered registers, without the clock gates and macros, and of the tiles
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
        if {![string match ICG* $cell] && $cell ne $::tile_master && $cell ne $::sram_master} { lappend pins $pin }
    }
    return $pins
}
proc tile_clock_pins {} {
    get_pins -quiet u_tile_r*_c*/$::tile_clock_pin
}

# mean, earliest and latest arrival of a set of clock pins, derates included
# The timer gives a pin's arrivals over all corners at once, so the slow corner is read from the late
# arrivals and the fast corner from the early ones.
proc arrival_spread {pins corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

# timing of each corner, with the insertion delay and spread of the top's registers and of the tiles'
# clock pins; a tile's own insertion delay, from its view, comes on top of its pin's arrival
proc report_corner_timing {stage} {
    set figures [open [report_file $stage.figures] w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $stage $corner $wns $tns $hold]
        puts $figures [format "%s_wns_ps %.1f\n%s_tns_ps %.1f\n%s_hold_ps %.1f" $corner $wns $corner $tns $corner $hold]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            foreach clock {clk ring_clk} {
                lassign [arrival_spread [register_clock_pins [get_clocks $clock]] $corner] mean early late count
                puts [format "%s %s: %s insertion %.1f ps mean, %.1f to %.1f ps over %d registers" \
                    $stage $corner $clock $mean $early $late $count]
                puts $figures [format "%s_%s_insertion_ps %.1f\n%s_%s_arrival_spread_ps %.1f" \
                    $corner $clock $mean $corner $clock [expr {$late - $early}]]
            }
            lassign [arrival_spread [tile_clock_pins] $corner] mean early late count
            puts [format "%s %s: tile clock pins %.1f ps mean, %.1f to %.1f ps over %d tiles" \
                $stage $corner $mean $early $late $count]
            puts $figures [format "%s_tile_pin_arrival_ps %.1f\n%s_tile_pin_spread_ps %.1f" \
                $corner $mean $corner [expr {$late - $early}]]
            set sram_pins [get_pins -quiet u_sram_*.u_macro/$::sram_clock_pin]
            lassign [arrival_spread $sram_pins $corner] mean early late count
            puts [format "%s %s: SRAM clock pins %.1f ps mean, %.1f to %.1f ps over %d SRAMs" \
                $stage $corner $mean $early $late $count]
            with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
            with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 -include_internal_latency }
            set report [open [report_file $stage.$corner.clock.rpt] w]
            puts $report $skew
            puts $report $latency
            close $report
        }
        report_checks -path_delay max -scenes $corner -group_path_count 30 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 > [report_file $stage.$corner.setup.rpt]
        report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > [report_file $stage.$corner.hold.rpt]
    }
    report_design_area
    close $figures
}
