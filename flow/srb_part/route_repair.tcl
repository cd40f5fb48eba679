source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl
source flow/lib/fanout_trees.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_2_route
write_corner_parasitics 5_2_route
read_corner_parasitics 5_2_route
set db_block [ord::get_db_block]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route_extracted

# REPAIR ON EXTRACTED PARASITICS
# Routed nets carry up to twice the capacitance that the global route estimated, most of all at
# the SRAM pins. Setup keeps a margin for what these SPEFs still miss: the final route moved the
# worst path (u_hist/hit_q[1] to queue_count_q[42]) by 0.13 ns in run P04, and sign-off then read
# it 0.06 ns slower than the corner SPEFs do. Hold repair keeps the margin too.
set routed_setup_margin 0.35    ;# ns

# FANOUT TREES
# The placer's repair hung the single-lookup select (u_lookup/second_go_q, 72 loads) on a chain
# of five buf_1, 3.3 ns at the slow corner, which the final route left 0.167 ns short of setup
# in run S4. Chains on paths under the margin are rebuilt as balanced trees.
set taken_trees [take_out_fanout_trees $routed_setup_margin]

remove_fillers
global_route -start_incremental
puts "repair: [build_fanout_trees $taken_trees] fanout trees built again on setup paths"

# SLOW NETS
# One net read 0.96 ns of slew on the estimate and 2.10 ns extracted.
puts "repair: [buffer_slow_nets $routed_margin sg13g2_buf_4] slow nets buffered at their drivers"

repair_design -slew_margin $routed_margin -cap_margin $routed_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

# Nets that the repair made have no extracted parasitics, so it took them as wireless and left
# some buffers far from their loads (a buf_1 by the ports drove an SRAM pin 700 um away). They
# are checked once more on placement estimates. The global route cannot serve here, since the
# antenna rounds moved cells under some of its guides (RSZ-0074).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin

# The buffers that this adds take load off their drivers. In run S5 one of them made a grid
# bank's data input (cfg_wdata_q[19] to A_DIN[51]) 0.17 ns faster after hold repair, and sign-off
# read it 0.046 ns short of hold at the fast corner. Hold is repaired once more here.
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair_estimate.rpt
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route_repaired

# Every signal net is routed again from the updated guides. Routing only the changed nets
# among the old wires took the router four times as long, through thousands of shorts.
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

place_fill
route_with_antennas repair
check_placement -verbose
global_connect
check_supplies
report_design_area
save_stage 5_3_repair
