// Shift test of the placed netlist's scan chains in scan mode.
`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 20.0;          // scan_clk at 25 MHz
  localparam int PATTERN_BITS = LONGEST + 8;
  localparam int OFFSET = 5;                   // fill added per chain index
  localparam int SHIFTS = LONGEST + OFFSET * (CHAINS - 1) + 2 * PATTERN_BITS + LONGEST + 4;

  // DESIGN
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;
  logic        rx_a_rst_n = 1'b1;
  logic        rx_b_rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;

  // Functional clocks stay low, because scan mode hands every domain to scan_clk.
  gse_dedup dut (
    .rx_a_clk(1'b0),
    .rx_a_rst_n(rx_a_rst_n),
    .rx_a_data(32'd0),
    .rx_a_valid(1'b0),
    .rx_a_sop(1'b0),
    .rx_a_eop(1'b0),
    .rx_a_empty(2'd0),
    .rx_b_clk(1'b0),
    .rx_b_rst_n(rx_b_rst_n),
    .rx_b_data(32'd0),
    .rx_b_valid(1'b0),
    .rx_b_sop(1'b0),
    .rx_b_eop(1'b0),
    .rx_b_empty(2'd0),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(1'b0),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_empty(eg_empty),
    .eg_error(eg_error),
    .core_clk(1'b0),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STIMULUS
  // Each chain takes ones, then 0011 repeated, then 1100 repeated, then ones. The fill
  // grows with the chain index, so the chains never carry the same sequence.
  function automatic logic stimulus(input int chain, input int shift);
    int step;
    step = shift - LONGEST - OFFSET * chain;
    if (step < 0) begin
      return 1'b1;
    end
    if (step < PATTERN_BITS) begin
      return step % 4 >= 2;
    end
    step -= PATTERN_BITS;
    if (step < PATTERN_BITS) begin
      return step % 4 < 2;
    end
    return 1'b1;
  endfunction

  // SHIFT AND CHECK
  // After n shifts the last flop of a chain of length L holds the bit applied before
  // shift n - L + 1.
  int errors [CHAINS];
  int first_error [CHAINS];
  int pattern_out [CHAINS];
  int failed;

  initial begin
    if ($test$plusargs("path_resets_low")) begin
      rx_a_rst_n = 1'b0;
      rx_b_rst_n = 1'b0;
    end
    $display("scan shift: %0d chains, longest %0d, %0d shifts, rx_a_rst_n %b, rx_b_rst_n %b",
             CHAINS, LONGEST, SHIFTS, rx_a_rst_n, rx_b_rst_n);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      pattern_out[chain] = -1;
      scan_in[chain] = stimulus(chain, 0);
    end

    #(HALF_PERIOD);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain] && scan_out[chain] !== stimulus(chain, shift - CHAIN_LENGTH[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = shift;
          end
          errors[chain]++;
        end
        if (pattern_out[chain] < 0 && shift > LONGEST + OFFSET * chain && scan_out[chain] === 1'b0) begin
          pattern_out[chain] = shift - LONGEST - OFFSET * chain;
        end
        scan_in[chain] = stimulus(chain, shift);
      end
      #(HALF_PERIOD);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("FAIL chain %2d: %4d flops expected, pattern out after %0d shifts, %0d wrong bits from shift %0d",
                 chain, CHAIN_LENGTH[chain], pattern_out[chain], errors[chain], first_error[chain]);
      end else begin
        $display("ok   chain %2d: %4d flops, pattern out after %0d shifts",
                 chain, CHAIN_LENGTH[chain], pattern_out[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
