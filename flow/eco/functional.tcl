source [file join [file dirname [info script]] common.tcl]

start_state

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $::block $name
}

proc eco_inst {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    if {[$::block findInst $name] ne "NULL"} { error "instance $name exists already" }
    odb::dbInst_create $::block $cell $name
}

proc eco_pin {inst pin} {
    set cell [$::block findInst $inst]
    if {$cell eq "NULL"} { error "no instance $inst" }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst" }
    return $iterm
}

proc eco_connect {inst pin name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} { error "$inst/$pin is on [[$iterm getNet] getName] already" }
    $iterm connect $net
    dict set ::touched_nets $name 1
}

proc eco_disconnect {inst pin} {
    set iterm [eco_pin $inst $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
    $iterm disconnect
}

proc eco_port {port name} {
    error "the patch changes output port $port, which this stage does not do"
}

# incremental routing from the routed state
remove_fillers
global_route -start_incremental

# new cones, new registers and the endpoints moved onto them
source $env(ECO_PATCH)

# new registers: clock and scan enable of their sibling, and a place in its chain just ahead of it
foreach {name sibling} $eco_siblings {
    set flop [$block findInst $name]
    set other [$block findInst $sibling]
    foreach pin {CLK SE} {
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL"} { error "$sibling/$pin is on no net" }
        [$flop findITerm $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
    set chain_net [[$other findITerm SI] getNet]
    if {$chain_net eq "NULL"} { error "$sibling is on no scan chain" }
    [$other findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    [$other findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set touched_nets [$chain_net getName] 1
    puts "new register $name: clock, enable and chain of $sibling"
}

# The constraints are read again, because their exceptions were bound to the pins that existed when
# they were first read; the new synchronizers' first stages would otherwise be timed as ordinary paths.
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# dead gates of the old cones
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name $eco_sweep {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        set sweeping 1
    }
}
set dead_nets {}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend dead_nets $name
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "swept [llength $removed] gates and [llength $dead_nets] nets"

# new cells placed at the mean of the cells they join, a few rounds so that chained new cells follow
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_master [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
    set name [$inst getName]
    if {[dict exists $eco_siblings $name]} {
        set sibling [$block findInst [dict get $eco_siblings $name]]
        $inst setLocation {*}[$sibling getLocation]
    } else {
        $inst setLocation -1 -1
    }
}
set fanout_limit 20
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                lassign [$cell getLocation] x y
                if {$x < 0} continue
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {[dict exists $eco_siblings [$inst getName]]} continue
        $inst setLocation $x $y
    }
}
foreach inst $added {
    lassign [$inst getLocation] x y
    if {$x < 0} { error "new cell [$inst getName] joins no placed cell" }
    $inst setPlacementStatus PLACED
}
global_connect

legalize

# repair of the new paths at both corners
# The routed nets keep their extracted parasitics; the new nets, not yet routed, are short. Setup
# repair leaves the clock tree as it is, and hold repair takes on misses alone, without padding.
extract
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
set patched_pins {}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
            lappend patched_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "register inputs on patched nets: [llength $patched_pins]"
pad_hold $patched_pins
repair_timing -hold -hold_margin -0.01
legalize
global_connect

reroute eco_functional

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_changes eco_functional

write_stage
extract
report_corner_timing eco_functional
