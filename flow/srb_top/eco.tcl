source flow/lib/common.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 4_cts

# CHANGES
# No change is open on the top. An ECO adds its edits here, on the database that the frozen
# scripts rebuild.

# LEGALIZATION
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
check_constraints eco
report_stage eco
save_stage 5_eco
