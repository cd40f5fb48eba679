source flow/lib/common.tcl
source flow/srb_top/detours.tcl

read_db $::env(FLOW_DETOUR_DB)
report_detours [file rootname [file tail $::env(FLOW_DETOUR_DB)]]
