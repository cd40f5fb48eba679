source flow/lib/common.tcl
source flow/lib/routing.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_1_grt
if {![grt::have_routes]} {
    fail "5_1_grt holds no global route"
}

place_fill
route_with_antennas route
check_placement -verbose
check_macros
global_connect
check_supplies
report_design_area
save_stage 5_2_route
