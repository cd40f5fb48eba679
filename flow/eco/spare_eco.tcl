source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1

# START
# The previous release's final database, read from its own build folder and never written. Its
# parasitics give the clock arrivals before the change.
set start_db $::env(FLOW_SPARE_START)
set start_dir [file dirname $start_db]
read_kit_liberty
read_db $start_db
read_constraints
set_flow_settings
set_flow_layers
set db_block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/6_final_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc placement_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $found
}
set start_places [placement_of $db_block]

# ISLAND PLAN
# Every placed standard cell but fill and antenna diodes is a logic cell that an island must
# reach. Fill marks the free rows where an island can stand.
set layout_file $reports/spare_layout.txt
set channel [open $layout_file w]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set name [$master getName]
    if {$name in $fill_cells} {
        set kind fill
    } elseif {$name eq $diode_cell} {
        continue
    } else {
        set kind logic
    }
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind {*}[box_um [$inst getBBox]]]
}
close $channel

# Clock nets that an island's clock buffer may join: ungated nets of a clock tree, reached from a
# clock port through buffers alone, whose loads are all registers (a leaf) or the buffers that
# drive leaves (a branch). Every ungated leaf of the partition drives eight registers, so no spare
# flop can join one there without breaking the fanout of eight. Each island's flops get a leaf of
# their own instead, a small buffer on the nearest net with room, so that a tree net gains one load
# at most and a later fix never edits the tree.
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match {sg13g2_buf_*} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Register clock pins by the names that sign-off's timing gives them.
proc register_clock_pin_map {} {
    global register_clock_pins
    set register_clock_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set register_clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
    }
}
register_clock_pin_map

# Register clock pins below a clock net, through buffers, inverters and clock gates, as the names
# that sign-off's timing gives them. A macro or partition below is marked BLOCK.
proc downstream_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend pins BLOCK
        } elseif {[string match {sg13g2_sdf*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [string map {\\ {}} [$inst getName]]/CLK
        } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[downstream_registers [$output getNet]]
                }
            }
        }
    }
    return $pins
}

# How far the net's clock leads its registers at the slow corner, in ns: the earliest register
# arrival below it less the arrival at the net's first load. A spare flop one buffer below a net
# with a long lead, such as a delay chain of the tree, would be clocked far ahead of its
# neighbours.
proc clock_lead {net below} {
    global register_clock_pins
    set source [clock_source $net]
    set pin [lindex [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] 0]
    if {$pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $source slow]} {
        return ""
    }
    set earliest ""
    foreach name $below {
        set register [::clock_arrival::at_vertex [lindex [[dict get $register_clock_pins $name] vertices] 0] rise]
        set value [dict get $register $source slow]
        if {$earliest eq "" || $value < $earliest} {
            set earliest $value
        }
    }
    return [expr {1e9 * ($earliest - [dict get $times $source slow])}]
}

set leaves {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match {sg13g2_sdf*} $master] && $pin eq "CLK"} {
            dict set kinds register 1
        } elseif {[string match {sg13g2_buf_*} $master] && $pin eq "A"} {
            dict set kinds buffer 1
        } else {
            set loads {}
            break
        }
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        continue
    }
    set source [clock_source $net]
    if {$source eq ""} {
        continue
    }
    set kind [expr {[dict exists $kinds buffer] ? "branch" : "leaf"}]
    set below [downstream_registers $net]
    if {[llength $below] == 0 || "BLOCK" in $below} {
        continue
    }
    set lead [clock_lead $net $below]
    if {$lead eq ""} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [format "%.3f,%.3f" [to_um $x] [to_um $y]]
        }
    }
    dict set leaves [$net getName] [list $source $kind [llength $loads] $lead [join $points ";"]]
}
set channel [open $reports/spare_leaves.txt w]
dict for {name leaf} $leaves {
    puts $channel [format "%s %s %s %d %.4f %s" $name {*}$leaf]
}
close $channel

# The mix of each island, from the cells that the netlist uses most.
set spare_mix {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1
    mux2_0 sg13g2_mux2_1 xnor2_0 sg13g2_xnor2_1 buf_0 sg13g2_buf_1
    flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
}
set spare_clock_buffer sg13g2_buf_4

# Islands are planned short of the reach, since legalizing moves an island's cells about its
# centre.
set spare_plan_margin 10.0
set plan_file $reports/spare_plan.txt
set cells_file $reports/spare_places.txt
set plan_args [list --cells $cells_file --layout $layout_file --leaves $reports/spare_leaves.txt --reach [expr {$spare_reach - $spare_plan_margin}] --limit $spare_reach \
    --max-loads $spare_leaf_loads --max-lead $spare_max_lead --plan $plan_file --report $reports/spare_plan.rpt]
