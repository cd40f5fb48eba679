source flow/lib/common.tcl
source flow/srb_part/clock_arrivals.tcl

set ::scan_enable_free 1
load_stage 4_scan
estimate_parasitics -placement

# CLOCK TREE
# The root sits at the east edge of the band, and the SRAMs are up to 1.6 mm away.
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
# On small gated nets the builder can drive every leaf buffer from one buffer, up to 32 of them,
# past the fanout limit. Such loads are cut by location into groups of at most eight, each
# behind a copy of the driver at the group's centre, which adds one level to that net alone.
# The buffers are made in the database, since insert_buffer crashes on these nets.
proc split_by_location {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

proc signal_iterm {inst io} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $io} {
            return $iterm
        }
    }
    fail "[$inst getName] has no $io pin"
}

set db_block [ord::get_db_block]
set split_nets 0
set split_buffers 0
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
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $clock_cluster_size || $driver eq ""} {
        continue
    }
    foreach group [split_by_location $loads $clock_cluster_size] {
        set buffer [odb::dbInst_create $db_block [$driver getMaster] "clkbuf_split_$split_buffers"]
        set branch [odb::dbNet_create $db_block "clknet_split_$split_buffers"]
        $branch setSigType CLOCK
        [signal_iterm $buffer INPUT] connect $net
        [signal_iterm $buffer OUTPUT] connect $branch
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $branch
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
    puts "clock: [llength $loads] loads of [$net getName] split into groups of $clock_cluster_size at most"
    incr split_nets
}
puts "clock: $split_nets nets split with $split_buffers buffers"

# CLOCK PORT DIODE
# The other inputs got theirs with the port buffers.
set diode_master [[ord::get_db] findMaster $diode_cell]
set clock_diodes {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$db_block findBTerm [get_full_name $source]]
        set diode [odb::dbInst_create $db_block $diode_master "port_diode_[get_full_name $source]"]
        [$diode findITerm A] connect [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $diode setLocation [expr {[[$db_block getCoreArea] xMax] - [$diode_master getWidth]}] [$box yMin]
        $diode setPlacementStatus PLACED
        lappend clock_diodes $diode
    }
}
detailed_placement
foreach diode $clock_diodes {
    $diode setPlacementStatus FIRM
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC
# is read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree

# TIMING REPAIR
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints cts
report_stage cts
report_clock_arrivals cts
report_utilization cts
save_stage 4_cts
