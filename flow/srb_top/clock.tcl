source flow/lib/common.tcl
source flow/srb_top/clock_arrivals.tcl

set ::scan_enable_free 1
load_stage 4_scan
set db_block [ord::get_db_block]
set spine_west [expr {[to_um [[[$db_block findInst u_part0] getBBox] xMax]] + $part_halo + 4.0}]
set spine_east [expr {[to_um [[[$db_block findInst u_part1] getBBox] xMin]] - $part_halo - 4.0}]

estimate_parasitics -placement

# PARTITIONS OFF THE TREE
# With the partitions on the net, the builder put them and the FIFO's clock gates on one macro
# tree, with clusters spanning the die, and padded every register to the partitions' clock tree
# path. Each partition gets a branch of its own once the register tree stands.
foreach part $part_insts {
    [[$db_block findInst $part] findITerm core_clk] disconnect
}

# REGISTER TREES
# The builder balances each clock gate by the latency of the tree below it.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none
repair_clock_nets

# CLOCK FANOUT
# The builder can leave more than eight leaf buffers on a root net, as on reg_clk. Such loads are
# cut by location into groups of at most eight, each behind a copy of the driver at its centre.
proc split_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

# insert_buffer makes its names unique with a number, and returns the buffer.
proc mark_clock_output {buffer} {
    global db_block
    [[[$db_block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
}

foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] <= $clock_cluster_size || $driver eq ""} {
        continue
    }
    foreach group [split_groups $loads $clock_cluster_size] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
            -load_pins [get_pins [lmap load $group {lindex $load 2}]] -location [list [to_um $x] [to_um $y]] \
            -buffer_name clock_split -net_name clock_split_net]
        mark_clock_output $buffer
    }
    puts "clock: [llength $loads] loads of [$net getName] split into groups of $clock_cluster_size at most"
}
detailed_placement

# PARTITION BRANCHES
# Each partition's clock pin is driven from the clock port by its own chain of repeaters, up the
# side of the spine that it faces, with the last one beside the pin.
set port [$db_block findBTerm core_clk]
set port_net [$port getNet]
lassign [box_um [[lindex [$port getBPins] 0] getBBox]] port_x

# Points along the branch, every step from the pin back towards the port.
proc branch_points {pin_x pin_y side_x port_x step} {
    set points {}
    set length [expr {abs($pin_x - $side_x) + $pin_y + abs($side_x - $port_x)}]
    for {set along 0.0} {$along < $length - $step / 2} {set along [expr {$along + $step}]} {
        if {$along <= $pin_y} {
            lappend points [list $side_x [expr {$pin_y - $along}]]
        } else {
            set x [expr {$side_x + ($port_x > $side_x ? 1 : -1) * ($along - $pin_y)}]
            lappend points [list $x 1.0]
        }
    }
    return $points
}

set branch_heads {}
foreach part $part_insts {
    set inst [$db_block findInst $part]
    set iterm [$inst findITerm core_clk]
    $iterm connect $port_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side_x [expr {[$inst getOrient] eq "MY" ? $spine_east : $spine_west}]
    set load [get_pins $part/core_clk]
    set index 0
    foreach point [branch_points [to_um $pin_x] [to_um $pin_y] $side_x $port_x $branch_step] {
        set buffer [insert_buffer -buffer_cell $branch_buffer -net [$port_net getName] -load_pins $load \
            -location $point -buffer_name ${part}_clock -net_name ${part}_clock_net]
        mark_clock_output $buffer
        if {$index == 0} {
            dict set pin_drivers $part [get_full_name $buffer]
        }
        set load [get_pins [get_full_name $buffer]/A]
        incr index
    }
    lappend branch_heads [get_full_name $buffer]
    puts "clock: $part branch of $index repeaters"
}
detailed_placement

# BRANCH BALANCE
# Each partition's registers, at its clock pin plus its view's latency, are set to the mean arrival
# of the top's registers at its ports, at the slow corner. A partition that comes too late even on
# its shortest branch delays the whole register tree behind the port instead.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "clock: %s view latency %.3f ns" $corner [view_latency $corner]]
}

