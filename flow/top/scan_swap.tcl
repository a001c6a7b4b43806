source [file join [file dirname [info script]] common.tcl]

read_stage

# every flop of the top becomes its scan twin
# SDFH has only QN, as DFFHQN has, so the functional pins carry over one for one; SI is chained
# after global placement. A flop keeps the placement group of its register row.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} { error "port $scan_enable is on no net" }
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}
puts "swapped $swapped flops for scan flops"

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "no scan flop: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} { error "$plain registers are not scan flops" }

global_connect
check_supplies

write_stage
