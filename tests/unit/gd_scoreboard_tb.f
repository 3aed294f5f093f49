tests/unit/kit_models.sv
rtl/gd_clock_gate.sv
rtl/gd_sb_test.sv
rtl/gd_sb_carrier.sv
rtl/gd_scoreboard.sv
tests/unit/gd_scoreboard_tb.sv
