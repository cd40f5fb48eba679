source flow/lib/common.tcl
source scripts/spare_map.tcl

# TARGETS
# The specification's figures. The flow's own settings are held to them too.
set target_outline {0 0 3528.0 0 3528.0 1117.28 1904.16 1117.28 1904.16 2445.66 0 2445.66}
set target_part_places {
    u_part0 {44.16 3.78 R0}
    u_part2 {44.16 831.36 R0}
    u_part3 {44.16 1643.94 R0}
    u_part1 {1904.16 315.92 MY}
}
set target_port_order {
    west {ev_valid ev_ready ev_data}
    south {core_clk core_rst_n test_mode scan_en scan_in scan_out rd_valid rd_ready rd_data
        reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}
}
set target_port_start {west 803.0 south 1694.0}   ;# um, first pin on each edge, +-1
set target_notch_pct 25.0               ;# of the bounding box, +-1 point
set target_channel 30.0                 ;# um, widest plain channel between partitions
set target_spine 240.0                  ;# um, +-10%
set target_signal_top Metal5
set target_supply_top TopMetal2
set target_taps 5                       ;# per rail
set target_tap_edges {south west}
set target_tm2_spacing 5.0              ;# um, where one line is wider than 5 um and they run
set target_tm2_run 50.0                 ;# side by side for more than 50 um (TM2.bR)
set target_scan_chains 5                ;# chain 0 on reg_clk, 1 to 4 on the core
set target_part_chains 4                ;# each partition's, one in each core chain
set target_lockup sg13g2_dllrq_1
set target_chain_spread 1.0             ;# percent of the mean, the top's own flops in chains 1 to 4
set port_edges {
    ev_*        west
    rd_*        south
    reg_*       south
    core_clk    {south west}
    core_rst_n  {south west}
    test_mode   {south west}
    scan_*      {south west}
}

read_db $::env(FLOW_CHECK_DB)
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses {}

