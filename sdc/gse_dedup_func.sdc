if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name core_clk -period 7.50 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name rx_a_clk -period 9.999 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 9.999 [get_ports rx_b_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {rx_a_clk rx_b_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_a_clk rx_b_clk}]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode: the clock muxes pass the functional clocks and the reset
# synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: flops capture their data pins and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# PATH A INGRESS
# The neighbour forwards rx_a_clk with the data, so the budget counts from the
# clock at the pin.
set rx_a_inputs [get_ports {rx_a_data[*] rx_a_valid rx_a_sop rx_a_eop rx_a_empty[*]}]
set_input_delay -clock rx_a_clk -max 4.5 $rx_a_inputs
set_input_delay -clock rx_a_clk -min 0.6 $rx_a_inputs

# PATH B INGRESS
set rx_b_inputs [get_ports {rx_b_data[*] rx_b_valid rx_b_sop rx_b_eop rx_b_empty[*]}]
set_input_delay -clock rx_b_clk -max 4.5 $rx_b_inputs
set_input_delay -clock rx_b_clk -min 0.6 $rx_b_inputs

# EGRESS
# core_clk is the hub's balanced clock, so egress budgets count from the mean
# arrival at the core registers.
set core_edge [at_mean_arrival core_clk]
set egress_outputs [get_ports {eg_data[*] eg_valid eg_sop eg_eop eg_empty[*] eg_error}]
set_output_delay {*}$core_edge -max 4.3 $egress_outputs
set_output_delay {*}$core_edge -min -0.3 $egress_outputs
set_input_delay {*}$core_edge -max 4.7 [get_ports eg_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports eg_ready]

# RESETS
# The block and path resets are asynchronous and reach only synchronizers,
# the path resets those of their rx clock and core_clk. One core period
# bounds their spread over the strip.
set reset_inputs [get_ports {rst_n rx_a_rst_n rx_b_rst_n}]
set_max_delay 7.50 -ignore_clock_latency -from $reset_inputs
# Release is resynchronized in every domain, so no hold relation exists.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Gray unit pointers and the descriptor store cross through two-flop
# synchronizers. One core period bounds the pointer skew and keeps each
# descriptor settled before the synchronized pointer lets the core read it.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks rx_a_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so a hold check means nothing.
set_false_path -hold -from [get_clocks rx_a_clk] -to [get_clocks core_clk]
# Read pointer of path A back to its rx side, bounded as the write pointer.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_a_clk]
# No phase relation between core_clk and rx_a_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_a_clk]
# Path B write pointer and descriptors, bounded as for path A.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks rx_b_clk] -to [get_clocks core_clk]
# No phase relation between rx_b_clk and core_clk.
set_false_path -hold -from [get_clocks rx_b_clk] -to [get_clocks core_clk]
# Read pointer of path B back to its rx side.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_b_clk]
# No phase relation between core_clk and rx_b_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_b_clk]

# SCAN PORTS
# Chain ends are only selected while scan_en is high, which this mode never
# allows. They are bounded like the other untimed inputs and outputs.
set_max_delay 7.50 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No capture from scan_in happens in this mode, so hold has no meaning.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The last flop of each chain drives scan_out, which nothing reads in this mode.
set_max_delay 7.50 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing strobes scan_out in this mode.
set_false_path -hold -to [get_ports {scan_out[*]}]
