-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tests/unit/kit_models.sv
rtl/gd_clock_gate.sv
rtl/gd_sram_1p.sv
rtl/gd_bank_array.sv
rtl/gd_mover.sv
tests/unit/mover_banks_tb.sv