proc measure {item ok text} {
    global misses
    puts [format "%-5s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $item $text]
    if {!$ok} {
        lappend misses $item
    }
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# OUTLINE
lassign [box_um [$db_block getDieArea]] die_x0 die_y0 die_x1 die_y1
set vertices [[$db_block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [list [to_um [$point x]] [to_um [$point y]]]
}
set area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
}
set box_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set notch_pct [expr {100.0 * ($box_area - abs($area) / 2.0) / $box_area}]
set notch [die_notch]
if {$notch eq {}} {
    measure notch 0 "the die is not an L with one notch: [llength $points] vertices"
    fail "top floorplan targets missed: $misses"
}
lassign $notch notch_x notch_y notch_x1 notch_y1
measure notch [expr {abs($notch_x1 - $die_x1) < 0.001 && abs($notch_y1 - $die_y1) < 0.001
    && abs($notch_pct - $target_notch_pct) <= 1.0}] [format \
    "%.2f%% of the %.2f x %.2f um box (target %.0f%% +-1), from (%.2f, %.2f) to (%.2f, %.2f)" \
    $notch_pct [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $target_notch_pct {*}$notch]

# Frozen outline and places
set frozen_points {}
foreach {x y} $target_outline {
    lappend frozen_points [list [format %.3f $x] [format %.3f $y]]
}
set die_points [lsort -unique [lmap point $points {list [format %.3f [lindex $point 0]] [format %.3f [lindex $point 1]]}]]
measure outline [expr {$die_points eq [lsort -unique $frozen_points]}] \
    "die vertices [join $die_points { }], frozen [join [lsort -unique $frozen_points] { }]"
measure setting:outline [expr {$die_outline eq $target_outline && $part_places eq $target_part_places}] \
    "the flow sets an outline of [expr {[llength $die_outline] / 2}] vertices and [dict size $part_places] partition places"
foreach {name place} $target_part_places {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign $place x y orient
    lassign [$inst getLocation] at_x at_y
    measure part_place:$name [expr {abs([to_um $at_x] - $x) < 0.001 && abs([to_um $at_y] - $y) < 0.001
        && [$inst getOrient] eq $orient}] [format "at (%.2f %.2f) %s, frozen (%.2f %.2f) %s" \
        [to_um $at_x] [to_um $at_y] [$inst getOrient] $x $y $orient]
}

# PARTITIONS
# The west column is u_part0, u_part2 and u_part3 from south to north, upright. u_part1 is
# mirrored east of the spine, under the notch, with block T below it.
set parts {}
foreach name $part_insts {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
        measure partition:$name 0 "no such instance"
        continue
    }
    dict set parts $name $inst
}
if {[dict size $parts] != 4} {
    fail "floorplan targets missed: $misses"
}
foreach name $part_insts {
    dict set boxes $name [box_um [[dict get $parts $name] getBBox]]
}

proc part_box {name side} {
    global boxes
    return [lindex [dict get $boxes $name] [lsearch {x0 y0 x1 y1} $side]]
}

foreach name {u_part0 u_part2 u_part3} {
    set inst [dict get $parts $name]
    measure orient:$name [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        "[$inst getOrient], [$inst getPlacementStatus], at x [format %.2f [part_box $name x0]]"
}
set inst [dict get $parts u_part1]
measure orient:u_part1 [expr {[$inst getOrient] eq "MY" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getOrient], [$inst getPlacementStatus]"

set column_x [lsort -unique [lmap name {u_part0 u_part2 u_part3} {format %.3f [part_box $name x0]}]]
set stacked [expr {[llength $column_x] == 1 && [part_box u_part0 y1] <= [part_box u_part2 y0]
    && [part_box u_part2 y1] <= [part_box u_part3 y0]}]
measure west_column $stacked "x0 $column_x, u_part0 then u_part2 then u_part3 northwards"

set spine [expr {[part_box u_part1 x0] - [part_box u_part0 x1]}]
measure spine [expr {abs($spine - $target_spine) <= 0.1 * $target_spine}] \
    [format "%.2f um between the west column and u_part1 (target about %.0f)" $spine $target_spine]
measure u_part1 [expr {abs([part_box u_part1 y1] - $notch_y) < 10.0 && [part_box u_part1 x0] >= $notch_x - 0.01
    && [part_box u_part1 y0] > $die_y0 + 100.0}] [format \
    "from (%.2f, %.2f) to (%.2f, %.2f), under the notch at y %.2f, block T below it" \
    {*}[dict get $boxes u_part1] $notch_y]

foreach {lower upper} {u_part0 u_part2 u_part2 u_part3} {
    set gap [expr {[part_box $upper y0] - [part_box $lower y1]}]
    measure channel:$lower:$upper [expr {$gap >= 0 && $gap <= $target_channel}] \
        [format "%.2f um (at most %.0f)" $gap $target_channel]
}

foreach name $part_insts {
    measure notch_clear:$name [expr {![overlaps [dict get $boxes $name] $notch]}] \
        [format "(%.2f, %.2f) to (%.2f, %.2f)" {*}[dict get $boxes $name]]
}

# Each partition's signal pins must lie along the edge that faces the spine.
proc facing_edge {name} {
    global parts boxes
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set east 0
    set west 0
    set other 0
    foreach iterm [[dict get $parts $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {abs($px1 - $x1) < 1.0} {
            incr east
        } elseif {abs($px0 - $x0) < 1.0} {
            incr west
        } else {
            incr other
        }
    }
    return [list $east $west $other]
}
foreach name $part_insts {
    lassign [facing_edge $name] east west other
    set want [expr {$name eq "u_part1" ? "west" : "east"}]
    set ok [expr {$want eq "east" ? $east > 0 && $west + $other == 0 : $west > 0 && $east + $other == 0}]
    measure ports:$name $ok "signal pins east $east, west $west, elsewhere $other, facing $want onto the spine"
}

# ROWS
# Rows lie only in the spine and block T, never in a channel, the west margin or the notch.
set spine_x0 [part_box u_part0 x1]
set spine_x1 [part_box u_part1 x0]
set free_areas [list \
    [list $die_x0 $die_y0 [part_box u_part0 x0] $die_y1] \
    [list [part_box u_part0 x0] [part_box u_part0 y1] $spine_x0 [part_box u_part2 y0]] \
    [list [part_box u_part2 x0] [part_box u_part2 y1] $spine_x0 [part_box u_part3 y0]] \
    $notch]
set stray_rows {}
set row_count 0
foreach row [$db_block getRows] {
    incr row_count
    set box [box_um [$row getBBox]]
    foreach free $free_areas {
        if {[overlaps $box $free]} {
            lappend stray_rows [$row getName]
            break
        }
    }
    foreach name $part_insts {
        if {[overlaps $box [dict get $boxes $name]]} {
            lappend stray_rows [$row getName]
            break
        }
    }
}
measure rows [expr {$row_count > 0 && [llength $stray_rows] == 0}] \
    "$row_count rows, [llength $stray_rows] in a channel, the margin, the notch or a partition [lrange $stray_rows 0 4]"

# The top has no utilization target. Its cells are given against the rows that it has.
set row_area 0.0
foreach row [$db_block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
puts [format "info  %-24s %.1f%%: cells %.0f um2 in rows of %.0f um2 (spine and block T)" utilization \
    [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]

# PORTS
proc port_edge {box} {
    global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
    lassign $box x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 0.01} {
        return west
    }
    if {abs($y0 - $die_y0) < 0.01} {
        return south
    }
    if {abs($x1 - $die_x1) < 0.01 || abs($x1 - $notch_x) < 0.01} {
        return east
    }
    return north
}

set wrong_side {}
set wrong_layer {}
set unlisted {}
set event_layers {}
set event_outside {}
set south_t {}
set top_signal_level [layer_number $target_signal_top]
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want {}
    foreach {pattern edges} $port_edges {
        if {[string match $pattern $name]} {
            set want $edges
            break
        }
    }
    if {$want eq {}} {
        lappend unlisted $name
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [box_um $box]
            set edge [port_edge $shape]
            if {$edge ni $want} {
                lappend wrong_side "$name on $edge"
            }
            if {[layer_number $layer] > $top_signal_level} {
                lappend wrong_layer "$name on $layer"
            }
            if {[string match ev_* $name]} {
                dict incr event_layers $layer
                if {[lindex $shape 1] < [part_box u_part0 y1] || [lindex $shape 3] > [part_box u_part2 y0]} {
                    lappend event_outside $name
                }
            }
            if {([string match rd_* $name] || [string match reg_* $name]) && [lindex $shape 0] < $spine_x1} {
                lappend south_t $name
            }
        }
    }
}
# Port order along each edge, as frozen
set order_errors {}
foreach {edge names} $target_port_order {
    set previous -1e9
    set first {}
    foreach name $names {
        set bits {}
        foreach bterm [$db_block getBTerms] {
            if {[regexp [format {^%s(\[([0-9]+)\])?$} $name] [$bterm getName] -> bus index]} {
                lappend bits [list [expr {$bus eq "" ? -1 : $index}] $bterm]
            }
        }
        if {[llength $bits] == 0} {
            lappend order_errors "$name missing"
            continue
        }
        foreach bit [lsort -integer -index 0 $bits] {
            set bterm [lindex $bit 1]
            set shape [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
            set position [expr {$edge eq "west" ? ([lindex $shape 1] + [lindex $shape 3]) / 2
                : ([lindex $shape 0] + [lindex $shape 2]) / 2}]
            if {$first eq {}} {
                set first $position
            }
            if {$position < $previous - 0.001} {
                lappend order_errors "[$bterm getName] before its predecessor on the $edge edge"
            }
            set previous $position
        }
    }
    if {$first eq {} || abs($first - [dict get $target_port_start $edge]) > 1.0} {
        lappend order_errors [format "first %s pin at %s, frozen %.2f" $edge $first [dict get $target_port_start $edge]]
    }
}
measure port_order [expr {[llength $order_errors] == 0}] \
    "[llength $order_errors] ports out of the frozen order [lrange $order_errors 0 4]"
measure port_sides [expr {[llength $wrong_side] == 0 && [llength $unlisted] == 0}] \
    "[llength $wrong_side] ports off their edges [lrange $wrong_side 0 4], [llength $unlisted] in no group [lrange $unlisted 0 4]"
measure port_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] ports above $target_signal_top [lrange $wrong_layer 0 4]"
set metal3 [expr {[dict exists $event_layers Metal3] ? [dict get $event_layers Metal3] : 0}]
set metal5 [expr {[dict exists $event_layers Metal5] ? [dict get $event_layers Metal5] : 0}]
measure event_link [expr {$metal3 + $metal5 == 82 && abs($metal3 - $metal5) <= 2 && [llength $event_outside] == 0}] \
    "$metal3 pins on Metal3, $metal5 on Metal5, [llength $event_outside] outside the u_part0 to u_part2 channel"
measure readout_register [expr {[llength $south_t] == 0}] \
    "[llength $south_t] rd_ or reg_ pins west of block T [lrange $south_t 0 4]"

# FIRST REGISTER
# Each event input is followed through buffers and inverters to its first flops, which must sit
# in the spine. Only such repeaters may stand in the channel.
proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
set far_flops {}
set channel_cells {}
set first_flops 0
foreach bterm [$db_block getBTerms] {
    if {![string match ev_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {[is_flop $inst]} {
                    incr first_flops
                    if {$x0 < $spine_x0 || $x1 > $spine_x1} {
                        lappend far_flops [$inst getName]
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    lappend far_flops "[$bterm getName] reaches [$inst getName]"
                    continue
                }
                if {$x1 <= $spine_x0 && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend channel_cells [$inst getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
measure first_register [expr {$first_flops > 0 && [llength $far_flops] == 0 && [llength $channel_cells] == 0}] \
    [format "%d first flops on the event link, %d outside the spine %s, %d logic cells west of it %s" \
        $first_flops [llength $far_flops] [lrange $far_flops 0 3] [llength $channel_cells] [lrange $channel_cells 0 3]]

# ROUTING LAYERS
# The top's signals stay on Metal5 and below, and the partitions' abstract must keep them out
# of every partition outline on Metal1 to Metal5.
set top_routing [$tech findRoutingLayer [$db_block getMaxRoutingLayer]]
set routing_name [expr {$top_routing eq "NULL" ? "unset" : [$top_routing getName]}]
measure routing_layers [expr {$routing_name eq $target_signal_top
    && [lindex [split $signal_layers -] end] eq $target_signal_top}] \
    "database top routing layer $routing_name, flow signal layers $signal_layers"

# Obstructions of the abstract and of the top together must cover each partition on Metal1 to
# Metal5, but for the strip along its port edge.
set open_layers {}
foreach name $part_insts {
    set inst [dict get $parts $name]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {$x0 + $port_strip}]
    } else {
        set x1 [expr {$x1 - $port_strip}]
    }
    set clip [list $x0 $y0 $x1 $y1]
    set clip_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach level {1 2 3 4 5} {
        set layer [$tech findRoutingLayer $level]
        set covers {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                lappend covers [lmap value [place_box $inst [$obstruction xMin] [$obstruction yMin] \
                    [$obstruction xMax] [$obstruction yMax]] {to_um $value}]
            }
        }
        foreach obstruction [$db_block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer} {
                lappend covers [box_um $box]
            }
        }
        if {[union_area $covers $clip] < $clip_area - 0.01} {
            lappend open_layers $name:[$layer getName]
        }
    }
}
measure partition_layers [expr {[llength $open_layers] == 0}] \
    "Metal1 to Metal5 over every partition outside a $port_strip um port strip, open: [lrange $open_layers 0 5]"

set notch_open {}
foreach level {1 2 3 4 5} {
    set layer [$tech findRoutingLayer $level]
    set covered 0
    foreach obstruction [$db_block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= $notch_x + 0.001 && $y0 <= $notch_y + 0.001 && $x1 >= $die_x1 - 0.001 && $y1 >= $die_y1 - 0.001} {
                set covered 1
            }
        }
    }
    if {!$covered} {
        lappend notch_open [$layer getName]
    }
}
measure notch_layers [expr {[llength $notch_open] == 0}] "notch obstructions missing on: [join $notch_open { }]"

# TAPS
# The flow writes the taps that it built. Each must lie on a wire of its net, on a south or
# west collector, and never on the north or east edges.
set tap_file $out_dir/reports/taps.rpt
if {![file exists $tap_file]} {
    fail "no tap report at $tap_file"
}
set tap_count {}
set tap_errors {}
set rows 0
foreach line [lrange [split [string trim [read_file $tap_file]] \n] 1 end] {
    if {![regexp {^(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\S+)$} $line -> net layer x y edge anchor]} {
        fail "unreadable tap line: $line"
    }
    incr rows
    dict incr tap_count $net
    if {$edge ni $target_tap_edges} {
        lappend tap_errors "$net $edge $anchor on a forbidden edge"
    }
    set nearest [expr {min($x - $die_x0, $y - $die_y0, $die_x1 - $x, $die_y1 - $y)}]
    set side [expr {$x - $die_x0 == $nearest ? "west" : ($y - $die_y0 == $nearest ? "south" : "other")}]
    if {$side ne $edge || $nearest > 50.0} {
        lappend tap_errors [format "%s %s tap at (%.2f, %.2f) is %.1f um from the %s edge" $net $edge $x $y $nearest $side]
    }
    set found 0
    set db_net [$db_block findNet $net]
    if {$db_net ne "NULL"} {
        foreach swire [$db_net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                    lassign [box_um $wire] x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set found 1
                    }
                }
            }
        }
    }
    if {!$found} {
        lappend tap_errors [format "%s tap at (%.2f, %.2f) lies on no %s wire of its net" $net $x $y $layer]
    }
}
set counts_ok 1
foreach net {VDD VSS} {
    if {![dict exists $tap_count $net] || [dict get $tap_count $net] != $target_taps} {
        set counts_ok 0
    }
}
measure taps [expr {$counts_ok && [dict size $tap_count] == 2 && [llength $tap_errors] == 0}] \
    "$rows taps, per net $tap_count, [llength $tap_errors] faults [lrange $tap_errors 0 3]"

# TOPMETAL1
# The top's own TopMetal1 lies in the west margin, the spine and block T, never over a
# partition or in a channel. pdngen ends a strap up to half a micron past an area's edge, in
# the partition's empty margin, which the tolerance allows.
set tolerance 0.5
set own_areas [list \
    [list $die_x0 $die_y0 [part_box u_part0 x0] $die_y1] \
    [list $spine_x0 $die_y0 $spine_x1 $die_y1] \
    [list $spine_x1 $die_y0 $die_x1 [part_box u_part1 y0]]]
set stray_top1 {}
set top1_count 0
foreach net {VDD VSS} {
    foreach swire [[$db_block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            incr top1_count
            lassign [box_um $wire] x0 y0 x1 y1
            set inside 0
            foreach area $own_areas {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 >= $ax0 - $tolerance && $x1 <= $ax1 + $tolerance
                    && $y0 >= $ay0 - $tolerance && $y1 <= $ay1 + $tolerance} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend stray_top1 [format "%s (%.2f, %.2f) to (%.2f, %.2f)" $net $x0 $y0 $x1 $y1]
            }
        }
    }
}
measure top_metal1 [expr {$top1_count > 0 && [llength $stray_top1] == 0}] \
    "$top1_count TopMetal1 shapes of the top, [llength $stray_top1] outside the margin, spine and block T [lrange $stray_top1 0 2]"

