source flow/lib/common.tcl
source flow/srb_part/clock_arrivals.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_eco

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_unrepaired

# REPAIR
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antennas.rpt
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
check_constraints grt
report_stage grt
report_clock_arrivals grt
report_utilization grt
save_stage 5_1_grt
