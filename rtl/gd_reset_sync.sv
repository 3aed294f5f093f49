// Reset synchronizer with asynchronous assertion and a scan bypass.
module gd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n_out
);

  logic first;
  logic synced;

  // RELEASE STAGES
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= 1'b0;
      synced <= 1'b0;
    end else begin
      first <= 1'b1;
      synced <= first;
    end
  end

  // SCAN BYPASS
  // A kit cell keeps the bypass from being merged into the flops' reset logic.
  sg13g2_mux2_1 bypass_cell (
    .A0(synced),
    .A1(scan_rst_n),
    .S(scan_mode),
    .X(rst_n_out)
  );

endmodule
