# PARTITION VIEWS
# The four partitions are one hardened block, read through its LEF and Liberty views.
set part_master srb_part
set part_views $::env(FLOW_PART_VIEWS)
set part_insts {u_part0 u_part1 u_part2 u_part3}

rename read_kit_lef read_cell_lef
proc read_kit_lef {} {
    global part_views
    read_cell_lef
    read_lef $part_views/srb_part.lef
}

rename read_kit_liberty read_cell_liberty
proc read_kit_liberty {} {
    global part_views
    read_cell_liberty
    read_liberty -corner slow $part_views/srb_part_slow.lib
    read_liberty -corner fast $part_views/srb_part_fast.lib
}

# The die is an L. Its notch is the bounding box less the die polygon, found from the polygon's
# one inner vertex and the box corner that the polygon lacks, in um.
proc die_notch {} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set vertices [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set i 0} {$i < [$vertices size]} {incr i} {
        set point [$vertices get $i]
        set point [list [to_um [$point x]] [to_um [$point y]]]
        if {$point ni $points} {
            lappend points $point
        }
    }
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend inner $point
        }
    }
    set missing {}
    foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
        if {$corner ni $points} {
            lappend missing $corner
        }
    }
    if {[llength $points] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
        return {}
    }
    lassign [lindex $inner 0] inner_x inner_y
    lassign [lindex $missing 0] corner_x corner_y
    return [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
        [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
}

# The common macro check knows only the core's bounding box. The top also needs an L, with each
# partition clear of its notch and in an orientation that the floorplan uses.
rename check_macros check_core_macros
proc check_macros {} {
    global part_insts
    check_core_macros
    set notch [die_notch]
    if {$notch eq {}} {
        fail "the die is not an L with one notch"
    }
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set errors {}
    foreach inst [macro_insts] {
        set name [$inst getName]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $notch_x1 && $notch_x0 < $x1 && $y0 < $notch_y1 && $notch_y0 < $y1} {
            lappend errors "$name overlaps the notch"
        }
        if {$name ni $part_insts || [$inst getOrient] ni {R0 MY}} {
            lappend errors "$name is [$inst getOrient], not a partition in R0 or MY"
        }
    }
    foreach error $errors {
        puts "macro: $error"
    }
    if {[llength $errors] > 0} {
        fail "[llength $errors] illegal macros"
    }
    puts [format "macros: clear of the notch (%.2f, %.2f) to (%.2f, %.2f)" {*}$notch]
}

# OUTLINE
# Fixed at RTL freeze, in um: the L's vertices from the southwest corner, anticlockwise, and
# the partitions' places. The notch is the northeast quarter of the bounding box, u_part1 sits
# right under it and block T fills the rest down to the south edge.
set die_outline {0 0 3528.0 0 3528.0 1117.28 1904.16 1117.28 1904.16 2445.66 0 2445.66}
set part_places {
    u_part0 {44.16 3.78 R0}
    u_part2 {44.16 831.36 R0}
    u_part3 {44.16 1643.94 R0}
    u_part1 {1904.16 315.92 MY}
}
set core_margin_x 3.84
set core_margin_y 3.78
set part_halo 4.0               ;# rows kept clear of each partition edge
set t_halo 10.0                 ;# block T to u_part1
set port_strip 2.0              ;# partition port edge left to the abstract's own obstructions

# PORTS
# Each group is listed in its order along the edge, west to east on the south edge and south
# to north on the west edge.
set event_ports {ev_valid ev_ready ev_data}
set event_layers {Metal3 Metal5}
set spine_ports {core_clk core_rst_n test_mode scan_en scan_in scan_out}
set block_t_ports {rd_valid rd_ready rd_data reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}
set south_layers {Metal2 Metal4}

# POWER GRID
# TopMetal2 pairs cross the whole L. Each strap is wider than 5 um, so neighbours keep 5 um
# apart over their full run (TM2.bR). The sizes follow from the west taps, which feed u_part2
# and u_part3 over the longest runs. A partition draws about 16 mA a rail, and half of it
# runs 400 um along a 16 um collector (0.5 ohm), which drops about 2 mV. Each of the 16
# straps over the partition then carries 1 mA over 1.62 mm of 14 um (1.7 ohm), which drops
# under 1 mV, well inside the top's share of the drop.
set strap_width 14.0
set strap_spacing 6.0
set strap_pitch 50.0
set collector_width 20.0        ;# south TopMetal2 pair under the taps
set west_collector_width 16.0   ;# west TopMetal1 pair under the taps
set collector_spacing 6.0
set top1_width 6.0              ;# TopMetal1 in the spine and block T
set top1_spacing 4.0
set top1_pitch 60.0
set rail_width 0.44

# Taps from the chip ring, five per rail, on the south and west edges only. Each is given as an
# edge and a position along it. u_part2 and u_part3 take theirs straight off the west collector.
set taps {
    west u_part0
    west u_part2
    west u_part3
    south spine
    south block_t
}

# SCAN
set scan_chains 5
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# TIMING
set ocv_derate 0.05
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set setup_margin 0.1            ;# ns, repair after the tree
set hold_margin 0.08            ;# ns, repair after the tree and after routing

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most eight sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16     ;# every level of core_clk's tree
set clock_leaf_reach 120.0              ;# um, leaf buffer to its farthest register, under the repair stage's 150 um
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance 200.0
set branch_buffer sg13g2_buf_16          ;# partition clock branches
set branch_step 400.0                    ;# um between branch repeaters
set delay_buffer sg13g2_buf_16           ;# the tree's own buffer, so that delay tracks the tree over the corners
set balance_tolerance 0.05               ;# ns, the top's own branches, and partitions against their port registers

# The router keeps clock nets on Metal4 and Metal5, where the clock figure of the wire calibration
# was measured. A router free to use Metal2 and Metal3 added 0.16 ns to the tree and 0.15 ns to
# its skew.
set clock_layers Metal4-Metal5

proc set_flow_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# PLACEMENT
set place_density 0.55
set signal_layers Metal2-Metal5

# ROUTING
# Global-route capacity held back on each layer for detailed routing. The event channel check
# holds back 65% of Metal2, but the spine keeps half of it. With 65%, and a fifth of the spine's
# vertical tracks under the TopMetal1 via stacks, the spine between the port bands of u_part0
# and u_part1 held fewer vertical tracks than the nets that cross it (run T12).
set layer_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set estimate_margin 20          ;# percent of slew and capacitance limits, repair on estimated wires
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
