// Unit FIFO, gated or not, behind the same ports.
module gating_unit_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [30:0] push_data,
  output logic        full,
  output logic [4:0]  wr_unit,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        pop,
  output logic        empty,
  input  logic        look_next,
  input  logic        look_rewind,
  output logic        look_empty,
  output logic [30:0] look_data,
  output logic [4:0]  look_unit,
  output logic [5:0]  queued
);

  // Release 1.1's FIFO has no scan_en, which then stays unread here.
  gd_unit_fifo unit_fifo (.*);

endmodule
