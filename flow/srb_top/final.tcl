source flow/lib/common.tcl
source flow/srb_top/clock_arrivals.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_3_repair
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# PARASITICS
write_corner_parasitics 6_final
read_corner_parasitics 6_final

check_constraints final
report_stage final
report_clock_arrivals final
report_utilization final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
