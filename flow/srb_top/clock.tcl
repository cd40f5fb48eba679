source flow/lib/common.tcl
source flow/srb_top/clock_arrivals.tcl

set ::scan_enable_free 1
load_stage 4_scan
set db_block [ord::get_db_block]
set spine_west [expr {[to_um [[[$db_block findInst u_part0] getBBox] xMax]] + $part_halo + 4.0}]
set spine_east [expr {[to_um [[[$db_block findInst u_part1] getBBox] xMin]] - $part_halo - 4.0}]

estimate_parasitics -placement

# PARTITIONS OFF THE TREE
# Each partition gets a branch of its own once the register tree stands.
foreach part $part_insts {
    [[$db_block findInst $part] findITerm core_clk] disconnect
}

# insert_buffer makes its names unique with a number, and returns the buffer.
proc mark_clock_output {buffer} {
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
}

proc buffer_input {buffer} {
    return [get_pins -of_objects $buffer -filter "direction == input"]
}

# Items {x y object} cut by location into count groups of nearly equal size, each cut across the
# wider side of what is left.
proc location_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $items]) * $first / $count))}]
    return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [location_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc group_count {size} {
    global clock_cluster_size
    return [expr {int(ceil(double($size) / $clock_cluster_size))}]
}

proc centre {items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    return [list $x $y]
}

# REG_CLK TREE
clock_tree_synthesis \
    -clk_nets reg_clk \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none

# The builder can leave more than eight leaf buffers on a root net, as on reg_clk. Such loads are
# cut by location into groups of at most eight, each behind a copy of the driver at its centre.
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
            lappend loads [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    if {[llength $loads] <= $clock_cluster_size || $driver eq ""} {
        continue
    }
    foreach group [location_groups $loads [group_count [llength $loads]]] {
        lassign [centre $group] x y
        set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
            -load_pins [lmap load $group {lindex $load 2}] -location [list [to_um $x] [to_um $y]] \
            -buffer_name clock_split -net_name clock_split_net]
        mark_clock_output $buffer
    }
    puts "clock: [llength $loads] loads of [$net getName] split into groups of $clock_cluster_size at most"
}

# CORE_CLK TREE
# The tree is planned here from its loads rather than left to the builder. Its H-tree over the L
# sent block T's clock up the spine and back and hung registers on its trunk nets, and in run T11
# the rd_data registers behind that trunk ended 0.21 ns later than the FIFO's gated registers at
# the fast corner on the final extraction. Two regions start at the clock port: south is block T
# and the foot of the spine, north is the rest of the spine. Every register sits the same number
# of levels below its region root, both regions have the same depth, and every level is the same
# buffer. A FIFO clock gate stands for one level: below it are one buffer beside the gate and the
# gate's own levels, so the gates join the south region that many levels above its leaves.
set port [$db_block findBTerm core_clk]
set port_net [$port getNet]
lassign [box_um [[lindex [$port getBPins] 0] getBBox]] port_x
set south_edge [expr {[to_um [[[$db_block findInst u_part1] getBBox] yMin]] - $t_halo}]

proc pin_node {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y $pin]
}

# Leaf groups of at most eight registers, with no register farther than the leaf reach from its
# group's centre. The registers are first cut into blocks of up to 64, and each block is then cut
# into as few groups of equal size as keep every one within reach, so that leaves carry like loads.
proc reach {group} {
    lassign [centre $group] x y
    return [to_um [tcl::mathfunc::max {*}[lmap node $group {
        expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}}]]]
}

proc leaf_groups {nodes} {
    global clock_cluster_size clock_leaf_reach
    set groups {}
    set block_size [expr {$clock_cluster_size * $clock_cluster_size}]
    foreach block [location_groups $nodes [expr {int(ceil(double([llength $nodes]) / $block_size))}]] {
        for {set count [group_count [llength $block]]} {$count <= [llength $block]} {incr count} {
            set cut [location_groups $block $count]
            if {[tcl::mathfunc::max {*}[lmap group $cut {reach $group}]] <= $clock_leaf_reach} {
                break
            }
        }
        lappend groups {*}$cut
    }
    return $groups
}

# Each group gets a tree buffer at its centre, driven from the net. Returns the buffers as nodes.
proc buffer_groups {net groups prefix} {
    global clock_tree_buffer
    set nodes {}
    foreach group $groups {
        lassign [centre $group] x y
        set buffer [insert_buffer -buffer_cell $clock_tree_buffer -net $net \
            -load_pins [lmap node $group {lindex $node 2}] -location [list [to_um $x] [to_um $y]] \
            -buffer_name $prefix -net_name ${prefix}_net]
        mark_clock_output $buffer
        lappend nodes [list $x $y [buffer_input $buffer]]
    }
    return $nodes
}

proc buffer_level {net nodes prefix} {
    return [buffer_groups $net [location_groups $nodes [group_count [llength $nodes]]] $prefix]
}

