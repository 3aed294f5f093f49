# The patch's paths start at scoreboard registers and end at register data
# pins, so its budgets are taken against one core clock period without the
# tree. Register outputs arrive after clock-to-output, and the data nets of
# 1.0 arrive late, so that the last multiplexer is all they pass.
create_clock -name core_clk -period 8.51
set_input_delay 0.6 -clock core_clk [all_inputs]
set_input_delay 3.8 -clock core_clk [get_ports {head_next_old* ahead_valid_next_old*}]
set_output_delay 4.4 -clock core_clk [all_outputs]
