// Smallest frames back to back on both paths, checked for loss, order and gap skips.
`timescale 1ns/1ps

module full_rate_tb;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 core_clk = ~core_clk;
  always #4.9995 rx_a_clk = ~rx_a_clk;
  always #5.0005 rx_b_clk = ~rx_b_clk;

  // DESIGN
  logic [31:0] rx_data [2];
  logic        rx_valid [2];
  logic        rx_sop [2];
  logic        rx_eop [2];
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;
  logic [15:0] scan_out;

  gse_dedup dut (
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(1'b1),
    .rx_a_data(rx_data[0]),
    .rx_a_valid(rx_valid[0]),
    .rx_a_sop(rx_sop[0]),
    .rx_a_eop(rx_eop[0]),
    .rx_a_empty(2'd0),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(1'b1),
    .rx_b_data(rx_data[1]),
    .rx_b_valid(rx_valid[1]),
    .rx_b_sop(rx_sop[1]),
    .rx_b_eop(rx_eop[1]),
    .rx_b_empty(2'd0),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(1'b1),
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

  // CASE
  // spread: carriers used, round robin; copies: both paths carry the same
  // frames, else path A the even and path B the odd counters; lose: frame
  // index sent on neither path.
  localparam int TIMEOUT_CYCLES = 256 * 16;

  string case_name = "spread";
  int    frames = 2000;
  int    spread = 16;
  bit    copies = 1'b0;
  int    lose = -1;
  int    errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  function automatic int carrier_of(input int index);
    return index % spread;
  endfunction

  function automatic int counter_of(input int index, input int path);
    return copies ? index / spread : 2 * (index / spread) + path;
  endfunction

  // FRAMES
  // A tag word and a one-word GSE packet with S and E, whose two data bytes
  // are the carrier and the low counter byte, so each frame is 2 rx words with
  // no gap between frames.
  int core_cycle = 0;

  task automatic drive(input int path);
    for (int index = 0; index < frames; index++) begin
      logic [15:0] counter;
      logic [4:0]  carrier;
      counter = 16'(counter_of(index, path));
      carrier = index == lose ? 5'd31 : 5'(carrier_of(index));
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {carrier, 1'b0, 10'd0, counter};
      rx_valid[path] = 1'b1;
      rx_sop[path] = 1'b1;
      rx_eop[path] = 1'b0;
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {4'b1100, 4'd0, 8'd2, 3'd0, carrier, counter[7:0]};
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b1;
    end
    @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
    rx_valid[path] = 1'b0;
    rx_eop[path] = 1'b0;
  endtask

  // EGRESS
  // Every PDU is one word. On one carrier without a loss the counters must
  // rise by one. The longest pause of the carrier that loses a frame bounds
  // its gap skip.
  int pdus = 0;
  int first_cycle = -1;
  int last_cycle = -1;
  int next_counter = -1;
  int carrier_last [32];
  int carrier_pause [32];

  always @(posedge core_clk) begin
    core_cycle++;
    if (rst_n && eg_valid) begin
      int carrier;
      carrier = int'(eg_data[60:56]);
      if (!eg_sop || !eg_eop || eg_error || eg_empty != 3'd6) begin
        report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
      end
      if (spread == 1 && lose < 0) begin
        if (next_counter >= 0 && int'(eg_data[55:48]) != next_counter) begin
          report($sformatf("counter byte %0d where %0d was due", eg_data[55:48], next_counter));
        end
        next_counter = (int'(eg_data[55:48]) + 1) % 256;
      end
      if (carrier_last[carrier] > 0 && core_cycle - carrier_last[carrier] > carrier_pause[carrier]) begin
        carrier_pause[carrier] = core_cycle - carrier_last[carrier];
      end
      carrier_last[carrier] = core_cycle;
      if (first_cycle < 0) begin
        first_cycle = core_cycle;
      end
      last_cycle = core_cycle;
      pdus++;
    end
  end

  // RUN
  initial begin
    real rate;
    int expected;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("lose=%d", lose));
    copies = $test$plusargs("copies");
    for (int path = 0; path < 2; path++) begin
      rx_data[path] = '0;
      rx_valid[path] = 1'b0;
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b0;
    end
    #50 rst_n = 1'b1;
    #200;

    // Path B starts a few frames late so that path A's first frames set the heads.
    fork
      drive(0);
      begin
        #(spread > 1 ? 400.0 : 30.0);
        drive(1);
      end
    join
    #20000;

    expected = copies ? frames : 2 * frames;
    rate = real'(pdus) / real'(last_cycle - first_cycle + 1);
    $display("case %s: %0d frames a path on %0d carriers, %0d of %0d PDUs, %0.3f PDUs a core cycle",
             case_name, frames, spread, pdus, expected, rate);
    if (lose < 0 && pdus != expected) begin
      report($sformatf("%0d PDUs lost", expected - pdus));
    end
    if (lose >= 0) begin
      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d cycles", case_name,
               carrier_of(lose), carrier_pause[carrier_of(lose)], TIMEOUT_CYCLES);
      if (carrier_pause[carrier_of(lose)] > TIMEOUT_CYCLES + 400) begin
        report("gap skip later than the timeout");
      end
    end
    if (errors != 0) begin
      $fatal(1, "RATE FAIL %0d errors", errors);
    end
    $display("RATE PASS");
    $finish;
  end

endmodule
