kind = "block"
kit = "ihp-sg13g2"
cells = 192000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["rx_a_clk", "rx_b_clk"]
modes = ["func"]
period_ns = 9.999
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rx_a_data", "rx_a_valid", "rx_a_sop", "rx_a_eop", "rx_a_empty", "rx_b_data", "rx_b_valid", "rx_b_sop", "rx_b_eop", "rx_b_empty"]
modes = ["func"]
input_ns = [0.6, 4.5]
against = "pin"

[[timing.port]]
name = ["eg_data", "eg_valid", "eg_sop", "eg_eop", "eg_empty", "eg_error"]
modes = ["func"]
output_ns = [-0.3, 4.3]
against = "mean"

[[timing.port]]
name = ["eg_ready"]
modes = ["func"]
input_ns = [0.0, 4.7]
against = "mean"

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lost_fragments"
max = 0

[[goal]]
figure = "die_area_um2"
max = 6020434
