source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $env(FLOW_IN)
link_design $env(FLOW_TOP)
read_constraints $env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }
proc snap_down {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }

# macros by query
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch [$master getName] {
        attn_tile {
            regexp {u_tile_r([0-3])_c([0-3])} $name -> r c
            dict set tiles $r,$c $inst
        }
        fakeram_256x128 {
            regexp {u_sram_([0-7])} $name -> n
            dict set srams $n $inst
        }
    }
}
if {[dict size $tiles] != 16 || [dict size $srams] != 8} {
    error "expected 16 tiles and 8 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

set tile_master [$db findMaster attn_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_w [microns [$tile_master getWidth]]
set tile_h [microns [$tile_master getHeight]]
set sram_w [microns [$sram_master getWidth]]
set sram_h [microns [$sram_master getHeight]]

# placement grid
foreach lib [$db getLibs] {
    set site [$lib findSite $row_site]
    if {$site ne "NULL"} break
}
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]

# height from the SRAM stack or the array, whichever is taller
set stack_h [expr {4 * $sram_h + 3 * $sram_gap + 2 * $sram_margin}]
set array_w [expr {4 * $tile_w + 3 * $tile_channel}]
set array_h [expr {4 * $tile_h + 3 * $tile_channel}]
set core_h [snap [expr {max($stack_h, $array_h + 2 * $strip_min)}] $row_h]
set die_h [expr {$core_h + 2 * $die_margin}]
set die_w [snap [expr {$die_aspect * $die_h}] $site_w]
set core_w [snap_down [expr {$die_w - 2 * $die_margin}] $site_w]

set west_w [expr {$input_column + 2 * $sram_w + $sram_channel + $array_gap}]
set collector_w [expr {$core_w - $west_w - $array_w}]
if {$collector_w < $collector_min} {
    error "collector strip of [format %.1f $collector_w] um is under $collector_min um: the tile is too wide for a die $die_aspect times wider than high"
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f, tile %.3f x %.3f, collector strip %.1f um" \
    $die_w $die_h $core_w $core_h $tile_w $tile_h $collector_w]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_w}] [expr {$die_margin + $core_h}]] \
    -site $row_site
source $env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_x $die_margin
set core_y $die_margin

# SRAM pairs: SRAM c mirrored with its pins east, SRAM c+4 with its pins west, both facing the channel
set sram_a_x [snap [expr {$core_x + $input_column}] $site_w]
set sram_b_x [snap [expr {$sram_a_x + $sram_w + $sram_channel}] $site_w]
for {set c 0} {$c < 4} {incr c} {
    set y [snap [expr {$core_y + $sram_margin + $c * ($sram_h + $sram_gap)}] $macro_pin_grid]
    place_macro -macro_name [[dict get $srams $c] getName] -location [list $sram_a_x $y] -orientation MY -exact
    place_macro -macro_name [[dict get $srams [expr {$c + 4}]] getName] -location [list $sram_b_x $y] -orientation R0 -exact
}

# tile array: grid column r is query row r (x), grid row c is column group c (y)
set array_x [snap [expr {$sram_b_x + $sram_w + $array_gap}] $site_w]
set array_y [snap [expr {$core_y + ($core_h - $array_h) / 2}] $macro_pin_grid]
set pitch_x [snap_down [expr {$tile_w + $tile_channel}] $site_w]
set pitch_y [snap_down [expr {$tile_h + $tile_channel}] $macro_pin_grid]
dict for {key inst} $tiles {
    lassign [split $key ,] r c
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$array_x + $r * $pitch_x}] [expr {$array_y + $c * $pitch_y}]] -orientation R0 -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
set array_x1 [expr {$array_x + 3 * $pitch_x + $tile_w}]
set array_y1 [expr {$array_y + 3 * $pitch_y + $tile_h}]

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# the read mux, value registers and hold buffers share the SRAM channel: a density cap keeps
# room there for hold repair and for the router
set channel_x0 [expr {$sram_a_x + $sram_w}]
set channel_x1 $sram_b_x
create_blockage -region [list $channel_x0 $core_y $channel_x1 [expr {$core_y + $core_h}]] -max_density $sram_channel_density

# activation bus register rows: the first stage in the channel between grid rows 0 and 1 and the
# second in the channel between grid rows 2 and 3, each bit over its own pins, so that the bus runs
# straight north in three segments of 90 to 160 um. Left to timing alone the placer scattered the
# stages, some bits 250 um from their pins; in rows by the die's edges the middle segment of 320 um
# missed by up to 4 ps.
proc register_row {name pattern box} {
    set region [odb::dbRegion_create $::block $name]
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} { error "no instance for the register row $name" }
    puts "$name: $count instances"
}
proc channel_box {c} {
    list $::array_x [expr {$::array_y + $c * $::pitch_y + $::tile_h + $::macro_halo_y}] \
        $::array_x1 [expr {$::array_y + ($c + 1) * $::pitch_y - $::macro_halo_y}]
}
register_row act_stage_1 {^u_act_pass\..*(data_1_q|valid_1_q|u_data_1_gate)} [channel_box 0]
register_row act_stage_2 {^u_act_pass\..*(data_2_q|valid_2_q|u_data_2_gate)} [channel_box 2]

# pins
# The pins stay where release 1.0's routed top put them and release 1.1 kept them, so that no neighbour
# sees a change: each is placed from the pin table, which pin_table.py wrote from release 1.1's abstract.
# That layout had placed them by interface edge: clock, resets and scan enable mid-west, the score port
# above and the ring below them, the fill link on the south edge west of the array, the results on the
# east edge, the activation bus straight north over the array with bit i entering and leaving at the same
# x, and each scan chain's ports at the height of the tile row that it passes.
source [file join [file dirname [info script]] pins.tcl]
if {abs([lindex $pin_table_die 0] - $die_w) > 0.001 || abs([lindex $pin_table_die 1] - $die_h) > 0.001} {
    error "the pin table's die $pin_table_die is not this die ($die_w x $die_h)"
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_stage