# Levels above a first level of count nodes until at most eight remain. The extra nodes join once
# the given level is built.
proc upper_levels {count {extra 0} {extra_level 0}} {
    global clock_cluster_size
    set level 1
    while {$count > $clock_cluster_size || $level < $extra_level} {
        set count [group_count $count]
        incr level
        if {$level == $extra_level} {
            incr count $extra
        }
    }
    return [expr {$level - 1}]
}

# Gate branches
# Each gate is moved to the centre of its registers, so that its leaves lie around it.
set gate_sinks {}
set gate_groups {}
set gated_levels 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    set name [get_full_name $gate]
    set output [get_nets -of_objects [get_pins $name/GCLK]]
    set sinks [lmap pin [get_pins -of_objects $output -filter "direction == input"] {pin_node $pin}]
    set groups [leaf_groups $sinks]
    dict set gate_sinks $name [lmap node $sinks {lindex $node 2}]
    dict set gate_groups $name $groups
    set gated_levels [expr {max($gated_levels, [upper_levels [llength $groups]])}]
}
set gate_nodes {}
dict for {name groups} $gate_groups {
    set output [get_nets -of_objects [get_pins $name/GCLK]]
    lassign [centre [concat {*}$groups]] x y
    [sta::sta_to_db_inst [get_cells $name]] setLocation $x $y
    set nodes [buffer_groups $output $groups clock_gated_leaf]
    for {set level 0} {$level < $gated_levels} {incr level} {
        set nodes [buffer_level $output $nodes clock_gated]
    }
    buffer_groups $output [list $nodes] clock_gated
    [[[sta::sta_to_db_inst [get_cells $name]] findITerm GCLK] getNet] setSigType CLOCK
    lappend gate_nodes [pin_node [get_pins $name/CLK]]
}
set gate_level [expr {$gated_levels + 3}]
set gate_pins [lmap node $gate_nodes {lindex $node 2}]
puts "clock: [llength $gate_pins] clock gates, each $gate_level levels above its registers"

# Regions
$port_net setSigType CLOCK
set regions [dict create south {} north {}]
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    if {$pin in $gate_pins} {
        continue
    }
    set node [pin_node $pin]
    dict lappend regions [expr {[to_um [lindex $node 1]] < $south_edge ? "south" : "north"}] $node
}
set depth 0
dict for {region sinks} $regions {
    dict set region_groups $region [leaf_groups $sinks]
    set joining [expr {$region eq "south" ? [list [llength $gate_pins] $gate_level] : {}}]
    set depth [expr {max($depth, 1 + [upper_levels [llength [dict get $region_groups $region]] {*}$joining])}]
}
dict for {region sinks} $regions {
    set pins [lmap node $sinks {lindex $node 2}]
    if {$region eq "south"} {
        lappend pins {*}$gate_pins
    }
    set root [insert_buffer -buffer_cell $clock_tree_buffer -net [$port_net getName] -load_pins $pins \
        -location [list $port_x 1.0] -buffer_name clock_${region}_root -net_name clock_${region}_net]
    mark_clock_output $root
    dict set region_roots $region $root
    dict set region_sinks $region [lmap node $sinks {lindex $node 2}]
    set net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
    set nodes [buffer_groups $net [dict get $region_groups $region] clock_${region}_leaf]
    for {set level 1} {$level <= $depth} {incr level} {
        if {$region eq "south" && $level == $gate_level} {
            dict set group_heads south [lmap node $nodes {lindex $node 2}]
            lappend nodes {*}$gate_nodes
        }
        if {$level < $depth} {
            set nodes [buffer_level $net $nodes clock_${region}]
        }
    }
    puts "clock: $region region of [llength $sinks] registers in [llength [dict get $region_groups $region]]\
        leaves, $depth levels below its root"
}

# Points along a branch, every step from its load back towards the port.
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

# A given count of points, evenly spaced from the load back to the port.
proc trunk_points {x y port_x count} {
    set length [expr {$y + abs($x - $port_x)}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= $y} {
            lappend points [list $x [expr {$y - $along}]]
        } else {
            lappend points [list [expr {$x + ($port_x > $x ? 1 : -1) * ($along - $y)}] 1.0]
        }
    }
    return $points
}

