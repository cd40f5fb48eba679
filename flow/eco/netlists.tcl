yosys -import

# The resynthesized netlist, flattened, and the routed netlist, each as JSON for cones.py.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc read_views {} {
    global kit
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

read_views
read_verilog $::env(FLOW_ECO_NEW_NETLIST)
hierarchy -top $::env(FLOW_DESIGN)
flatten
write_json $::env(FLOW_OUT)/function_eco_new.json

design -reset
read_views
read_verilog $::env(FLOW_ECO_ROUTED_NETLIST)
hierarchy -top $::env(FLOW_DESIGN)
write_json $::env(FLOW_OUT)/function_eco_routed.json
