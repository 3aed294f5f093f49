// Two-entry skid buffer that drives the egress port from flops.
module gd_rel_skid (
  input  logic        clk,
  input  logic        rst_n,
  // from the aligner
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [2:0]  in_empty,
  input  logic        in_error,
  // egress
  output logic [63:0] eg_data,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [2:0]  eg_empty,
  output logic        eg_error
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_sop;
  logic        spare_eop;
  logic [2:0]  spare_empty;
  logic        spare_error;
  logic        take;
  logic        advance;

  // HANDSHAKE
  // in_ready is a flop, so the aligner never sees eg_ready.
  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign advance = ~eg_valid | eg_ready;

  // SPARE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_sop <= 1'b0;
      spare_eop <= 1'b0;
      spare_empty <= '0;
      spare_error <= 1'b0;
    end else begin
      if (spare_valid) begin
        spare_valid <= ~advance;
      end else begin
        spare_valid <= take & ~advance;
        spare_data <= in_data;
        spare_sop <= in_sop;
        spare_eop <= in_eop;
        spare_empty <= in_empty;
        spare_error <= in_error;
      end
    end
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_data <= '0;
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_empty <= '0;
      eg_error <= 1'b0;
    end else if (advance) begin
      eg_valid <= spare_valid | take;
      if (spare_valid) begin
        eg_data <= spare_data;
        eg_sop <= spare_sop;
        eg_eop <= spare_eop;
        eg_empty <= spare_empty;
        eg_error <= spare_error;
      end else begin
        eg_data <= in_data;
        eg_sop <= in_sop;
        eg_eop <= in_eop;
        eg_empty <= in_empty;
        eg_error <= in_error;
      end
    end
  end

endmodule
