// Four-state check that the egress control outputs are known from the block reset on.
`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;

  always #3.75 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #4.9995 rx_a_clk = ~rx_a_clk;
  end

  initial begin
    #6.7;
    forever #4.9995 rx_b_clk = ~rx_b_clk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        eg_ready = 1'b0;
  logic [31:0] rx_a_data;
  logic        rx_a_valid;
  logic        rx_a_sop;
  logic        rx_a_eop;
  logic [1:0]  rx_a_empty;
  logic [31:0] rx_b_data;
  logic        rx_b_valid;
  logic        rx_b_sop;
  logic        rx_b_eop;
  logic [1:0]  rx_b_empty;
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;
  logic [15:0] scan_out;

  gse_rx_driver path_a (
    .clk(rx_a_clk),
    .data(rx_a_data),
    .valid(rx_a_valid),
    .sop(rx_a_sop),
    .eop(rx_a_eop),
    .empty(rx_a_empty)
  );

  gse_rx_driver path_b (
    .clk(rx_b_clk),
    .data(rx_b_data),
    .valid(rx_b_valid),
    .sop(rx_b_sop),
    .eop(rx_b_eop),
    .empty(rx_b_empty)
  );

  gse_dedup dut (
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(1'b1),
    .rx_a_data(rx_a_data),
    .rx_a_valid(rx_a_valid),
    .rx_a_sop(rx_a_sop),
    .rx_a_eop(rx_a_eop),
    .rx_a_empty(rx_a_empty),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(1'b1),
    .rx_b_data(rx_b_data),
    .rx_b_valid(rx_b_valid),
    .rx_b_sop(rx_b_sop),
    .rx_b_eop(rx_b_eop),
    .rx_b_empty(rx_b_empty),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_empty(eg_empty),
    .eg_error(eg_error),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  // Outputs are sampled on the falling core edge, where flops and cell models have
  // settled. eg_ready is held low at first, so that an unknown eg_valid cannot be
  // flushed by the skid buffer advancing.
  localparam int PDUS = 3;
  localparam int READY_LOW_CYCLES = 200;
  localparam int TRAFFIC_CYCLE = 300;
  localparam int CHECK_CYCLES = 3000;

  typedef enum {POWER_UP, IN_RESET, RUNNING} phase_t;

  phase_t     phase = POWER_UP;
  int         cycle = 0;
  int         errors = 0;
  int         unknown_cycles = 0;
  int         words = 0;
  int         starts = 0;
  int         ends = 0;
  int         flagged = 0;
  bit [15:0]  lfsr = 16'hACE1;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0.3f ns, %s: %s", $realtime,
               phase == RUNNING ? $sformatf("core cycle %0d after reset", cycle) : "in reset", message);
    end
  endtask

  always @(negedge core_clk) begin
    if (phase == IN_RESET && eg_valid !== 1'b0) begin
      report($sformatf("eg_valid is %b while the core is in reset", eg_valid));
    end

    if (phase == RUNNING) begin
      cycle++;
      if ($isunknown({eg_valid, eg_sop, eg_eop, eg_error, eg_empty})) begin
        unknown_cycles++;
        report($sformatf("unknown control output: eg_valid %b eg_sop %b eg_eop %b eg_error %b eg_empty %b",
                         eg_valid, eg_sop, eg_eop, eg_error, eg_empty));
      end
      if (eg_valid === 1'b1 && path_a.frames_sent + path_b.frames_sent == 0) begin
        report("eg_valid rose before any frame was sent");
      end

      // A word counts with the ready that the next rising edge takes.
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      eg_ready = cycle >= READY_LOW_CYCLES && lfsr[1:0] != 2'b00;
      if (eg_valid === 1'b1 && eg_ready) begin
        words++;
        starts += eg_sop;
        ends += eg_eop;
        flagged += eg_eop & eg_error;
      end
    end
  end

  // SEQUENCE
  // rst_n falls before the first clock edge, so the design's assertions, which only
  // rst_n disables, never see the unknown state of power-up.
  initial begin
    #0.5 rst_n = 1'b0;
    phase = IN_RESET;
    #(16 * 7.50 + 2.9) rst_n = 1'b1;
    phase = RUNNING;
    $display("rst_n released at %0.3f ns, checking %0d core cycles", $realtime, CHECK_CYCLES);

    wait (cycle == TRAFFIC_CYCLE);
    fork
      begin
        path_a.send_pdu(2, 100, '{40});
        path_a.send_pdu(11, 7, '{30, 20, 20, 12}, 'b0101, 8'h21);
      end
      begin
        path_b.send_pdu(7, 500, '{61, 61, 10}, -1, 8'h93);
        path_b.send_pdu(11, 7, '{30, 20, 20, 12}, 'b1010, 8'h21);
      end
    join

    wait (cycle == CHECK_CYCLES);
    if (starts != PDUS || ends != PDUS || flagged != 0) begin
      report($sformatf("%0d PDUs started and %0d ended on eg_, %0d with eg_error, expected %0d clean PDUs",
                       starts, ends, flagged, PDUS));
    end
    $display("checked %0d core cycles, %0d with an unknown control output, %0d words in %0d PDUs",
             cycle, unknown_cycles, words, ends);
    if (errors != 0) begin
      $fatal(1, "RESET FAIL %0d errors", errors);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
