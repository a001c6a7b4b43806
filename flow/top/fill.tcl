source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
read_routed_stage

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# every row filled: the cells, taps and fillers cover every site
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    incr cell_area [expr {[$box dx] * [$box dy]}]
}
if {$cell_area != $row_area} {
    error [format "rows not filled: cells cover %.4f of the rows" [expr {double($cell_area) / $row_area}]]
}
puts "every row filled"

write_stage
