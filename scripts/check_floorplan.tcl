source flow/lib/common.tcl
source scripts/spare_map.tcl

# TARGETS
# The specification's figures. The flow's own settings are held to them too.
set target_die {1620.0 797.58}          ;# um, fixed at RTL freeze
set target_macros {
    u_lookup/u_bank_even/u_macro {18.24 3.78 MX}
    u_lookup/u_bank_odd/u_macro {817.44 3.78 MX}
    {u_hist/g_window\[0\].u_ram/u_macro} {18.24 408.43 R0}
    {u_hist/g_window\[1\].u_ram/u_macro} {718.56 408.43 R0}
}
set target_pin_band {210.84 392.70}     ;# um, first and last signal pin on the east edge
set target_utilization 53.0             ;# percent of the core less macros and halos, +-2 points
set target_bank_halo 15.0               ;# um, also the widest gap between the grid banks
set target_chains 4
set target_signal_top Metal5
set target_supply_layer TopMetal1

read_db $::env(FLOW_CHECK_DB)
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses {}

proc measure {item ok text} {
    global misses
    puts [format "%-5s %-20s %s" [expr {$ok ? "ok" : "MISS"}] $item $text]
    if {!$ok} {
        lappend misses $item
    }
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

lassign [box_um [$db_block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$db_block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# UTILIZATION
set figures [utilization_figures]
set measured [expr {100 * [dict get $figures utilization]}]
measure utilization [expr {abs($measured - $target_utilization) <= 2.0}] [format \
    "%.2f%% (target %.0f%% +-2): netlist cells %.0f um2 over %.0f um2 (core %.0f less keep-outs %.0f)" \
    $measured $target_utilization [dict get $figures netlist_area] [dict get $figures free_area] \
    [dict get $figures core_area] [dict get $figures keepout_area]]

# OUTLINE
lassign $target_die target_width target_height
measure outline [expr {abs($die_x0) < 0.001 && abs($die_y0) < 0.001 && abs($die_x1 - $target_width) < 0.001
    && abs($die_y1 - $target_height) < 0.001}] [format "die %.2f x %.2f um, frozen %.2f x %.2f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $target_width $target_height]
measure setting:outline [expr {$die_size eq $target_die && $macro_places eq $target_macros}] \
    "the flow sets a die of $die_size um and [expr {[dict size $macro_places]}] macro places"
foreach {name place} $target_macros {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        measure macro_place:$name 0 "no such instance"
        continue
    }
    lassign $place x y orient
    lassign [$inst getLocation] at_x at_y
    measure macro_place:$name [expr {abs([to_um $at_x] - $x) < 0.001 && abs([to_um $at_y] - $y) < 0.001
        && [$inst getOrient] eq $orient}] [format "at (%.2f %.2f) %s, frozen (%.2f %.2f) %s" \
        [to_um $at_x] [to_um $at_y] [$inst getOrient] $x $y $orient]
}
measure setting:halo [expr {$macro_halo > 0 && $macro_halo <= $target_bank_halo}] \
    "the flow sets a macro halo of $macro_halo um"
measure setting:chains [expr {$scan_chains == $target_chains}] "the flow plans $scan_chains scan chains"
set high_pin_layers {}
foreach layer $pin_layers {
    if {[layer_number $layer] > [layer_number $target_signal_top]} {
        lappend high_pin_layers $layer
    }
}
measure setting:layers [expr {[lindex [split $signal_layers -] end] eq $target_signal_top
    && [llength $high_pin_layers] == 0}] "signal layers $signal_layers, port layers $pin_layers"

# MACROS AND KEEP-OUTS
set banks {}
set histograms {}
foreach inst [macro_insts] {
    switch [[$inst getMaster] getName] \
        $grid_bank_master {lappend banks $inst} \
        $histogram_master {lappend histograms $inst}
}
measure macro_count [expr {[llength $banks] == 2 && [llength $histograms] == 2}] \
    "[llength $banks] grid banks, [llength $histograms] histograms"

set blockages [lmap blockage [$db_block getBlockages] {box_um [$blockage getBBox]}]
foreach inst [macro_insts] {
    set name [$inst getName]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        measure halo:$name 0 "no halo"
        continue
    }
    set sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {to_um $value}]
    set limit [expr {$inst in $banks ? $target_bank_halo : 1e9}]
    measure halo:$name [expr {[tcl::mathfunc::min {*}$sides] > 0 && [tcl::mathfunc::max {*}$sides] <= $limit}] \
        "halo $sides um[expr {$inst in $banks ? ", at most $target_bank_halo um" : ""}]"

    lassign [keepout_box $inst] x0 y0 x1 y1
    set covered 0
    foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
            set covered 1
        }
    }
    set rows_inside 0
    foreach row [$db_block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 < $x1 && $x0 < $rx1 && $ry0 < $y1 && $y0 < $ry1} {
            incr rows_inside
        }
    }
    measure keepout:$name [expr {$covered && $rows_inside == 0}] \
        "placement blockage over the halo: [expr {$covered ? "yes" : "no"}], rows inside: $rows_inside"
}
if {[llength $banks] == 2} {
    lassign [lsort -real -index 0 [lmap inst $banks {box_um [$inst getBBox]}]] west east
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    measure grid_bank_gap [expr {$gap >= 0 && $gap <= $target_bank_halo}] \
        [format "%.2f um between the grid banks, at most %.0f" $gap $target_bank_halo]
}

