source flow/lib/common.tcl

# NETLIST AND CONSTRAINTS
read_kit_liberty
read_kit_lef
read_verilog $out_dir/1_synth.v
link_design $block
read_constraints
set_flow_settings
check_constraints floorplan

# Synthesis left out ABC's buffering, and this also removes the pass-through buffers.
remove_buffers

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

set db [ord::get_db]
set db_block [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set part [$db findMaster $part_master]
set part_width [to_um [$part getWidth]]
set part_height [to_um [$part getHeight]]

set found [lmap inst [macro_insts] {$inst getName}]
if {$found ne $part_insts} {
    fail "expected partitions $part_insts, found $found"
}

# OUTLINE
# The core is the L inset by one row and a few sites, so that every rail and strap stays inside
# the die. The spine and the channels follow from the partitions' places.
lassign $die_outline - - die_width - - notch_y spine_x1 - - die_height
set core_outline [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$spine_x1 - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$spine_x1 - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

foreach {name place} $part_places {
    lassign $place x y orient
    set ${name}_x $x
    set ${name}_y $y
}
set part0_y $u_part0_y
set part1_y $u_part1_y
set part2_y $u_part2_y
set part3_y $u_part3_y
set west_x $u_part0_x
set spine_x0 [expr {$west_x + $part_width}]
set t_top [snap_down [expr {$part1_y - $t_halo}] $row_height]
if {$u_part1_x != $spine_x1 || abs($part1_y + $part_height + $core_margin_y - $notch_y) > 0.001} {
    fail "u_part1 at ($u_part1_x, $part1_y) does not sit right under the notch at ($spine_x1, $notch_y)"
}
set notch_area [expr {($die_width - $spine_x1) * ($die_height - $notch_y)}]
puts [format "outline: box %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f), %.2f%% of the box" \
    $die_width $die_height [expr {$die_width - $spine_x1}] [expr {$die_height - $notch_y}] \
    $spine_x1 $notch_y [expr {100.0 * $notch_area / ($die_width * $die_height)}]]
puts [format "outline: spine %.2f um wide, block T %.2f um tall, channels %.2f and %.2f um" \
    [expr {$spine_x1 - $spine_x0}] [expr {$t_top - $core_margin_y}] [expr {$part2_y - $part0_y - $part_height}] \
    [expr {$part3_y - $part2_y - $part_height}]]

# TRACKS
set track_x_pitch 0.48
set track_y_pitch 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_flow_layers

# PARTITIONS
# The west column faces east onto the spine, and u_part1 is mirrored to face west onto it.
foreach {name place} $part_places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$db_block findInst $name] setPlacementStatus FIRM
    puts [format "partition: %s at (%.2f, %.2f) %s" $name $x $y $orient]
}
check_macros

# The abstract's obstructions stop at the partition's core, so the top's signals could still
# cross its edges. Each partition is covered on Metal1 to Metal5, but for a strip along its
# port edge, where the abstract already blocks all but the pins.
foreach name $part_insts {
    set inst [$db_block findInst $name]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {$x0 + $port_strip}]
    } else {
        set x1 [expr {$x1 - $port_strip}]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] \
            [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
}

# The top routes in the spine, in block T and in the channels only. The west margin beside the
# partitions and the core margins around them are obstructed as well, because the global router
# otherwise cleared overflow in the spine with detours of several millimetres around the
# partitions (run T12). The event link keeps its way in through the margin.
set margins [list \
    [list 0 0 $west_x [expr {$part0_y + $part_height}]] \
    [list 0 $part2_y $west_x $die_height] \
    [list $west_x 0 $spine_x0 $part0_y] \
    [list $west_x [expr {$part3_y + $part_height}] $spine_x0 $die_height] \
    [list $spine_x1 [expr {$part1_y + $part_height}] $die_width $notch_y] \
    [list [expr {$die_width - $core_margin_x}] $part1_y $die_width $notch_y]]
foreach box $margins {
    lassign $box x0 y0 x1 y1
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] \
            [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
}