# TOPMETAL2 SPACING
# TM2.bR: lines where one is wider than 5 um keep 5 um apart over a parallel run of 50 um.
set lines {}
foreach net [$db_block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $target_supply_top} {
                lappend lines [box_um $wire]
            }
        }
    }
}
set close {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0}]
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] bx0 by0 bx1 by1
        if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= 5.0} {
            continue
        }
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {($gap_y > 0 && $gap_y < $target_tm2_spacing && $run_x > $target_tm2_run)
            || ($gap_x > 0 && $gap_x < $target_tm2_spacing && $run_y > $target_tm2_run)} {
            lappend close [format "(%.2f, %.2f) and (%.2f, %.2f)" $ax0 $ay0 $bx0 $by0]
        }
    }
}
measure tm2_spacing [expr {[llength $lines] > 0 && [llength $close] == 0}] \
    "[llength $lines] $target_supply_top shapes, [llength $close] pairs closer than $target_tm2_spacing um [lrange $close 0 2]"

# SCAN CHAINS
# A stitched database has its chains traced from each scan_in to its scan_out, past buffers,
# delay cells and diodes. One whose SCD pins are all open and whose scan outputs are all tied is
# not stitched yet, and says so.
proc is_scan_flop {inst} {
    return [string match {sg13g2_sdf*} [[$inst getMaster] getName]]
}

