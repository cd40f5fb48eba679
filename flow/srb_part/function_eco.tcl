source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1

# START
# The released partition's final database, read from its own build folder and never written.
set start_db $::env(FLOW_ECO_START)
read_kit_liberty
read_db $start_db
read_constraints
set_flow_settings
set_flow_layers
set db_block [ord::get_db_block]
set db [ord::get_db]

proc placement_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $found
}
set start_places [placement_of $db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental

# PATCH
# cones.py lists the cells to add, the register inputs to move onto them and the gates that then
# drive nothing.
source $::env(FLOW_ECO_CHANGES)
set touched {}

proc eco_net {name} {
    global db_block touched
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
    }
    dict set touched $name 1
    return $net
}

foreach entry $eco_new_cells {
    lassign $entry name master_name origin pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $db_block $master $name]
    foreach pin $pins {
        lassign $pin pin_name net_name
        [$inst findITerm $pin_name] connect [eco_net $net_name]
    }
    puts "eco: added $name $master_name, as $origin"
}

foreach entry $eco_reconnect {
    lassign $entry inst_name pin_name old_name new_name
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {[[$iterm getNet] getName] ne $old_name} {
        fail "$inst_name/$pin_name is on [[$iterm getNet] getName], not $old_name"
    }
    dict set touched $old_name 1
    $iterm disconnect
    $iterm connect [eco_net $new_name]
    puts "eco: $inst_name/$pin_name moved from $old_name to $new_name"
}

foreach name $eco_removed {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    puts "eco: removed $name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

# Nets that the sweep left with no pins go too.
set removed_nets 0
foreach name [dict keys $touched] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed_nets
    }
}
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed] removed, $removed_nets empty nets removed"
global_connect

# PLACEMENT
# Each new cell starts at the middle of the placed pins that it connects to, and only the new
# cells are legalized: every other cell is locked. The fill comes out first and goes back after,
# so the fill cells that a new cell displaces are the only other start cells that change.
remove_fillers
set new_names [lmap entry $eco_new_cells {lindex $entry 0}]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $new_names {
        set inst [$db_block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([$other_inst getPlacementStatus] eq "NONE")} {
                    continue
                }
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
set held {}
foreach inst [$db_block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $held {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
}
place_fill

# PLACEMENT REPORT
# Every start cell that was removed or moved is listed by name, as the frozen placement check
# counts them.
set end_places [placement_of $db_block]
set eco_removed_cells {}
set eco_moved_cells {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend eco_removed_cells $name
    } elseif {[dict get $end_places $name] ne $place} {
        if {[lindex $place 0] in $fill_cells} {
            lappend eco_removed_cells $name
        } else {
            lappend eco_moved_cells $name
        }
    }
}
set eco_added_cells {}
foreach name [dict keys $end_places] {
    if {![dict exists $start_places $name] && [lindex [dict get $end_places $name] 0] ni $fill_cells} {
        lappend eco_added_cells $name
    }
}
# A fill cell that keeps its name but changes its size or place is a new cell in the old one's
# name, and is listed as removed.
set channel [open $reports/function_eco_cells.txt w]
foreach {kind names} [list added $eco_added_cells removed $eco_removed_cells moved $eco_moved_cells] {
    foreach name [lsort $names] {
        puts $channel "$kind $name"
    }
}
close $channel
puts "eco: start cells removed [llength $eco_removed_cells], moved [llength $eco_moved_cells]; cells added [llength $eco_added_cells]"
if {[llength $eco_moved_cells] > 0} {
    fail "start cells moved: [join [lrange [lsort $eco_moved_cells] 0 19]]"
}

# ROUTING
# The touched nets lose their wires and are routed again among every other net's wires, which
# stay in the database. The router may still move a few neighbours to make room. A trial that held
# every other wire as special wires needed the same neighbours released, and one that routed every
# signal net again took 44 minutes (run record of release 1.1).
global_route -end_incremental -congestion_report_file $reports/congestion_function_eco.rpt
set eco_nets [lsort [dict keys $touched]]
puts "eco: [llength $eco_nets] nets touched: [join $eco_nets]"
foreach name $eco_nets {
    set net [$db_block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $reports/function_eco_nets.txt w]
puts $channel [join $eco_nets \n]
close $channel
route_with_antennas function_eco
check_placement -verbose
global_connect
check_supplies

# SLEW, CAPACITANCE AND TIMING ON THE EXTRACTED WIRES
save_stage 5_5_function_eco
write_corner_parasitics 5_5_function_eco
read_corner_parasitics 5_5_function_eco
report_stage function_eco

# Only the cells on a rerouted net are judged here. The rest keep release 1.0's wires, and with
# them the figures that its sign-off passed (the scan enable's input buffer drives 46 loads, over
# the flow's limit of 8, which sign-off allows).
set rerouted [split [string trim [read_file $reports/function_eco_nets.txt]] \n]
set watched {}
foreach name $rerouted {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        fail "no rerouted net $name"
    }
    foreach iterm [$net getITerms] {
        dict set watched [[$iterm getInst] getName] 1
    }
}
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
puts $electrical
set broken {}
foreach line [split $electrical \n] {
    if {[regexp {^(\S+)/[^/\s]+\s.*\(VIOLATED\)} $line -> inst] && [dict exists $watched $inst]} {
        lappend broken $line
    }
}
puts "eco: [dict size $watched] cells on the [llength $rerouted] rerouted nets, [llength $broken] over a limit"
if {[llength $broken] > 0} {
    fail "slew, capacitance or fanout limits broken on the rerouted nets:\n[join $broken \n]"
}