foreach box $spare_regions {
    lappend plan_args --region [join $box ,]
}
foreach {kind master} [concat {tiehi sg13g2_tiehi tielo sg13g2_tielo} [list clkbuf $spare_clock_buffer] $spare_mix] {
    lappend plan_args --cell $kind:[to_um [[$db findMaster $master] getWidth]]
}
foreach box $spare_waive {
    lappend plan_args --waive [join $box ,]
}
foreach {clock reach} $spare_near_clocks {
    lappend plan_args --clock-near $clock:$reach
}
lappend plan_args --default-clock $spare_default_clock
if {[catch {exec python3 flow/eco/spare_plan.py {*}$plan_args} message]} {
    fail "island plan: $message"
}
puts [read_file $reports/spare_plan.rpt]

# CLOCK ARRIVALS BEFORE
# Each leaf that gains a spare flop is timed on the start's own parasitics first, at its
# registers' clock pins, as sign-off reads arrivals.
proc leaf_arrivals {net_name} {
    global db_block register_clock_pins
    set arrivals {}
    foreach name [downstream_registers [$db_block findNet $net_name]] {
        if {![dict exists $register_clock_pins $name]} {
            fail "no register clock pin $name in the timing graph"
        }
        set pin [dict get $register_clock_pins $name]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $times {
            dict for {corner value} $corners {
                dict lappend arrivals $corner [expr {1e9 * $value}]
            }
        }
    }
    set result {}
    foreach corner {slow fast} {
        if {![dict exists $arrivals $corner]} {
            fail "no $corner arrival below the clock net $net_name"
        }
        set values [dict get $arrivals $corner]
        dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $result
}

set plan_leaves {}
proc plan_rows {path} {
    set rows {}
    foreach line [split [string trim [read_file $path]] \n] {
        lappend rows [split $line " "]
    }
    return $rows
}
foreach row [plan_rows $plan_file] {
    dict set plan_leaves [lindex $row 3] 1
}
set arrivals_before {}
foreach leaf [dict keys $plan_leaves] {
    dict set arrivals_before $leaf [leaf_arrivals $leaf]
}

# SPARE CELLS
# Each island takes the mix below, at its planned centre. Every input is tied: the reset to the
# island's tie-high cell and the rest to its tie-low cell. Outputs stay open, and the flops join
# no scan chain.
set high_pins {RESET_B}

proc spare_net {name} {
    global db_block touched
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
    }
    dict set touched $name 1
    return $net
}

# Each cell goes to the place that the plan found for it in a free run of its row, in the row's
# orientation.
set row_orients {}
foreach row [$db_block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orients $row_y [$row getOrient]
}
set spare_places {}
foreach row [plan_rows $cells_file] {
    lassign $row island kind x y
    dict set spare_places [format "spare_i%02d_%s" $island $kind] [list [to_dbu $x] [to_dbu $y]]
}

proc add_spare {name master_name} {
    global db db_block spare_names spare_places row_orients
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    if {![dict exists $spare_places $name]} {
        fail "no place planned for $name"
    }
    lassign [dict get $spare_places $name] x y
    if {![dict exists $row_orients $y]} {
        fail "$name is planned off the rows, at y [to_um $y] um"
    }
    set inst [odb::dbInst_create $db_block $master $name]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_names $name
    return $inst
}

# The fill comes out first and goes back after, so the fill cells that a spare displaces are the
# only other start cells that change.
global_route -start_incremental
remove_fillers
set touched {}
set spare_names {}
set leaf_gains {}
set islands [plan_rows $plan_file]
foreach row $islands {
    lassign $row island x y branch
    set prefix [format "spare_i%02d" $island]
    set high [spare_net ${prefix}_hi]
    set low [spare_net ${prefix}_lo]
    set clock [spare_net ${prefix}_clk]
    $clock setSigType CLOCK
    set buffer [add_spare ${prefix}_clkbuf $spare_clock_buffer]
    [$buffer findITerm A] connect [spare_net $branch]
    [$buffer findITerm X] connect $clock
    dict incr leaf_gains $branch
    [[add_spare ${prefix}_tiehi sg13g2_tiehi] findITerm L_HI] connect $high
    [[add_spare ${prefix}_tielo sg13g2_tielo] findITerm L_LO] connect $low
    foreach {kind master} $spare_mix {
        set inst [add_spare ${prefix}_$kind $master]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock
            } elseif {[$mterm getName] in $high_pins} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
}
puts "spare: [llength $spare_names] cells added in [llength $islands] islands"
global_connect