# MACRO ORIENTATION
# Pins face the side of the instance on which its signal pin shapes lie.
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum [expr {$sum + ($py0 + $py1) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set mean [expr {$sum / $count}]
    if {$mean - $y0 < 0.05 * ($y1 - $y0)} {
        return south
    }
    if {$y1 - $mean < 0.05 * ($y1 - $y0)} {
        return north
    }
    return middle
}

foreach inst $histograms {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set side [pin_side $inst]
    measure orient:[$inst getName] [expr {$side eq "south" && abs($y1 - $core_y1) < 0.01}] \
        "histogram [$inst getOrient], pins $side, top edge [format %.2f $y1] against core top [format %.2f $core_y1]"
}
foreach inst $banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set side [pin_side $inst]
    measure orient:[$inst getName] [expr {$side eq "north" && abs($y0 - $core_y0) < 0.01}] \
        "grid bank [$inst getOrient], pins $side, bottom edge [format %.2f $y0] against core bottom [format %.2f $core_y0]"
}

# PORTS AND LAYERS
set band_bottom [tcl::mathfunc::max {*}[lmap inst $banks {lindex [keepout_box $inst] 3}]]
set band_top [tcl::mathfunc::min {*}[lmap inst $histograms {lindex [keepout_box $inst] 1}]]
set top_signal_level [layer_number $target_signal_top]
set off_edge {}
set off_layer {}
set supply_pins {}
set bad_supply {}
foreach bterm [$db_block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x0 y0 x1 y1
            if {$supply} {
                lappend supply_pins $layer
                if {$layer ne $target_supply_layer} {
                    lappend bad_supply "[$bterm getName] on $layer"
                }
                continue
            }
            if {[layer_number $layer] > $top_signal_level} {
                lappend off_layer "[$bterm getName] on $layer"
            }
            if {abs($x1 - $die_x1) > 0.01 || $y0 < $band_bottom || $y1 > $band_top} {
                lappend off_edge [format "%s at (%.2f %.2f)" [$bterm getName] $x0 $y0]
            }
        }
    }
}
set signal_count 0
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
measure pin_side [expr {[llength $off_edge] == 0}] [format \
    "%d signal ports, %d off the east edge of the band (y %.2f to %.2f) %s" \
    $signal_count [llength $off_edge] $band_bottom $band_top [lrange $off_edge 0 4]]

