source [file join [file dirname [info script]] common.tcl]

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) { read_lef $lef }
read_libraries
read_verilog $env(FLOW_IN)
link_design $env(FLOW_TOP)
read_constraints $env(FLOW_SDC)

# core size
# The core keeps release 1.1's rows and sites, so that the outline and the top's tile pitch stay put
# whatever the netlist's area. Flops count at the size of their scan twin, which replaces them before
# placement, for the utilization at the start of placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
    set site [$lib findSite $row_site]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um (%d rows of %d sites), utilization %.3f" \
    $cell_area $core_width $core_height $core_rows $core_sites [expr {$cell_area / $core_width / $core_height}]]

initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# The pins stay where release 1.2's routed tile has them, so that the top and its tile array see no
# change: each is placed from the pin table, which pin_table.py wrote from that tile's abstract. That
# layout had placed them by direction, inputs on the west edge and outputs on the east, on M4.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source [file join [file dirname [info script]] pins.tcl]
set die [$block getDieArea]
set die_size [list [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
foreach table $pin_table_die actual $die_size {
    if {abs($table - $actual) > 0.001} { error "the pin table's die $pin_table_die is not this die ($die_size)" }
}
set placed {}
foreach {name layer x y w h} $pin_table {
    if {[$block findBTerm $name] eq "NULL"} { error "the pin table names $name, which the netlist lacks" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h] -force_to_die_boundary
    dict set placed $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { error "pin [$bterm getName] is not in the pin table" }
}
puts "pins: [dict size $placed] placed from the pin table"

write_stage
