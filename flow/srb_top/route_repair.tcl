source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl
source flow/srb_top/clock_arrivals.tcl
source flow/lib/fanout_trees.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_2_route
set db_block [ord::get_db_block]

# EXTRACTED PARASITICS
# One SPEF per corner, scaled as sign-off scales the nominal rules. On the nominal figure the
# stage left u_sum_final/sum_data[37] 0.14 ns short of setup when timed flat with the kit's
# Liberty (run T10). Every signal wire is routed again below, so the router's patches that
# extraction drops are not needed.
write_corner_parasitics 5_2_route
read_corner_parasitics 5_2_route
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_stage route_extracted
report_clock_arrivals route_extracted

set routed_setup_margin 0.3     ;# ns
puts "repair: [take_out_hold_cells $routed_setup_margin] delay cells taken off setup paths"
set taken_trees [take_out_fanout_trees $routed_setup_margin]

# Every change from here to the end of the incremental route gets guides of its own.
remove_fillers
global_route -start_incremental

# CLOCK SINKS ON TRUNKS
# The tree builder left a few registers on its upper nets, up to 700 um from the driver, where
# the clock slew read 229 ps at the typical corner against sign-off's 150 ps. Each register
# farther than a leaf cluster from its driver gets a leaf buffer of its own, beside it.
set trunk_reach 150.0           ;# um, between a register's clock pin and its net's driver
set leaf_buffer sg13g2_buf_8
set trunk_sinks 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(s?dfr|dll)} $master]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $trunk_reach} {
            lappend far [list $iterm $x $y]
        }
    }
    foreach item $far {
        lassign $item iterm x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set buffer [insert_buffer -buffer_cell $leaf_buffer -net [$net getName] -load_pins $pin \
            -location [list [to_um $x] [to_um $y]] -buffer_name trunk_leaf -net_name trunk_leaf_net]
        [[[$db_block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
        incr trunk_sinks
    }
}
puts "clock: $trunk_sinks registers on trunk nets given a leaf buffer"
puts "repair: [build_fanout_trees $taken_trees] fanout trees built again on setup paths"

# REPAIR ON EXTRACTED PARASITICS
# The setup margin covers the final route, which moves extracted figures. Timed flat, a partition's drain outputs reach the top's registers 0.11 ns
# sooner at the fast corner than its view says, so hold repair takes the partitions' arcs 10%
# faster. A hold margin of 0.15 ns everywhere put delay cells on tight port paths instead.
set routed_margin 30            ;# percent, since the final route moves extracted figures by up to 15%
repair_design -slew_margin $routed_margin -cap_margin $routed_margin

# SLOW NETS
# Spine nets from single-strength gates read up to 2.96 ns of slew extracted.
puts "repair: [buffer_slow_nets $routed_margin sg13g2_buf_8] slow nets buffered at their drivers"

repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
# Hold repair keeps the setup margin too: in run T08 it put a 0.66 ns delay cell on the read
# enable's path to rd_data[8], which sign-off then read 0.325 ns short.
set_timing_derate -early -cell_delay 0.90 [get_cells $part_insts]
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
set_timing_derate -early -cell_delay [expr {1 - $ocv_derate}] [get_cells $part_insts]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

# Buffers that the repair added have no extracted wires, so the design is checked once more on
# placement estimates. The rebuilt fanout trees are timed here first: on the extracted wires their
# new nets read no wire at all, and their single-strength drivers then took 0.12 pF (placement
# estimate, 1.1 to 2.0 ns of slew). Placement estimates read the read-enable paths 0.12 ns worse
# than sign-off did in run T08, so setup is repaired on them without margin.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair_estimate.rpt
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_stage route_repaired

# ROUTE AGAIN
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
place_fill
route_with_antennas repair
check_placement -verbose
check_macros
global_connect
check_supplies
report_design_area
save_stage 5_3_repair
