# CLOCKS
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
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
# Shift mode: the reset ports drive every register directly and the SRAM enables are held low.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its paths to every scan enable and clock-gate test enable are timed at the shift period,
# and the capture cycle with it.

# REGISTER PORT CROSSINGS
# The functional crossings keep their bound of one functional core period and have no hold check, as in the
# functional mode. The core reset's path into the acknowledge synchronizer is a port path here.
set crossing_bound 9.708

# Request level into the core's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_reg_port/request_reg/CLK}] -to [get_pins {u_reg_core/u_request_sync/stage1_q_reg/D}]
# The synchronizer's first stage may go metastable, so the request has no hold check.
set_false_path -hold -from [get_pins {u_reg_port/request_reg/CLK}] -to [get_pins {u_reg_core/u_request_sync/stage1_q_reg/D}]

# Held address, data and write bit, which the core samples only after the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_reg_port/capture_write_reg/CLK u_reg_port/capture_addr[*]_reg/CLK u_reg_port/capture_wdata[*]_reg/CLK}] -to [get_clocks core_clk]
# The held registers never change while the core samples them, so they have no hold check.
set_false_path -hold -from [get_pins {u_reg_port/capture_write_reg/CLK u_reg_port/capture_addr[*]_reg/CLK u_reg_port/capture_wdata[*]_reg/CLK}] -to [get_clocks core_clk]

# Acknowledge level into the reg_clk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_reg_core/acknowledge_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/D}]
# The synchronizer's first stage may go metastable, so the acknowledge has no hold check.
set_false_path -hold -from [get_pins {u_reg_core/acknowledge_reg/CLK}] -to [get_pins {u_reg_port/ack_meta_q_reg/D}]

# Read data into the reg_clk holding register, loaded two reg_clk edges after the acknowledge reaches its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_reg_core/read_data[*]_reg/CLK}] -to [get_pins {u_reg_port/reg_rdata[*]_reg/D}]
# The read data holds until the next access, long after the holding register has loaded it, so it has no hold check.
set_false_path -hold -from [get_pins {u_reg_core/read_data[*]_reg/CLK}] -to [get_pins {u_reg_port/reg_rdata[*]_reg/D}]

# MEAN CLOCK ARRIVAL
# The exceptions above must be in place here, since the mean arrival is measured with a full timing update.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set quarter [expr {0.25 * $shift_period}]

# EVENT LINK
set_input_delay {*}$core_outside -max $quarter [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_outside -max $quarter [get_ports ev_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ev_ready]

# READOUT STREAM
set_input_delay {*}$core_outside -max $quarter [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core_outside -max $quarter [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rd_valid rd_data[*]}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# chain 0 is the reg_clk domain, chains 1 to 4 the core
set_input_delay {*}$reg_outside -max $quarter [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max $quarter [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max $quarter [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max $quarter [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max $quarter [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]
# scan_en is timed against core_clk, as the other test ports are. Its paths into the reg_clk registers cross to a
# clock of the same period and phase in this mode, and are bounded to the shift cycle less the port budget.
set_max_delay [expr {$shift_period - $quarter}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]

# RESETS
# test_mode bypasses the synchronizers, so both resets are timed as ports. reg_rst_n keeps the register port's budget.
set_input_delay {*}$core_outside -max $quarter [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 18.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
