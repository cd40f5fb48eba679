# CLOCKS
set core_period 9.708
set reg_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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
# Functional mode: the reset synchronizers are in use and the SRAM enables are free.
set_case_analysis 0 [get_ports test_mode]

# The flow sets ::scan_enable_free to leave scan_en free, so that hold repair also covers the scan paths.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional mode: every scan flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# RESETS
set reset_bound [expr {0.5 * $core_period}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# Both resets are asynchronous. Their assertion must reach every reset synchronizer within half a core period.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Each partition synchronizes core_rst_n itself and bounds the other half from its own port. Read flat, the partition
# pins are hierarchical and take no bound, and the bound from the core_rst_n port already covers the whole path into
# each partition's synchronizer.
if {![get_property [get_cells u_part0] is_hierarchical]} {
    set_max_delay $reset_bound -ignore_clock_latency -to [get_pins {u_part*/core_rst_n}]
}
# The release is timed from each synchronizer's last stage, so the reset ports have no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# REGISTER PORT CROSSINGS
# Request level into the core's synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_reg_port/request_reg/CLK}] -to [get_pins {u_reg_core/u_request_sync/stage1_q_reg/D}]
# The synchronizer's first stage may go metastable, so the request has no hold check.
set_false_path -hold -from [get_pins {u_reg_port/request_reg/CLK}] -to [get_pins {u_reg_core/u_request_sync/stage1_q_reg/D}]

# Held address, data and write bit, bounded to one core period. They are loaded a reg_clk cycle before the request
# rises, the core samples them at least two core cycles after the request reaches its synchronizer, and they hold until
# the acknowledge has returned low.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_reg_port/capture_write_reg/CLK u_reg_port/capture_addr[*]_reg/CLK u_reg_port/capture_wdata[*]_reg/CLK}] -to [get_clocks core_clk]
# The held registers never change while the core samples them, so they have no hold check.
set_false_path -hold -from [get_pins {u_reg_port/capture_write_reg/CLK u_reg_port/capture_addr[*]_reg/CLK u_reg_port/capture_wdata[*]_reg/CLK}] -to [get_clocks core_clk]

# Acknowledge level into the reg_clk synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_reg_core/acknowledge_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/D}]
# The synchronizer's first stage may go metastable, so the acknowledge has no hold check.
set_false_path -hold -from [get_pins {u_reg_core/acknowledge_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/D}]

# The core reset also clears the acknowledge synchronizer's first stage. It is released while the acknowledge is low,
# so the release cannot change that stage at any phase of reg_clk. Bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_core_reset/stage2_q_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/RESET_B}]
# A release that meets the reg_clk edge leaves the first stage low, so it has no removal check.
set_false_path -hold -from [get_pins {u_core_reset/stage2_q_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/RESET_B}]

# Read data into the reg_clk holding register, bounded to one core period. The core loads it no later than the
# acknowledge, and the holding register takes it two reg_clk edges after the acknowledge synchronizer's first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_reg_core/read_data[*]_reg/CLK}] -to [get_pins {u_reg_port/reg_rdata[*]_reg/D}]
# The read data holds until the next access, long after the holding register has loaded it, so it has no hold check.
set_false_path -hold -from [get_pins {u_reg_core/read_data[*]_reg/CLK}] -to [get_pins {u_reg_port/reg_rdata[*]_reg/D}]

# MEAN CLOCK ARRIVAL
# The exceptions above must be in place here, since the mean arrival is measured with a full timing update.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# EVENT LINK
set_input_delay {*}$core_outside -max 3.9 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_outside -max 3.9 [get_ports ev_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ev_ready]

# READOUT STREAM
set_input_delay {*}$core_outside -max 4.9 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core_outside -max 4.9 [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rd_valid rd_data[*]}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# chain 0 is the reg_clk domain, chains 1 to 4 the core
set_input_delay {*}$reg_outside -max [expr {0.25 * $reg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max [expr {0.25 * $reg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# Where the flow leaves scan_en free, its hold is timed as a scan port's, launched by either clock into every register.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$reg_outside -max [expr {0.25 * $reg_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]
    # scan_en changes only at the 25 MHz shift clock, and mode shift times its setup at that period. The flow frees it
    # here for hold repair, so its setup is cut rather than timed against the core period.
    set_false_path -setup -from [get_ports scan_en]
}
