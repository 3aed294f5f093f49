// Second top beside the sign-off testbench that dumps the register scopes of its DUT.
`timescale 1ns/1ps

module register_dump;

  localparam int CARRIERS = gd_ref_pkg::CARRIERS;
  localparam int POINTER_BITS = 6;

  string path = "registers.vcd";
  bit opened = 1'b0;

  // Each scope is dumped one level deep, which takes in its generate blocks but keeps the SRAM
  // models below the DUT out of the file.
  initial begin
    void'($value$plusargs("register_vcd=%s", path));
    $dumpfile(path);
    $dumpvars(1, gse_dedup_tb.dut);

    // RESETS AND ABORTS
    $dumpvars(1, gse_dedup_tb.dut.core_reset_sync);
    $dumpvars(1, gse_dedup_tb.dut.rx_a_block_reset_sync);
    $dumpvars(1, gse_dedup_tb.dut.rx_b_block_reset_sync);
    $dumpvars(1, gse_dedup_tb.dut.rx_a_path_request_sync);
    $dumpvars(1, gse_dedup_tb.dut.rx_b_path_request_sync);
    $dumpvars(1, gse_dedup_tb.dut.abort_a_sync);
    $dumpvars(1, gse_dedup_tb.dut.abort_b_sync);

    // PATHS
    $dumpvars(1, gse_dedup_tb.dut.ingress_a);
    $dumpvars(1, gse_dedup_tb.dut.ingress_b);
    $dumpvars(1, gse_dedup_tb.dut.unit_fifo_a);
    $dumpvars(1, gse_dedup_tb.dut.unit_fifo_b);
    $dumpvars(1, gse_dedup_tb.dut.mover_a);
    $dumpvars(1, gse_dedup_tb.dut.mover_b);

    // CORE
    $dumpvars(1, gse_dedup_tb.dut.scoreboard);
    $dumpvars(1, gse_dedup_tb.dut.bank_array);
    $dumpvars(1, gse_dedup_tb.dut.release_unit.u_scheduler);
    $dumpvars(1, gse_dedup_tb.dut.release_unit.u_reader);
    $dumpvars(1, gse_dedup_tb.dut.release_unit.u_aligner);
    $dumpvars(1, gse_dedup_tb.dut.release_unit.u_skid);
    opened = 1'b1;
  end

  // GENERATED SCOPES
  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_sync
    initial begin
      wait (opened);
      $dumpvars(1, gse_dedup_tb.dut.unit_fifo_a.g_sync[index].rd_pointer_sync);
      $dumpvars(1, gse_dedup_tb.dut.unit_fifo_a.g_sync[index].wr_pointer_sync);
      $dumpvars(1, gse_dedup_tb.dut.unit_fifo_b.g_sync[index].rd_pointer_sync);
      $dumpvars(1, gse_dedup_tb.dut.unit_fifo_b.g_sync[index].wr_pointer_sync);
    end
  end

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    initial begin
      wait (opened);
      $dumpvars(1, gse_dedup_tb.dut.scoreboard.g_carrier[carrier].u_carrier);
    end
  end

endmodule
