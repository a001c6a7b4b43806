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

# pins by interface edge
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}
set mid_y [expr {$die_h / 2}]
set west_clock [list clk rst_n ring_clk ring_rst_n scan_en]
set west_score [concat score_valid score_ready score_row_end [port_names score_data*]]
set west_ring [concat [port_names ring_in_*] [port_names ring_out_*]]
set_io_pin_constraint -pin_names $west_clock -region [format "left:%.2f-%.2f" [expr {$mid_y - 10}] [expr {$mid_y + 10}]]
set_io_pin_constraint -pin_names $west_score -region [format "left:%.2f-%.2f" [expr {$mid_y + 10}] [expr {$mid_y + 90}]]
set_io_pin_constraint -pin_names $west_ring -region [format "left:%.2f-%.2f" [expr {$mid_y - 90}] [expr {$mid_y - 10}]]
set_io_pin_constraint -pin_names [port_names fill_*] -region [format "bottom:%.2f-%.2f" 5.0 [expr {$array_x - 2}]]
set_io_pin_constraint -pin_names [port_names res_*] -region right:*

# the activation bus runs straight north over the array: bit i enters and leaves at the same x
proc bus_in_order {valid data} {
    set bits [lsort -integer [lmap name [port_names ${data}*] {regexp -inline {[0-9]+} $name}]]
    concat $valid [lmap bit $bits { set name $data\[$bit\] }]
}
set act_in [bus_in_order act_in_valid act_in_data]
set act_out [bus_in_order act_out_valid act_out_data]
set act_step [expr {($array_x1 - $array_x) / [llength $act_in]}]
set act_step [expr {floor($act_step / $pin_track_pitch) * $pin_track_pitch}]
for {set i 0} {$i < [llength $act_in]} {incr i} {
    set x [expr {$array_x + ($i + 0.5) * $act_step}]
    set x [expr {floor($x / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
    place_pin -pin_name [lindex $act_in $i] -layer $pin_layer_vertical -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
    place_pin -pin_name [lindex $act_out $i] -layer $pin_layer_vertical -location [list $x [expr {$die_h - 0.1}]] -pin_size {0.024 0.2} -force_to_die_boundary
}

# scan chain k passes through the tiles of grid row k / 2, so its ports sit at that row's height;
# the ring chain's ports sit with the ring ports
proc place_west_pin {name y} {
    set y [expr {floor($y / $::pin_track_pitch) * $::pin_track_pitch + $::pin_track_offset}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0.042 $y] -pin_size {0.084 0.024} -force_to_die_boundary
}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set c [expr {$chain / 2}]
    set y [expr {$array_y + $c * $pitch_y + $tile_h / 2 + ($chain % 2) * 2.0}]
    place_west_pin $scan_in_port\[$chain\] $y
    place_west_pin $scan_out_port\[$chain\] [expr {$y + 1.0}]
}
place_west_pin $scan_in_port\[$ring_chain\] [expr {$mid_y - 95}]
place_west_pin $scan_out_port\[$ring_chain\] [expr {$mid_y - 94}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_stage
