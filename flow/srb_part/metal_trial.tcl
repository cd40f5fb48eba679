source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1

# START
# A copy of release 1.2's final partition. Only wires may change: no cell is added, removed,
# moved or resized, and the fill stays where it is.
set start_db $::env(FLOW_TRIAL_START)
set start_dir [file dirname $start_db]
read_kit_liberty
read_db $start_db
read_constraints
set_flow_settings
set_flow_layers
set db_block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final_$corner.spef
}

proc cell_places {block} {
    set found {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $found
}
set start_places [cell_places $db_block]

# CHANGE
# The spare buffer is put in front of the net's loads: its input leaves the island's tie-low net
# for the net, and the loads move to a new net that its output drives.
set net_name $::env(FLOW_TRIAL_NET)
set spare_name $::env(FLOW_TRIAL_SPARE)
set net [$db_block findNet $net_name]
set spare [$db_block findInst $spare_name]
if {$net eq "NULL" || $spare eq "NULL"} {
    fail "no net $net_name or no spare $spare_name"
}
if {[[$spare getMaster] getName] ne "sg13g2_buf_1" || [[$spare findITerm X] getNet] ne "NULL"} {
    fail "$spare_name is not a free spare buffer"
}
set tie [[$spare findITerm A] getNet]
if {![string match spare_i*_lo [$tie getName]]} {
    fail "$spare_name/A is on [$tie getName], not on its island's tie-low net"
}
proc net_slack {name} {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    return [get_property $driver slack_max]
}
set slow_before [net_slack $net_name]
puts [format "trial: %s before the change, setup slack %.3f ns" $net_name $slow_before]

global_route -start_incremental
set loads {}
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
set buffered [odb::dbNet_create $db_block ${net_name}_spare]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
    puts "trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$buffered getName]"
}
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
[$spare findITerm X] connect $buffered
set touched [list $net_name [$buffered getName] [$tie getName]]

# ROUTING
# The touched nets lose their wires and are routed again among every other net's wires. No
# antenna diode may be added, since that would change the base layers.
global_route -end_incremental -congestion_report_file $reports/congestion_metal_trial.rpt
foreach name $touched {
    set wire [[$db_block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $reports/metal_trial_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    fail "$violations routing violations, see $reports/metal_trial_drc.rpt"
}
if {[check_antennas -report_file $reports/metal_trial_antennas.rpt] > 0} {
    fail "antenna violations on the rerouted nets, see $reports/metal_trial_antennas.rpt"
}
if {![design_is_routed -verbose]} {
    fail "some nets are not routed"
}

# BASE LAYERS
set moved {}
set end_places [cell_places $db_block]
dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [dict size $end_places] != [dict size $start_places]} {
    fail "cells changed: [join [lrange $moved 0 19]]"
}
puts "trial: every cell and fill cell keeps its master and place, [dict size $end_places] in all"

save_stage 5_7_metal_trial
write_corner_parasitics 5_7_metal_trial
read_corner_parasitics 5_7_metal_trial
puts [format "trial: %s after the change, setup slack %.3f ns, %s %.3f ns" $net_name [net_slack $net_name] \
    [$buffered getName] [net_slack [$buffered getName]]]
set channel [open $reports/metal_trial_nets.txt w]
puts $channel [join $touched \n]
close $channel
report_stage metal_trial