# Pin order and band, as frozen
set east_pins {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            lappend east_pins [list [$bterm getName] [expr {($y0 + $y1) / 2}]]
        }
    }
}
set east_pins [lsort -real -index 1 $east_pins]
set expected {}
foreach name $pin_order {
    set bits {}
    foreach bterm [$db_block getBTerms] {
        if {[regexp [format {^%s(\[([0-9]+)\])?$} $name] [$bterm getName] -> bus index]} {
            lappend bits [list [expr {$bus eq "" ? -1 : $index}] [$bterm getName]]
        }
    }
    lappend expected {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
lassign $target_pin_band band_first band_last
set first_y [lindex $east_pins 0 1]
set last_y [lindex $east_pins end 1]
measure pin_order [expr {[lmap pin $east_pins {lindex $pin 0}] eq $expected && $signal_count == [llength $expected]
    && abs($first_y - $band_first) < 0.01 && abs($last_y - $band_last) < 0.01}] [format \
    "%d pins from y %.2f to %.2f in the order of the pin list, frozen %d pins from %.2f to %.2f" \
    [llength $east_pins] $first_y $last_y [llength $expected] $band_first $band_last]
measure pin_layers [expr {[llength $off_layer] == 0}] \
    "[llength $off_layer] signal pins above $target_signal_top [lrange $off_layer 0 4]"
measure supply_pins [expr {[llength $supply_pins] > 0 && [llength $bad_supply] == 0}] \
    "[llength $supply_pins] supply pin shapes on [lsort -unique $supply_pins] [lrange $bad_supply 0 4]"

set top_routing [$tech findRoutingLayer [$db_block getMaxRoutingLayer]]
set routing_name [expr {$top_routing eq "NULL" ? "unset" : [$top_routing getName]}]
# Signal wiring, where there is any, is read shape by shape.
set routed 0
set high_wires {}
foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            lappend high_wires "[$net getName] on [$layer getName]"
            break
        }
    }
}
measure signal_wires [expr {[llength $high_wires] == 0}] \
    "$routed routed signal nets, [llength $high_wires] with wires above $target_signal_top [lrange $high_wires 0 4]"
measure routing_layers [expr {$routing_name eq $target_signal_top}] "database top routing layer $routing_name"

# SCAN
set plain {}
set scan 0
set scan_insts {}
set stitched 0
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain [$inst getName]
    } elseif {$master in [dict values $scan_twins]} {
        incr scan
        lappend scan_insts $inst
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
            incr stitched
        }
    }
}
measure scan_cells [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"

# Chains are traced from each scan input port through SCD and Q to a scan output port.
set chained {}
proc trace_chain {bterm} {
    global chained
    set net [$bterm getNet]
    set length 0
    set visited {}
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set inst [$iterm getInst]
                if {$inst in $visited} {
                    return -1
                }
                lappend visited $inst
                dict set chained $inst 1
                incr length
                set next [[$inst findITerm Q] getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            foreach other [$net getBTerms] {
                if {[$other getIoType] eq "OUTPUT" && [string match scan_out* [$other getName]]} {
                    return $length
                }
            }
            return -1
        }
        set net $next
    }
    return -1
}

if {$stitched == 0} {
    measure scan_chains 1 "not stitched yet: no scan flop has its SCD connected, so chains are not judged"
} else {
    set chains {}
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
            lappend chains [trace_chain $bterm]
        }
    }
    set complete 0
    set total 0
    foreach length $chains {
        if {$length > 0} {
            incr complete
            incr total $length
        }
    }

    # Spare flops of the map, if one is given, are the only scan flops allowed off the chains.
    set spare_map [expr {[info exists ::env(FLOW_SPARE_MAP)] ? $::env(FLOW_SPARE_MAP) : ""}]
    set spares {}
    if {$spare_map ne ""} {
        lassign [judge_spares $spare_map $chained] spares spare_faults
        measure spare_flops [expr {[llength $spare_faults] == 0}] \
            "[dict size $spares] accepted from $spare_map, [llength $spare_faults] faults [lrange $spare_faults 0 2]"
    }
    set left_out {}
    foreach inst $scan_insts {
        if {![dict exists $chained $inst] && ![dict exists $spares $inst]} {
            lappend left_out [$inst getName]
        }
    }
    set text "$complete complete chains of $target_chains (lengths $chains), $total of $scan scan flops on them"
    if {$spare_map ne ""} {
        append text ", [dict size $spares] spare flops off them"
    }
    if {[llength $left_out] > 0} {
        append text ", [llength $left_out] left out [lrange $left_out 0 4]"
    }
    measure scan_chains [expr {$complete == $target_chains && $total == $scan - [dict size $spares]}] $text
}

if {[llength $misses] > 0} {
    fail "floorplan and scan targets missed: $misses"
}
puts "floorplan and scan targets met"
