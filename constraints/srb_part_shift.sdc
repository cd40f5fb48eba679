# CLOCKS
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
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
# Shift mode: the reset port drives every register directly and the SRAM enables are held low.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its paths to every scan enable and clock-gate test enable are timed at the shift period,
# and the capture cycle with it.

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PORTS
# test_mode bypasses the reset synchronizer, so core_rst_n is timed as a port like every other.
set_input_delay {*}$outside -max [expr {0.25 * $shift_period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.25 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