# The cell that drives a net, past buffers, or the input port that does.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
            return [list cell $inst [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The clock port behind a clock pin, through the tree's buffers and the clock gates.
proc clock_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [source_of $net]
        if {[lindex $source 0] eq "port"} {
            return [lindex $source 1]
        }
        if {$source eq {} || ![string match {sg13g2_slgcp_*} [[[lindex $source 1] getMaster] getName]]} {
            return ""
        }
        set net [[[lindex $source 1] findITerm CLK] getNet]
    }
    return ""
}

# Scan loads of a net, past buffers and delay cells: {flop INST}, {part INST CHAIN},
# {latch INST} or {port NAME} of a scan output. Functional loads and diodes are passed over.
proc scan_loads {net} {
    global target_lockup
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
            lappend found [list part $inst $chain]
        } elseif {[$master getName] eq $target_lockup && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Input pins that a net reaches past buffers and delay cells, but for scan inputs and diodes.
proc functional_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
            lappend found {*}[functional_loads [[[$iterm getInst] findITerm X] getNet]]
        } elseif {![string match {sg13g2_antenna*} $master]} {
            lappend found $iterm
        }
    }
    return $found
}

set scan_flops {}
set stitched 0
foreach inst [$db_block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            incr stitched
        }
    }
}
set tied_outputs 0
foreach bterm [$db_block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        set source [source_of [$bterm getNet]]
        if {[lindex $source 0] eq "cell" && [string match {sg13g2_tielo} [[[lindex $source 1] getMaster] getName]]} {
            incr tied_outputs
        }
    }
}

