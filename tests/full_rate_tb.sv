// Smallest frames back to back on both paths, checked for loss, order and gap skips.
`timescale 1ns/1ps

module full_rate_tb;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  logic rst_n = 1'b0;

  // core_ns: core period, 7.50 ns unless given
  real core_period = 7.50;

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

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
  // index sent on neither path; timeout: GAP_TIMEOUT in ticks, written by a
  // configuration frame on path A ahead of the traffic (reset value 256 when
  // not given); fragments: 1 for one-word packets with S and E, 2 for PDUs of
  // two legal GSE fragments.
  localparam int TICK_CYCLES = 16;
  localparam int WINDOW = 32;  // window at 16 carriers
  localparam int MAX_FRAMES = 32768;  // frame numbers fill 16 bits

  string case_name = "spread";
  int    frames = 2000;
  int    fragments = 1;
  int    spread = 16;
  bit    copies = 1'b0;
  int    lose = -1;
  int    timeout_ticks = 256;
  bit    write_timeout = 1'b0;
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
  // A tag word and a one-word GSE packet with S and E, so each frame is 2 rx
  // words with no gap between frames. The two data bytes number the frame
  // (index, or 2 * index + path for distinct fragments), from which egress
  // finds its carrier, counter and send cycle.
  int core_cycle = 0;
  int sent_cycle [];
  bit delivered [];

  function automatic int number_of(input int index, input int path);
    return copies ? index : 2 * index + path;
  endfunction

  function automatic int index_of(input int number);
    return copies ? number : number / 2;
  endfunction

  function automatic int path_of(input int number);
    return copies ? 0 : number % 2;
  endfunction

  // TWO-FRAGMENT PDUS
  // The smallest legal pair: each fragment is a tag and two words, 12 bytes
  // with empty 0. The first has S, label type 2 (no label), the fragment ID,
  // the total length and the protocol type; the second has E and ends with
  // the CRC-32. One PDU byte rides in each, and together they hold the frame
  // number. The total length counts the protocol type and the PDU.
  localparam logic [15:0] TOTAL_LENGTH = 16'd4;
  localparam logic [15:0] PROTOCOL_TYPE = 16'h88B5;  // local experimental EtherType

  function automatic logic [31:0] pdu_crc(input int number);
    logic [47:0] bytes;
    logic [31:0] crc;
    bytes = {TOTAL_LENGTH, PROTOCOL_TYPE, 16'(number)};
    crc = '1;
    for (int index = 5; index >= 0; index--) begin
      crc ^= {bytes[8 * index +: 8], 24'd0};
      repeat (8) begin
        crc = crc[31] ? (crc << 1) ^ 32'h04C1_1DB7 : crc << 1;
      end
    end
    return crc;
  endfunction

  task automatic drive_word(input int path, input logic [31:0] data, input logic sop, input logic eop);
    @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
    rx_data[path] = data;
    rx_valid[path] = 1'b1;
    rx_sop[path] = sop;
    rx_eop[path] = eop;
  endtask

  task automatic drive_pair(input int path, input logic [4:0] carrier, input logic [15:0] counter,
                            input int number);
    logic [15:0] value;
    logic [7:0]  id;
    logic [31:0] crc;
    value = 16'(number);
    id = 8'(number);
    crc = pdu_crc(number);
    drive_word(path, {carrier, 1'b0, 10'd0, counter}, 1'b1, 1'b0);
    drive_word(path, {8'hA0, 8'd6, id, TOTAL_LENGTH[15:8]}, 1'b0, 1'b0);
    drive_word(path, {TOTAL_LENGTH[7:0], PROTOCOL_TYPE, value[15:8]}, 1'b0, 1'b1);
    drive_word(path, {carrier, 1'b0, 10'd0, counter + 16'd1}, 1'b1, 1'b0);
    drive_word(path, {8'h70, 8'd6, id, value[7:0]}, 1'b0, 1'b0);
    drive_word(path, crc, 1'b0, 1'b1);
  endtask

  // A configuration frame: the tag with config set, then one register write.
  task automatic drive_timeout();
    @(negedge rx_a_clk);
    rx_data[0] = 32'h0400_0000;
    rx_valid[0] = 1'b1;
    rx_sop[0] = 1'b1;
    rx_eop[0] = 1'b0;
    @(negedge rx_a_clk);
    rx_data[0] = {8'h01, 24'(timeout_ticks)};
    rx_sop[0] = 1'b0;
    rx_eop[0] = 1'b1;
  endtask

  task automatic drive(input int path);
    if (path == 0 && write_timeout) begin
      drive_timeout();
    end
    for (int index = 0; index < frames; index++) begin
      logic [15:0] counter;
      logic [4:0]  carrier;
      int          number;
      counter = 16'(counter_of(index, path));
      carrier = index == lose ? 5'd31 : 5'(carrier_of(index));
      number = number_of(index, path);
      if (fragments == 2) begin
        if (sent_cycle[number] < 0 || core_cycle < sent_cycle[number]) begin
          sent_cycle[number] = core_cycle;
        end
        drive_pair(path, carrier, counter * 16'd2, number);
        continue;
      end
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {carrier, 1'b0, 10'd0, counter};
      rx_valid[path] = 1'b1;
      rx_sop[path] = 1'b1;
      rx_eop[path] = 1'b0;
      if (index != lose && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
        sent_cycle[number] = core_cycle;
      end
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {4'b1100, 4'd0, 8'd2, 16'(number)};
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b1;
    end
    @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
    rx_valid[path] = 1'b0;
    rx_eop[path] = 1'b0;
  endtask

  // EGRESS
  // Every PDU is one word, or two for two-fragment PDUs. Each carrier's
  // counters must rise, by one when no frame is lost. The longest pause of the
  // carrier that loses a frame bounds its gap skip.
  int pdus = 0;
  int first_cycle = -1;
  int last_cycle = -1;
  int carrier_next [32];
  int carrier_last [32];
  int carrier_pause [32];
  int tail_words = 0;
  int tail_number = 0;

  // GAP SKIP
  // The first skip of the carrier that loses a frame is seen on the
  // scoreboard, at the clock edge that moves its head. A fragment counts as
  // sent after the skip when its first copy's tag word is put on its path in
  // a later core cycle than that edge.
  int skip_cycle = -1;
  int skip_head = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (rst_n && lose >= 0 && skip_cycle < 0 && dut.scoreboard.skip_now[carrier_of(lose)] === 1'b1) begin
      skip_cycle = core_cycle;
      skip_head = int'(dut.scoreboard.carrier_head[carrier_of(lose)]);
    end
    // Second word: the CRC's lower half, 6 bytes empty
    if (rst_n && eg_valid && tail_words > 0) begin
      logic [31:0] crc;
      crc = pdu_crc(tail_number);
      if (eg_sop || !eg_eop || eg_error || eg_empty != 3'd6 || eg_data[63:48] != crc[15:0]) begin
        report($sformatf("frame %0d ends on word %h with sop %b eop %b error %b empty %0d", tail_number, eg_data,
                         eg_sop, eg_eop, eg_error, eg_empty));
      end
      tail_words--;
    end else if (rst_n && eg_valid) begin
      int number;
      int carrier;
      int counter;
      logic [31:0] crc;
      number = fragments == 2 ? int'(eg_data[31:16]) : int'(eg_data[63:48]);
      carrier = carrier_of(index_of(number));
      counter = counter_of(index_of(number), path_of(number));
      if (fragments == 2) begin
        crc = pdu_crc(number);
        if (!eg_sop || eg_eop || eg_error || eg_empty != 3'd0
            || eg_data[63:32] != {TOTAL_LENGTH, PROTOCOL_TYPE} || eg_data[15:0] != crc[31:16]) begin
          report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
        end
        tail_words = 1;
        tail_number = number;
      end else if (!eg_sop || !eg_eop || eg_error || eg_empty != 3'd6) begin
        report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
      end
      if (index_of(number) >= frames || index_of(number) == lose || sent_cycle[number] < 0) begin
        report($sformatf("frame %0d delivered but never sent", number));
      end else begin
        if (delivered[number]) begin
          report($sformatf("carrier %0d counter %0d delivered twice", carrier, counter));
        end
        delivered[number] = 1'b1;
        if (lose < 0 && counter != carrier_next[carrier]) begin
          report($sformatf("carrier %0d counter %0d where %0d was due", carrier, counter, carrier_next[carrier]));
        end
        if (lose >= 0 && counter < carrier_next[carrier]) begin
          report($sformatf("carrier %0d counter %0d after %0d", carrier, counter, carrier_next[carrier] - 1));
        end
        carrier_next[carrier] = counter + 1;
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

  // LOSSES AROUND THE SKIP
  // Fragments of the carrier sent after the skip must all leave. Those sent
  // before it and lost are split by their distance from the head at the skip:
  // inside the window they were freed by the skip, beyond it dropped as ahead.
  // Every PDU is one fragment, so none is lost with an incomplete head PDU.
  task automatic count_skip_losses();
    int carrier;
    int after_sent;
    int after_lost;
    int window_lost;
    int ahead_lost;
    int behind_lost;
    carrier = carrier_of(lose);
    after_sent = 0;
    after_lost = 0;
    window_lost = 0;
    ahead_lost = 0;
    behind_lost = 0;
    if (skip_cycle < 0) begin
      report($sformatf("carrier %0d made no gap skip", carrier));
      return;
    end
    for (int number = 0; number < sent_cycle.size(); number++) begin
      int distance;
      if (sent_cycle[number] < 0 || carrier_of(index_of(number)) != carrier) begin
        continue;
      end
      if (sent_cycle[number] > skip_cycle) begin
        after_sent++;
        if (!delivered[number]) begin
          after_lost++;
          if (after_lost <= 3) begin
            report($sformatf("carrier %0d counter %0d sent in cycle %0d, after the skip, never delivered", carrier,
                             counter_of(index_of(number), path_of(number)), sent_cycle[number]));
          end
        end
      end else if (!delivered[number]) begin
        distance = (counter_of(index_of(number), path_of(number)) - skip_head) & 16'hFFFF;
        if (distance >= 32768) begin
          behind_lost++;
        end else if (distance < WINDOW) begin
          window_lost++;
        end else begin
          ahead_lost++;
        end
      end
    end
    $display("case %s: carrier %0d skipped in cycle %0d from head %0d; %0d fragments sent after the skip, %0d lost",
             case_name, carrier, skip_cycle, skip_head, after_sent, after_lost);
    $display("case %s: lost while waiting %0d (%0d dropped as ahead, %0d freed by the skip, %0d behind the head)",
             case_name, window_lost + ahead_lost + behind_lost, ahead_lost, window_lost, behind_lost);
    $display("FIGURE %s_lost_after_skip %0d", case_name, after_lost);
    $display("FIGURE %s_lost_waiting %0d", case_name, window_lost + ahead_lost + behind_lost);
    if (after_lost > 0) begin
      report($sformatf("%0d fragments sent after the skip lost", after_lost));
    end
  endtask

  // PAIR RATE
  // The egress must keep the pace of the traffic: PDUs a core cycle from the
  // first eg_sop to the last against those from the first tag sent to the last.
  // The two spans differ by a change of latency alone, a few cycles in tens of
  // thousands, so 0.1% below the offered rate is already a reader that lags.
  localparam real RATE_SHARE = 0.999;

  task automatic check_pair_rate(input int expected, input real rate);
    int first_sent;
    int last_sent;
    real offered;
    first_sent = -1;
    last_sent = -1;
    foreach (sent_cycle[number]) begin
      if (sent_cycle[number] >= 0) begin
        first_sent = first_sent < 0 || sent_cycle[number] < first_sent ? sent_cycle[number] : first_sent;
        last_sent = sent_cycle[number] > last_sent ? sent_cycle[number] : last_sent;
      end
    end
    offered = real'(expected) / real'(last_sent - first_sent + 1);
    $display("case %s: offered %0.4f PDUs a core cycle, delivered %0.4f", case_name, offered, rate);
    $display("FIGURE %s_pdus_lost %0d", case_name, expected - pdus);
    $display("FIGURE %s_pdus_a_cycle %0.4f", case_name, rate);
    if (rate < RATE_SHARE * offered) begin
      report($sformatf("egress %0.4f PDUs a cycle is under %0.3f of the offered %0.4f", rate, RATE_SHARE, offered));
    end
  endtask

  // RUN
  initial begin
    real rate;
    int expected;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("lose=%d", lose));
    void'($value$plusargs("fragments=%d", fragments));
    copies = $test$plusargs("copies");
    write_timeout = $value$plusargs("timeout=%d", timeout_ticks);
    if (frames > MAX_FRAMES || timeout_ticks < 1 || timeout_ticks > 4095) begin
      $fatal(1, "RATE FAIL frames %0d (at most %0d) or timeout %0d (1 to 4095)", frames, MAX_FRAMES, timeout_ticks);
    end
    if (fragments < 1 || fragments > 2 || (fragments == 2 && lose >= 0)) begin
      $fatal(1, "RATE FAIL fragments %0d (1 or 2, and 1 with a lost frame)", fragments);
    end
    sent_cycle = new[2 * frames];
    delivered = new[2 * frames];
    foreach (sent_cycle[number]) begin
      sent_cycle[number] = -1;
    end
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
    if (fragments == 2) begin
      check_pair_rate(expected, rate);
    end
    if (lose >= 0) begin
      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d cycles", case_name,
               carrier_of(lose), carrier_pause[carrier_of(lose)], TICK_CYCLES * timeout_ticks);
      if (carrier_pause[carrier_of(lose)] > TICK_CYCLES * timeout_ticks + 400) begin
        report("gap skip later than the timeout");
      end
      count_skip_losses();
    end
    if (errors != 0) begin
      $fatal(1, "RATE FAIL %0d errors", errors);
    end
    $display("RATE PASS");
    $finish;
  end

endmodule