proc offsets_text {offsets} {
    return [join [lmap {part offset} $offsets {format "%s %+.3f" $part $offset}] ", "]
}

# Buffers in series ahead of the loads, all driven from the loads' net.
proc add_delay {loads count location prefix} {
    global delay_buffer
    for {set index 0} {$index < $count} {incr index} {
        set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        set buffer [insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $loads -location $location \
            -buffer_name $prefix -net_name ${prefix}_net]
        mark_clock_output $buffer
        set loads [get_pins [get_full_name $buffer]/A]
    }
    detailed_placement
    estimate_parasitics -placement
    return $loads
}

# The first buffer measures the step, and the rest follow in a few rounds, each re-measured,
# until the offset is within half a step. No round overshoots by more than half a step.
proc delay_until_balanced {loads location prefix measure} {
    global balance_tolerance
    set value [{*}$measure]
    set total 0
    set count 1
    set step 0.0
    for {set round 0} {$round < 6 && abs($value) > max($balance_tolerance, $step / 2)} {incr round} {
        set loads [add_delay $loads $count $location $prefix]
        set now [{*}$measure]
        set step [expr {abs($now - $value) / $count}]
        incr total $count
        if {$now * $value <= 0 || $step == 0} {
            set value $now
            break
        }
        set value $now
        set count [expr {max(1, int(floor(abs($value) / $step + 0.5)))}]
    }
    return [list $total $step $value]
}

proc latest_partition {} {
    return [tcl::mathfunc::max {*}[dict values [partition_offsets slow]]]
}

proc partition_offset {part} {
    return [dict get [partition_offsets slow] $part]
}

set offsets [partition_offsets slow]
puts "clock: partitions late by [offsets_text $offsets] ns on the shortest branches"
if {[tcl::mathfunc::max {*}[dict values $offsets]] > $balance_tolerance} {
    set tree_loads {}
    foreach iterm [$port_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $name ni $branch_heads} {
            lappend tree_loads [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    lassign [delay_until_balanced $tree_loads [list $port_x 1.0] tree_delay latest_partition] count step
    puts [format "clock: register tree delayed by %d buffers of about %.3f ns" $count $step]
}

foreach part $part_insts {
    if {[partition_offset $part] >= -$balance_tolerance} {
        continue
    }
    set driver [dict get $pin_drivers $part]
    lassign [[[$db_block findInst $driver] findITerm A] getAvgXY] found x y
    lassign [delay_until_balanced [get_pins $driver/A] [list [to_um $x] [to_um $y]] \
        ${part}_delay [list partition_offset $part]] count step
    puts [format "clock: %s branch delayed by %d buffers of about %.3f ns" $part $count $step]
}
puts "clock: partitions late by [offsets_text [partition_offsets slow]] ns at the slow corner"
puts "clock: partitions late by [offsets_text [partition_offsets fast]] ns at the fast corner"

# CLOCK PORT DIODES
# The other inputs got theirs with the port buffers. Each stands on the row point nearest its pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set clock_diodes {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$db_block findBTerm [get_full_name $source]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach row [$db_block getRows] {
            set row_box [$row getBBox]
            set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [$diode_master getWidth])}]
            set distance [expr {abs($row_x - $x) + abs([$row_box yMin] - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $row_x [$row_box yMin]]
            }
        }
        set diode [odb::dbInst_create $db_block $diode_master "port_diode_[get_full_name $source]"]
        [$diode findITerm A] connect [$bterm getNet]
        $diode setLocation {*}[lrange $best 1 2]
        $diode setPlacementStatus PLACED
        lappend clock_diodes $diode
    }
}
detailed_placement
foreach diode $clock_diodes {
    $diode setPlacementStatus FIRM
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean arrival, which is final only now.
read_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
check_constraints cts
report_stage cts
report_clock_arrivals cts
report_utilization cts
save_stage 4_cts
