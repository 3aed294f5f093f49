if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# scan_clk reaches every flop through the three clock muxes.
create_clock -name scan_clk -period 40 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode: the clock muxes pass scan_clk, the path resets are blocked and
# rst_n drives every flop's reset through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -max 10.0 $scan_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives the other inputs and strobes the outputs on scan_clk.
set tester_inputs [get_ports {
  rx_a_data[*] rx_a_valid rx_a_sop rx_a_eop rx_a_empty[*]
  rx_b_data[*] rx_b_valid rx_b_sop rx_b_eop rx_b_empty[*]
  eg_ready rst_n
}]
set_input_delay {*}$scan_edge -max 10.0 $tester_inputs
set_input_delay {*}$scan_edge -min 0.0 $tester_inputs
set tester_outputs [get_ports {eg_data[*] eg_valid eg_sop eg_eop eg_empty[*] eg_error}]
set_output_delay {*}$scan_edge -max 10.0 $tester_outputs
set_output_delay {*}$scan_edge -min 0.0 $tester_outputs
