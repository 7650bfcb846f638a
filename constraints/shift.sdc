set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# both clocks come from the tester
# bounds of one core period below take it from CORE_PERIOD, as in func.sdc
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "shift.sdc: CORE_PERIOD is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "shift.sdc: CORE_PERIOD '$core_period' is no period"
}
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is timed: high, every flip-flop takes its scan input and every
# clock gate is open; low for a capture edge, the functional paths are timed
# at the tester's period too
# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# SRAM read data
# the SRAM views limit each read data pin to 6.4e-14 pF, which no wire meets,
# so the pins are held to 0.064 pF, where the views' delay tables end
set_max_capacitance 0.064 [get_pins {u_*.u_macro/A_DOUT[*]}]

source /opt/signoff/sdc.tcl

# core clock ports and chains 0 to 6
set outside [at_mean_arrival clk]
set core_inputs [get_ports {chip_valid chip_data[*] desc_valid desc_data[*] sym_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_outputs [get_ports {chip_ready desc_ready sym_valid sym_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 8.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 8.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# control clock ports and chain 7; scan_en reaches both domains and has the
# same budget against ctrl_clk
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
set control_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set control_outputs [get_ports {reg_ack reg_rdata[*] done_irq scan_out[7]}]
set_input_delay {*}$outside -max 8.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 8.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# with test_mode high the resets reach every flip-flop directly, and they stay
# asynchronous, so they are bounded to one core period and take no hold check
set resets [get_ports {rst_n ctrl_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# chains never cross between the clocks while they shift, but in capture the
# functional crossings are live, so those between registers are bounded as in
# functional mode; they take no hold check because each capture edge pulses
# one clock, clk first and then ctrl_clk, as the capture test does; scan_en,
# timed against each clock, is no crossing
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ctrl_clk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