# ROWS
# Cells go only in the spine and in block T. The channels and the west margin keep no rows,
# so the event link crosses its channel on wires alone.
set cell_regions [list \
    [list [expr {$spine_x0 + $part_halo}] $core_margin_y [expr {$spine_x1 - $part_halo}] \
        [expr {$die_height - $core_margin_y}]] \
    [list [expr {$spine_x1 - $part_halo}] $core_margin_y [expr {$die_width - $core_margin_x}] $t_top]]

foreach row [$db_block getRows] {
    set box [$row getBBox]
    set row_x0 [to_um [$box xMin]]
    set row_x1 [to_um [$box xMax]]
    set row_y0 [to_um [$box yMin]]
    set row_y1 [to_um [$box yMax]]
    set spans {}
    foreach region $cell_regions {
        lassign $region x0 y0 x1 y1
        if {$row_y0 >= $y0 && $row_y1 <= $y1} {
            lappend spans [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $merged {
        lassign $span x0 x1
        set x0 [snap_up $x0 $site_width]
        set sites [expr {int(floor(($x1 - $x0) / $site_width + 1e-9))}]
        if {$sites > 0} {
            odb::dbRow_create $db_block ${name}_$piece $site [to_dbu $x0] [to_dbu $row_y0] \
                $orient HORIZONTAL $sites [$site getWidth]
            incr piece
        }
    }
}
puts "rows: [llength [$db_block getRows]] in the spine and block T"

# BLOCKAGES
# Hard placement blockages keep global placement out of the areas without rows. The polygon
# die already carries obstructions on every layer over the notch.
set blocked [list \
    [list 0 0 $west_x $die_height] \
    [list $west_x [expr {$part0_y + $part_height}] $spine_x0 $part2_y] \
    [list $west_x [expr {$part2_y + $part_height}] $spine_x0 $part3_y] \
    [list $spine_x1 $t_top $die_width $part1_y] \
    [list $spine_x1 $notch_y $die_width $die_height]]
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $db_block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# PORTS
# Every group is spread evenly over its stretch of edge, each pin on the nearest track of its
# layer, with the layers taken in turn. The event link puts a pin on every track or second
# track of both its layers, because 82 pins do not fit a 30 um channel on one.
proc port_bits {name} {
    set pattern [format {^%s(\[([0-9]+)\])?$} $name]
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName] -> bus index]} {
            lappend bits [list [expr {$bus eq "" ? -1 : $index}] [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        fail "port list names $name, which is no port"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_port_group {names edge from to layers pitch} {
    global placed_ports
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    set slots [expr {int(ceil(double([llength $ports]) / [llength $layers]))}]
    set step [expr {($to - $from) / ($slots + 1)}]
    if {$step < $pitch} {
        fail "[llength $ports] ports on $layers do not fit $from to $to um of the $edge edge"
    }
    set index 0
    foreach port $ports {
        set slot [expr {$index / [llength $layers]}]
        set position [expr {round(($from + $step * ($slot + 1)) / $pitch) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west {set location [list 0 $position]; set size {0.6 0.2}}
            south {set location [list $position 0]; set size {0.2 0.6}}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed_ports $port
        incr index
    }
    puts [format "ports: %d on the %s edge, %s, from %.2f to %.2f um, about %.2f um apart" [llength $ports] \
        $edge [join $layers /] [expr {$from + $step}] [expr {$from + $step * $slots}] $step]
}

set placed_ports {}
place_port_group $event_ports west [expr {$part0_y + $part_height + 1.0}] [expr {$part2_y - 1.0}] \
    $event_layers $track_y_pitch
place_port_group $spine_ports south $spine_x0 $spine_x1 $south_layers $track_x_pitch
place_port_group $block_t_ports south $spine_x1 $die_width $south_layers $track_x_pitch

set unplaced {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getName] ni $placed_ports} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0 || [llength $placed_ports] != [llength [lsort -unique $placed_ports]]} {
    fail "port groups leave out [llength $unplaced] ports ($unplaced) or name one twice"
}

# SCAN REPLACEMENT
# Flops are swapped before the power grid is built, since scan_replace crashes on this kit once
# the grid exists. Chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set plain_flops {}
foreach inst [$db_block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops kept no scan twin: [lrange $plain_flops 0 9]"
}

# POWER GRID
source flow/srb_top/pdn.tcl
check_supplies -floorplanning

save_stage 2_floorplan
