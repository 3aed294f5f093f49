// The held gap timeout: a value above the limit reads as the limit.
module gd_timeout_hold (
  input  logic [11:0] value,
  output logic [11:0] held
);

  localparam logic [11:0] LIMIT = 12'h8FF;  // 2303

  assign held = value > LIMIT ? LIMIT : value;

endmodule
