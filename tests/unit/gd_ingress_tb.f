-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/gd_clock_gate.sv
rtl/gd_sync2.sv
rtl/gd_reset_sync.sv
rtl/gd_sram_2p.sv
rtl/gd_ingress.sv
rtl/gd_unit_fifo.sv
tests/unit/gd_ingress_tb.sv
