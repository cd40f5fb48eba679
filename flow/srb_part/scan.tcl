source flow/lib/common.tcl

# Shift paths are timed from here on, so that hold repair covers them.
set ::scan_enable_free 1
load_stage 3_place
set db_block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$db_block getInsts] {
    if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            fail "[$inst getName]/$pin is already connected"
        }
    }
}

# The reset synchronizer leads its chain, so that its first stage feeds the second alone.
set synchronizer {}
foreach name {u_reset_sync/stage1_q_reg u_reset_sync/stage2_q_reg} {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL" || $inst ni $flops} {
        fail "no scan flop $name"
    }
    lappend synchronizer $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# The band is cut into one slab per chain, west to east, with equal flop counts. Each slab is
# walked in an even number of lanes, alternately west and east, so that its chain starts and
# ends on the east side, nearest the scan ports.
set lane_height [to_dbu 25.0]
set total [llength $flops]
set placed {}
foreach inst $flops {
    if {$inst ni $synchronizer} {
        lappend placed [list {*}[center $inst] $inst]
    }
}
set placed [lsort -integer -index 0 $placed]

set synchronizer_x [lindex [center [lindex $synchronizer 0]] 0]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set end [expr {$start + $size - 1}]
    set head {}
    if {($chain == 0 || $synchronizer_x >= [lindex $placed $start 0])
        && ($chain == $scan_chains - 1 || $synchronizer_x < [lindex $placed [expr {$end + 1}] 0])} {
        set head $synchronizer
        incr end -[llength $synchronizer]
    }
    set slab [lsort -integer -index 1 [lrange $placed $start $end]]
    set start [expr {$end + 1}]

    set height [expr {[lindex $slab end 1] - [lindex $slab 0 1]}]
    set lanes [expr {max(2, 2 * round($height / (2.0 * $lane_height)))}]
    set order $head
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * [llength $slab] / $lanes}]
        set last [expr {($lane + 1) * [llength $slab] / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
        foreach item [lsort -integer $direction -index 0 [lrange $slab $first $last]] {
            lappend order [lindex $item 2]
        }
    }
    lappend chains $order
}
if {$start != [llength $placed]} {
    fail "chains take $start of [llength $placed] flops"
}

# STITCHING
# scan_out is tied low in the RTL. Its tie cell goes, and the port joins the chain's last Q.
set scan_enable [[$db_block findBTerm scan_en] getNet]
set report [open $out_dir/scan_chains.txt w]
puts $report "# chain position instance"
set chain 0
foreach order $chains {
    set input [$db_block findBTerm "scan_in\[$chain\]"]
    set output [$db_block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$input getNet]
    set position 0
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    set tie_net [$output getNet]
    foreach iterm [$tie_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match {sg13g2_tie*} [$master getName]]} {
            fail "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    $output connect $previous
    odb::dbNet_destroy $tie_net
    puts [format "scan: chain %d has %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

# PORT BUFFERS
# Every port but the clock meets a buffer at the edge. test_mode is constant in every mode.
buffer_ports -inputs -outputs

# PORT DIODES
# The top's wires reach the partition's input gates through its abstract, which carries no
# antenna figures, so no check at the top sees them. Each input gets a diode beside its pin.
# The diodes go in with the port buffers and are fixed once legal, since cells added later
# crowd the east edge and pushed diodes placed at global route up to 220 um from their pins.
# The clock port gets its diode after the tree, because the tree builder crashes on a diode.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set diode_master [[ord::get_db] findMaster $diode_cell]
set core_x1 [[$db_block getCoreArea] xMax]
set diodes {}
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set diode [odb::dbInst_create $db_block $diode_master "port_diode_[llength $diodes]"]
    [$diode findITerm A] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $diode setLocation [expr {$core_x1 - [$diode_master getWidth]}] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
}
puts "antenna: [llength $diodes] diodes at the input ports"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
foreach diode $diodes {
    $diode setPlacementStatus FIRM
}
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints scan
report_stage scan
report_utilization scan
save_stage 4_scan