if {$stitched == 0 && $tied_outputs > 0} {
    puts [format "info  %-24s not stitched: %d scan flops with open SCD, %d scan outputs tied" \
        scan [llength $scan_flops] $tied_outputs]
} else {
    set chain_errors {}
    set owner {}
    set own_counts {}
    set part_uses {}
    set lockup_errors {}
    set lockups 0
    set stray_latches {}
    set chain_items {}
    for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
        set input [$db_block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL"} {
            lappend chain_errors "no scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set items {}
        set own 0
        set after_part ""
        set end ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after [llength $items] elements"
                break
            }
            lassign [lindex $loads 0] kind object index
            if {$kind in {latch part} && $object in $items} {
                set end "passes [$object getName] twice"
                break
            }
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    set end "ends at $object"
                } elseif {$after_part ne ""} {
                    lappend lockup_errors "$after_part exit has no lockup latch"
                }
                break
            }
            if {$after_part ne "" && $kind ne "latch"} {
                lappend lockup_errors "$after_part exit has no lockup latch"
            }
            if {$kind eq "latch"} {
                set name [$object getName]
                if {$after_part eq ""} {
                    lappend stray_latches $name
                } else {
                    incr lockups
                    if {[clock_of [$object findITerm GATE_N]] ne "core_clk"} {
                        lappend lockup_errors "$name GATE_N is not on core_clk"
                    }
                    set reset [source_of [[$object findITerm RESET_B] getNet]]
                    if {[lindex $reset 0] ne "cell" || [[[lindex $reset 1] getMaster] getName] ne "sg13g2_tiehi"} {
                        lappend lockup_errors "$name RESET_B is not tied high"
                    }
                }
                set after_part ""
                lappend items $object
                set net [[$object findITerm Q] getNet]
            } elseif {$kind eq "part"} {
                set after_part "[$object getName] chain $index"
                dict lappend part_uses "[$object getName] $index" $chain
                lappend items $object
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
            } else {
                set after_part ""
                if {[dict exists $owner $object]} {
                    set end "[$object getName] is in chain [dict get $owner $object] too"
                    break
                }
                dict set owner $object $chain
                lappend items $object
                incr own
                set net [[$object findITerm Q] getNet]
            }
            if {$net eq "NULL"} {
                set end "open output after [llength $items] elements"
                break
            }
        }
        if {$end ne ""} {
            lappend chain_errors "chain $chain: $end"
        }
        dict set own_counts $chain $own
        dict set chain_items $chain $items
    }
    measure scan_chains [expr {$scan_chains == $target_scan_chains && [llength $chain_errors] == 0}] \
        "$target_scan_chains chains traced from scan_in to scan_out (flow $scan_chains), [llength $chain_errors] broken [lrange $chain_errors 0 2]"

    # Every scan flop is in exactly one chain, chain 0 holding the reg_clk domain and the other
    # chains the core. Spare flops of the map, if one is given, are the only ones allowed off them.
    set spare_map [expr {[info exists ::env(FLOW_SPARE_MAP)] ? $::env(FLOW_SPARE_MAP) : ""}]
    set spares {}
    if {$spare_map ne ""} {
        lassign [judge_spares $spare_map $owner] spares spare_faults
        measure spare_flops [expr {[llength $spare_faults] == 0}] \
            "[dict size $spares] accepted from $spare_map, [llength $spare_faults] faults [lrange $spare_faults 0 2]"
    }
    set misplaced {}
    set left_out {}
    foreach inst $scan_flops {
        if {![dict exists $owner $inst]} {
            if {![dict exists $spares $inst]} {
                lappend left_out [$inst getName]
            }
            continue
        }
        set clock [clock_of [$inst findITerm CLK]]
        set chain [dict get $owner $inst]
        if {($clock eq "reg_clk") != ($chain == 0) || $clock ni {core_clk reg_clk}} {
            lappend misplaced "[$inst getName] ($clock) in chain $chain"
        }
    }
    set text "[dict size $owner] of [llength $scan_flops] scan flops in a chain, [llength $misplaced] in a chain of another clock [lrange $misplaced 0 2]"
    if {$spare_map ne ""} {
        append text ", [dict size $spares] spare flops off them"
    }
    if {[llength $left_out] > 0} {
        append text ", [llength $left_out] left out [lrange $left_out 0 4]"
    }
    measure scan_flops [expr {[llength $left_out] == 0 && [llength $misplaced] == 0}] $text

    # Core chain k holds chain k - 1 of every partition, once.
    set part_errors {}
    foreach name $part_insts {
        for {set index 0} {$index < $target_part_chains} {incr index} {
            set uses [expr {[dict exists $part_uses "$name $index"] ? [dict get $part_uses "$name $index"] : {}}]
            if {$uses ne [list [expr {$index + 1}]]} {
                lappend part_errors "$name chain $index in chains {$uses}"
            }
        }
    }
    measure scan_partitions [expr {[dict size $part_uses] == [llength $part_insts] * $target_part_chains
        && [llength $part_errors] == 0}] \
        "[dict size $part_uses] partition chains in use, [llength $part_errors] not once in chain index + 1 [lrange $part_errors 0 2]"

    measure scan_lockups [expr {$lockups == [llength $part_insts] * $target_part_chains && [llength $lockup_errors] == 0}] \
        "$lockups $target_lockup after partition exits, [llength $lockup_errors] faults [lrange $lockup_errors 0 2], [llength $stray_latches] elsewhere"

    # A synchronizer's first stage takes the other clock's flop on D, or a constant on D and a
    # reset port on RESET_B, and feeds only the next stage. Its chain must go straight on to that
    # stage.
    set first_stages 0
    set stage_errors {}
    foreach inst [dict keys $owner] {
        set source [source_of [[$inst findITerm D] getNet]]
        set foreign 0
        if {[lindex $source 0] eq "cell"} {
            set driver [lindex $source 1]
            if {[[$driver getMaster] getName] eq "sg13g2_tiehi"
                && [lindex [source_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"} {
                set foreign 1
            } elseif {[is_scan_flop $driver] && [clock_of [$driver findITerm CLK]] ne [clock_of [$inst findITerm CLK]]} {
                set foreign 1
            }
        }
        set next [functional_loads [[$inst findITerm Q] getNet]]
        if {!$foreign || [llength $next] != 1 || [[[lindex $next 0] getMTerm] getName] ne "D"} {
            continue
        }
        incr first_stages
        set second [[lindex $next 0] getInst]
        set items [dict get $chain_items [dict get $owner $inst]]
        set position [lsearch -exact $items $inst]
        if {[lindex $items [expr {$position + 1}]] ne $second} {
            lappend stage_errors "[$inst getName] not followed by [$second getName]"
        }
    }
    measure scan_synchronizers [expr {$first_stages > 0 && [llength $stage_errors] == 0}] \
        "$first_stages synchronizer first stages, [llength $stage_errors] not followed by their second stage [lrange $stage_errors 0 1]"

    set core_counts [lmap chain [lrange [lsort -integer [dict keys $own_counts]] 1 end] {dict get $own_counts $chain}]
    set mean [expr {[llength $core_counts] ? double([tcl::mathop::+ {*}$core_counts]) / [llength $core_counts] : 0}]
    set spread [expr {$mean > 0 ? 100.0 * max([tcl::mathfunc::max {*}$core_counts] - $mean,
        $mean - [tcl::mathfunc::min {*}$core_counts]) / $mean : 100.0}]
    measure scan_balance [expr {[llength $core_counts] == $target_scan_chains - 1 && $spread <= $target_chain_spread}] \
        [format "own flops %s in chains 1 to %d, %.2f%% from their mean (at most %.1f%%), chain 0 %s" \
            [join $core_counts /] [llength $core_counts] $spread $target_chain_spread \
            [expr {[dict exists $own_counts 0] ? [dict get $own_counts 0] : "missing"}]]

    # Whole lengths need the partition's chain report, which the placed abstract lacks.
    set part_report $::env(FLOW_PART_VIEWS)/scan_chains.txt
    if {[file exists $part_report]} {
        set part_lengths {}
        foreach line [split [read_file $part_report] \n] {
            if {[regexp {^\s*([0-9]+)\s+[0-9]+\s+\S+\s*$} $line -> chain]} {
                dict incr part_lengths $chain
            }
        }
        set totals {}
        dict for {chain own} $own_counts {
            set total $own
            if {$chain > 0 && [dict exists $part_lengths [expr {$chain - 1}]]} {
                incr total [expr {[llength $part_insts] * [dict get $part_lengths [expr {$chain - 1}]]}]
            }
            lappend totals $total
        }
        puts [format "info  %-24s flops in chains 0 to %d: %s, with partition chains from %s" \
            scan_lengths [expr {[llength $totals] - 1}] [join $totals /] $part_report]
    } else {
        puts [format "info  %-24s no partition chain report at %s, own flops only" scan_lengths $part_report]
    }
}

if {[llength $misses] > 0} {
    fail "top floorplan targets missed: $misses"
}
puts "top floorplan targets met"