# Region trunks
# Each root stays at the port and reaches its region's top level through a chain of repeaters,
# spaced evenly from the top level's centre back to the port. On a single net the north trunk was
# 0.2 ns slower at the slow corner on global-route wires than on placement estimates, which moved
# the whole north region against block T. Both chains get the count that the partition branches'
# rule gives the longer one, so the regions keep like cell delays at both corners.
set trunk_count 0
dict for {region root} $region_roots {
    set net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [centre [lmap pin $loads {pin_node $pin}]] x y
    dict set trunk_loads $region [list [to_um $x] [to_um $y] $loads]
    set count [llength [branch_points [to_um $x] [to_um $y] [to_um $x] $port_x $branch_step]]
    set trunk_count [expr {max($trunk_count, $count)}]
}
dict for {region root} $region_roots {
    lassign [dict get $trunk_loads $region] x y load
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
    foreach point [trunk_points $x $y $port_x $trunk_count] {
        set buffer [insert_buffer -buffer_cell $clock_tree_buffer -net $net -load_pins $load -location $point \
            -buffer_name clock_${region}_trunk -net_name clock_${region}_trunk_net]
        mark_clock_output $buffer
        set load [buffer_input $buffer]
    }
    puts [format "clock: %s trunk of %d repeaters over %.0f um to its top level" $region $trunk_count \
        [expr {$y + abs($x - $port_x)}]]
}
detailed_placement

# PARTITION BRANCHES
# Each partition's clock pin is driven from the clock port by its own chain of repeaters, up the
# side of the spine that it faces, with the last one beside the pin.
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
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "clock: %s view latency %.3f ns" $corner [view_latency $corner]]
}

proc offsets_text {offsets} {
    return [join [lmap {part offset} $offsets {format "%s %+.3f" $part $offset}] ", "]
}

# Buffers in series ahead of the loads, one chain on each of the loads' nets, beside its first load.
proc add_delay {loads count prefix} {
    global delay_buffer
    set heads {}
    foreach load $loads {
        dict lappend nets [get_full_name [get_nets -of_objects $load]] $load
    }
    dict for {net pins} $nets {
        lassign [pin_node [lindex $pins 0]] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [lindex $pins 0]] \
                -load_pins $pins -location [list [to_um $x] [to_um $y]] -buffer_name $prefix -net_name ${prefix}_net]
            mark_clock_output $buffer
            set pins [buffer_input $buffer]
        }
        lappend heads {*}$pins
    }
    detailed_placement
    estimate_parasitics -placement
    return $heads
}

# The first buffer measures the step, and the rest follow in a few rounds, each re-measured,
# until the offset is within half a step. No round overshoots by more than half a step.
proc delay_until_balanced {loads prefix measure} {
    global balance_tolerance
    set value [{*}$measure]
    set total 0
    set count 1
    set step 0.0
    for {set round 0} {$round < 6 && abs($value) > max($balance_tolerance, $step / 2)} {incr round} {
        set loads [add_delay $loads $count $prefix]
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

# The top's own branches, the gated FIFO entries and the other registers of each region, are set to
# the latest of them at the slow corner. Their like buffers keep them together at the fast corner.
# Delay goes in ahead of the gates, of the south region's register branches at the gates' level and
# of the north root.
set branch_groups [dict create gated [concat {*}[dict values $gate_sinks]] \
    south [dict get $region_sinks south] north [dict get $region_sinks north]]
dict set group_heads gated $gate_pins
dict set group_heads north [buffer_input [dict get $region_roots north]]

proc group_lag {group} {
    global branch_groups latest_group
    sta::worst_slack_cmd max
    return [expr {[mean_arrival [dict get $branch_groups $group] slow]
        - [mean_arrival [dict get $branch_groups $latest_group] slow]}]
}

sta::worst_slack_cmd max
set latest_group ""
dict for {group pins} $branch_groups {
    set mean [mean_arrival $pins slow]
    puts [format "clock: %s branches %.3f ns at the slow corner, %.3f ns at the fast" $group $mean \
        [mean_arrival $pins fast]]
    if {$latest_group eq "" || $mean > $latest_mean} {
        set latest_group $group
        set latest_mean $mean
    }
}
dict for {group pins} $branch_groups {
    if {$group eq $latest_group} {
        continue
    }
    lassign [delay_until_balanced [dict get $group_heads $group] ${group}_delay [list group_lag $group]] \
        count step value
    puts [format "clock: %s branches delayed by %d buffers of about %.3f ns, now %+.3f ns from %s" $group \
        $count $step $value $latest_group]
}
sta::worst_slack_cmd max
dict for {group pins} $branch_groups {
    puts [format "clock: %s branches %.3f ns at the slow corner, %.3f ns at the fast" $group \
        [mean_arrival $pins slow] [mean_arrival $pins fast]]
}

# Each partition's registers, at its clock pin plus its view's latency, are set to the mean arrival
# of the top's registers at its ports, at the slow corner. A partition that comes too late even on
# its shortest branch delays the whole register tree behind the port instead.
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
    lassign [delay_until_balanced $tree_loads tree_delay latest_partition] count step
    puts [format "clock: register tree delayed by %d buffers of about %.3f ns" $count $step]
}

foreach part $part_insts {
    if {[partition_offset $part] >= -$balance_tolerance} {
        continue
    }
    set driver [dict get $pin_drivers $part]
    lassign [delay_until_balanced [get_pins $driver/A] ${part}_delay [list partition_offset $part]] count step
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
