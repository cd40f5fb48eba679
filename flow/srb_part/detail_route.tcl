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
global_connect
check_supplies
report_design_area

# PARASITICS
# The repair that follows reads these. Extraction drops the router's patches, so the database is
# written first, and takes its name only once the parasitics are written too.
write_db $out_dir/5_2_route.odb.partial
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
file rename -force $out_dir/5_2_route.odb.partial $out_dir/5_2_route.odb