# PLACEMENT
# The planned places are legal already. The legalizer runs with every other cell locked, and no
# spare may leave its planned place.
set held {}
foreach inst [$db_block getInsts] {
    if {[$inst getName] ni $spare_names && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $held {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
}
place_fill
set shifted {}
foreach name $spare_names {
    set inst [$db_block findInst $name]
    if {[$inst getLocation] ne [dict get $spare_places $name]} {
        lappend shifted $name
    }
}
if {[llength $shifted] > 0} {
    fail "the legalizer moved spares from their planned places: [join $shifted {, }]"
}

# PLACEMENT REPORT
set end_places [placement_of $db_block]
set removed_cells {}
set moved_cells {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend removed_cells $name
    } elseif {[dict get $end_places $name] ne $place} {
        if {[lindex $place 0] in $fill_cells} {
            lappend removed_cells $name
        } else {
            lappend moved_cells $name
        }
    }
}
set channel [open $reports/spare_cells.txt w]
foreach name [lsort $spare_names] {
    puts $channel "added $name"
}
foreach {kind names} [list removed $removed_cells moved $moved_cells] {
    foreach name [lsort $names] {
        puts $channel "$kind $name"
    }
}
close $channel
puts "spare: start cells removed [llength $removed_cells] (fill), moved [llength $moved_cells]"
if {[llength $moved_cells] > 0} {
    fail "start cells moved: [join [lrange [lsort $moved_cells] 0 19]]"
}
foreach name $removed_cells {
    if {[lindex [dict get $start_places $name] 0] ni $fill_cells} {
        fail "start cell $name removed"
    }
}

# CLOCK FANOUT
# A later fix must never edit the tree, so no clock net may exceed the kit's fanout of eight.
set over {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - ([net_driver $net] ne "" ? 1 : 0)}]
    if {$loads > 8} {
        lappend over "[$net getName] ($loads)"
    }
}
dict for {leaf gain} $leaf_gains {
    set loads [expr {[llength [[$db_block findNet $leaf] getITerms]] - 1}]
    if {$loads > 8} {
        lappend over "$leaf ($loads)"
    }
}
if {[llength $over] > 0} {
    fail "clock nets over eight loads: [join [lsort -unique $over] {, }]"
}

# ROUTING
# The tie nets and the clock leaves that gain a flop are routed among every other net's wires,
# which stay in the database. The router may still move a few neighbours to make room.
global_route -end_incremental -congestion_report_file $reports/congestion_spare.rpt
set spare_nets [lsort [dict keys $touched]]
foreach name $spare_nets {
    set net [$db_block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $reports/spare_nets.txt w]
puts $channel [join $spare_nets \n]
close $channel
route_with_antennas spare
check_placement -verbose
global_connect
check_supplies

save_stage 5_6_spare
write_corner_parasitics 5_6_spare
read_corner_parasitics 5_6_spare
report_stage spare

# CLOCK ARRIVALS AFTER
# Arrivals at the registers below each branch that feeds a spare clock buffer, before and after,
# and at each island's spare flops against those registers.
register_clock_pin_map
set lines {}
set worst 0.0
dict for {branch before} $arrivals_before {
    set after [leaf_arrivals $branch]
    foreach corner {slow fast} {
        lassign [dict get $before $corner] min_before max_before
        lassign [dict get $after $corner] min_after max_after count
        set shift [expr {$max_after - $max_before}]
        set worst [expr {max($worst, abs($shift))}]
        lappend lines [format "branch %-44s %-4s %4d registers, +%d spare buffers, before %.4f to %.4f, after %.4f to %.4f, shift %+.4f ns" \
            $branch $corner $count [dict get $leaf_gains $branch] $min_before $max_before $min_after $max_after $shift]
    }
}
set spread 0.0
foreach row $islands {
    lassign $row island x y branch
    set prefix [format "spare_i%02d" $island]
    foreach corner {slow fast} {
        lassign [dict get [leaf_arrivals $branch] $corner] low high
        foreach kind {flop_0 flop_1} {
            set pin [dict get $register_clock_pins ${prefix}_$kind/CLK]
            set arrival [expr {1e9 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] \
                [clock_source [$db_block findNet $branch]] $corner]}]
            set offset [expr {$arrival < $low ? $arrival - $low : ($arrival > $high ? $arrival - $high : 0.0)}]
            set spread [expr {max($spread, abs($offset))}]
            lappend lines [format "island %-9s %-4s %s %.4f ns, %+.4f ns outside the branch's registers (%.4f to %.4f)" \
                $prefix $corner $kind $arrival $offset $low $high]
        }
    }
}
lappend lines [format "largest shift of a branch's registers: %.4f ns" $worst]
lappend lines [format "largest distance of a spare flop's arrival from its branch's registers: %.4f ns" $spread]
set channel [open $reports/spare_clock.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# SPARE MAP
# One row a spare: instance, cell, island, lower-left corner in um, the tie nets on its inputs
# and, for a flop, its clock net.
set channel [open $out_dir/spare_map.tsv w]
puts $channel "# instance\tcell\tisland\tx_um\ty_um\ttie_nets\tclock_net"
foreach name [lsort $spare_names] {
    set inst [$db_block findInst $name]
    set ties {}
    set clock -
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set clock [$net getName]
        } elseif {[$iterm isInputSignal] || [$iterm isOutputSignal] && [string match *tie* [[$inst getMaster] getName]]} {
            lappend ties [$net getName]
        }
    }
    lassign [box_um [$inst getBBox]] x0 y0
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] \
        [string range $name 6 8] $x0 $y0 [join [lsort -unique $ties] ,] $clock]
}
close $channel
