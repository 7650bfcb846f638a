set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core clock
# its period in ns comes from CORE_PERIOD, which each sign-off configuration
# sets in its modes (7.30 for the 137 MHz block of the specification, 6.667
# for the 150 MHz grade) and the Makefile gives the layout and the project's
# timed steps; every bound below that is one core period follows it
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "func.sdc: CORE_PERIOD is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "func.sdc: CORE_PERIOD '$core_period' is no period"
}
create_clock -name clk -period $core_period [get_ports clk]

# control clock
create_clock -name ctrl_clk -period 16.276 [get_ports ctrl_clk]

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

# scan shift is off in functional mode, so every flip-flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so reset synchronizers and clock gates work as in the field
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# SRAM read data
# the SRAM views limit each read data pin to 6.4e-14 pF, which no wire meets,
# so the pins are held to 0.064 pF, where the views' delay tables end
set_max_capacitance 0.064 [get_pins {u_*.u_macro/A_DOUT[*]}]

source /opt/signoff/sdc.tcl

# chip and descriptor streams
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {chip_valid chip_data[*] desc_valid desc_data[*]}]
set stream_outputs [get_ports {chip_ready desc_ready}]
set_input_delay {*}$outside -max 2.92 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.29 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# symbol stream
set symbol_inputs [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$outside -max 2.92 $symbol_inputs
set_input_delay {*}$outside -min 0.0 $symbol_inputs
set_output_delay {*}$outside -max 3.29 $symbol_outputs
set_output_delay {*}$outside -min 0.0 $symbol_outputs

# register port and interrupt
set outside [at_mean_arrival ctrl_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] done_irq}]
set_input_delay {*}$outside -max 8.1 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 8.1 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# the resets are asynchronous and reach only their synchronizers here, so they
# are bounded to one core period and take no hold check
set resets [get_ports {rst_n ctrl_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan ports carry nothing while scan_en is 0 and have no budget in this mode,
# so they are bounded like asynchronous ports and chain ends stay timed
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# clk and ctrl_clk are asynchronous and every crossing goes through a
# synchronizer or a handshake with held data, so each direction is bounded to
# one core period, within which held data settles before the far side samples it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
# hold has no meaning between the unrelated edges of the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
