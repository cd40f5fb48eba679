# CLOCKS
set core_period 9.708
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# TEST CONTROLS
# Functional mode: the reset synchronizer is in use and the SRAM enables are free.
set_case_analysis 0 [get_ports test_mode]

# The flow sets ::scan_enable_free to leave scan_en free, so that hold repair also covers the scan paths.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional mode: every scan flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# RESET
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# core_rst_n is asynchronous. Its assertion must reach the reset synchronizer within half a core period, and the top's
# wiring to the port takes the other half.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
# The release is timed from the synchronizer's last stage, so the port itself has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_budget [expr {0.40 * $core_period}]

# PAIRS AND STATUS
set_input_delay {*}$outside -max $spine_budget [get_ports {pair_valid pair_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {retire retire_counted idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {retire retire_counted idle}]

# DRAIN
set_input_delay {*}$outside -max $spine_budget [get_ports {drain_valid drain_bin[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {drain_valid drain_bin[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {drain_data_valid drain_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {drain_data_valid drain_data[*]}]

# CONFIGURATION
set_input_delay {*}$outside -max $spine_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_done cfg_rdata[*]}]

# SCAN
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Where the flow leaves scan_en free, it is timed as a scan port.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
