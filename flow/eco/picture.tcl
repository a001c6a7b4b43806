read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) { read_lef $lef }
foreach lef $env(FLOW_MACRO_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

# the ECO's added cells, highlighted, in the window that holds them
set block [ord::get_db_block]
set changes [open $env(PICTURE_CHANGES)]
set xs {}
set ys {}
foreach line [split [read $changes] \n] {
    set words [split $line " "]
    if {[lindex $words 0] ne "added"} continue
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} { error "no added cell [lindex $words 1] in the layout" }
    select -type Inst -name [$inst getName] -highlight 0
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
close $changes
set units [$block getDbUnitsPerMicron]
set margin [expr {$env(PICTURE_MARGIN) * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]
puts "window $area, [llength $xs] cells"
save_image -area $area -resolution $env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Ground false} $env(PICTURE_OUT)
