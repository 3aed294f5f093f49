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
  logic        eg_ready = 1'b1;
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

  // CASE
  // spread: carriers used, round robin (all of them unless given); copies:
  // both paths carry the same frames, else path A the even and path B the odd
  // counters; lose: frame index that neither path delivers; timeout:
  // GAP_TIMEOUT in ticks, written by a configuration frame on path A ahead of
  // the traffic (reset value 256 when not given); fragments: 1 for one-word
  // packets with S and E, 2 for PDUs of two legal GSE fragments, 3 for PDUs
  // of two two-word fragments without total length or CRC; lose_path:
  // with distinct fragments, only this path's frame of index lose is lost;
  // hold_units: eg_ready low from reset until each path has this many units
  // queued in its ingress buffer, or one buffer is full; skew: with copies,
  // path B this many frames behind path A; lose_a, lose_b: with a skew, frame
  // index lost on that path only; expect_stop: with a skew beyond the window,
  // the counter at which the head must stop until its gap skip.
`ifdef GSE_DEDUP_CARRIERS
  localparam int CARRIERS = `GSE_DEDUP_CARRIERS;
`else
  localparam int CARRIERS = 16;
`endif
  localparam int TICK_CYCLES = 16;
`ifdef GSE_DEDUP_GAP_TIMEOUT_LIMIT
  localparam int TIMEOUT_LIMIT = `GSE_DEDUP_GAP_TIMEOUT_LIMIT;
`else
  localparam int TIMEOUT_LIMIT = 2303;  // GAP_TIMEOUT stores a larger write as this
`endif
  localparam int WINDOW = 512 / CARRIERS;
  localparam int MAX_FRAMES = 32768;  // frame numbers fill 16 bits

  string case_name = "spread";
  int    frames = 2000;
  int    fragments = 1;
  int    spread = CARRIERS;
  bit    copies = 1'b0;
  int    lose = -1;
  int    lose_path = -1;
  int    timeout_ticks = 256;
  bit    write_timeout = 1'b0;
  int    hold_units = 0;
  int    skew = -1;
  int    lose_a = -1;
  int    lose_b = -1;
  int    expect_stop = -1;
  bit    long_pdu = 1'b0;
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

  function automatic bit lost(input int index, input int path);
    return (index == lose && (lose_path < 0 || path == lose_path)) || (index == lose_a && path == 0)
      || (index == lose_b && path == 1);
  endfunction

  // Losses that the run expects, so that counters may jump
  function automatic bit losses_expected();
    return lose >= 0 || expect_stop >= 0;
  endfunction

  function automatic int stored_ticks(input int written);
    return written == 0 ? 1 : written > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : written;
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
  int delivered_cycle [];
  int frames_sent [2] = '{0, 0};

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
                            input int number, input bit padding);
    logic [15:0] value;
    logic [7:0]  id;
    logic [31:0] crc;
    value = 16'(number);
    id = 8'(number);
    crc = pdu_crc(number);
    drive_word(path, {carrier, 1'b0, 10'd0, counter}, 1'b1, 1'b0);
    drive_word(path, {padding ? 8'h00 : 8'hA0, 8'd6, id, TOTAL_LENGTH[15:8]}, 1'b0, 1'b0);
    drive_word(path, {TOTAL_LENGTH[7:0], PROTOCOL_TYPE, value[15:8]}, 1'b0, 1'b1);
    drive_word(path, {carrier, 1'b0, 10'd0, counter + 16'd1}, 1'b1, 1'b0);
    drive_word(path, {padding ? 8'h00 : 8'h70, 8'd6, id, value[7:0]}, 1'b0, 1'b0);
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
      carrier = 5'(carrier_of(index));
      number = number_of(index, path);
      if (fragments == 2) begin
        if (!lost(index, path) && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
          sent_cycle[number] = core_cycle;
        end
        drive_pair(path, carrier, counter * 16'd2, number, lost(index, path));
        continue;
      end
      // Two-word frames: an S fragment and an E fragment of 2 data-field bytes each, with no total
      // length or CRC (design review V2)
      if (fragments == 3) begin
        if (sent_cycle[number] < 0 || core_cycle < sent_cycle[number]) begin
          sent_cycle[number] = core_cycle;
        end
        drive_word(path, {carrier, 1'b0, 10'd0, counter * 16'd2}, 1'b1, 1'b0);
        drive_word(path, {8'hA0, 8'd2, 8'(number), 8'(number >> 8)}, 1'b0, 1'b1);
        drive_word(path, {carrier, 1'b0, 10'd0, counter * 16'd2 + 16'd1}, 1'b1, 1'b0);
        drive_word(path, {8'h70, 8'd2, 8'(number), 8'(number)}, 1'b0, 1'b1);
        continue;
      end
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {carrier, 1'b0, 10'd0, counter};
      rx_valid[path] = 1'b1;
      rx_sop[path] = 1'b1;
      rx_eop[path] = 1'b0;
      frames_sent[path]++;
      if (!lost(index, path) && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
        sent_cycle[number] = core_cycle;
      end
      // A lost frame is sent as padding (S, E and label type 0), which the ingress drops on any
      // carrier. At 32 carriers the carrier field has no value that it drops.
      @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
      rx_data[path] = {lost(index, path) ? 4'b0000 : 4'b1100, 4'd0, 8'd2, 16'(number)};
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
    if (rst_n && !long_pdu && eg_valid && eg_ready && tail_words > 0) begin
      logic [31:0] crc;
      crc = pdu_crc(tail_number);
      if (eg_sop || !eg_eop || eg_error || eg_empty != 3'd6 || eg_data[63:48] != crc[15:0]) begin
        report($sformatf("frame %0d ends on word %h with sop %b eop %b error %b empty %0d", tail_number, eg_data,
                         eg_sop, eg_eop, eg_error, eg_empty));
      end
      tail_words--;
    end else if (rst_n && !long_pdu && eg_valid && eg_ready) begin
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
      end else if (!eg_sop || !eg_eop || (eg_error && fragments == 1) || eg_empty != 3'd6) begin
        report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
      end
      if (index_of(number) >= frames || sent_cycle[number] < 0
          || (lost(index_of(number), path_of(number)) && (!copies || lost(index_of(number), 1)))) begin
        report($sformatf("frame %0d delivered but never sent", number));
      end else begin
        if (delivered[number]) begin
          report($sformatf("carrier %0d counter %0d delivered twice", carrier, counter));
        end
        delivered[number] = 1'b1;
        delivered_cycle[number] = core_cycle;
        if (!losses_expected() && counter != carrier_next[carrier]) begin
          report($sformatf("carrier %0d counter %0d where %0d was due", carrier, counter, carrier_next[carrier]));
        end
        if (losses_expected() && counter < carrier_next[carrier]) begin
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
  // A two-fragment PDU counts by its first fragment, and one of them sent
  // before the skip can also lose its tail to it.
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
                             fragments * counter_of(index_of(number), path_of(number)), sent_cycle[number]));
          end
        end
      end else if (!delivered[number]) begin
        distance = (fragments * counter_of(index_of(number), path_of(number)) - skip_head) & 16'hFFFF;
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

  // Every other carrier of a skip case must deliver all that it was sent, so
  // that a case over every carrier judges each of them.
  task automatic count_other_losses();
    int other_lost;
    other_lost = 0;
    foreach (sent_cycle[number]) begin
      if (sent_cycle[number] >= 0 && carrier_of(index_of(number)) != carrier_of(lose) && !delivered[number]) begin
        other_lost++;
      end
    end
    $display("case %s: %0d PDUs lost on the %0d other carriers", case_name, other_lost, spread - 1);
    if (other_lost > 0) begin
      report($sformatf("%0d PDUs lost on carriers without a lost frame", other_lost));
    end
  endtask

  // PATH SKEW
  // One carrier with copies, path B behind path A. A test is judged against
  // the head after that cycle's change, so each test that is not retried is
  // measured at the next edge. Every skip is seen with the head before and
  // after it, and the newest counter tested before the first skip is kept.
  int skew_skips = 0;
  int skew_skip_to = -1;
  int skew_distance = 0;
  int skew_newest = -1;
  int skew_ahead [2] = '{0, 0};
  bit skew_tested [2] = '{0, 0};
  int skew_counter [2];

  always @(posedge core_clk) begin
    if (rst_n && skew >= 0) begin
      for (int path = 0; path < 2; path++) begin
        int distance;
        if (skew_tested[path]) begin
          distance = (skew_counter[path] - int'(dut.scoreboard.carrier_head[0])) & 16'hFFFF;
          if (distance < 32768 && distance > skew_distance) begin
            skew_distance = distance;
          end
          if (skip_cycle < 0 && skew_counter[path] > skew_newest) begin
            skew_newest = skew_counter[path];
          end
        end
      end
      if (skew_skips == 1 && skew_skip_to < 0) begin
        skew_skip_to = int'(dut.scoreboard.carrier_head[0]);
      end
      if (dut.scoreboard.skip_now[0] === 1'b1) begin
        skew_skips++;
        if (skip_cycle < 0) begin
          skip_cycle = core_cycle;
          skip_head = int'(dut.scoreboard.carrier_head[0]);
        end
      end
      skew_tested[0] = dut.scoreboard.a_tst_valid === 1'b1 && dut.scoreboard.head_valid[0] === 1'b1
        && dut.scoreboard.a_tst_result !== dut.scoreboard.RETRY;
      skew_tested[1] = dut.scoreboard.b_tst_valid === 1'b1 && dut.scoreboard.head_valid[0] === 1'b1
        && dut.scoreboard.b_tst_result !== dut.scoreboard.RETRY;
      skew_counter[0] = int'(dut.scoreboard.a_tst_counter);
      skew_counter[1] = int'(dut.scoreboard.b_tst_counter);
      skew_ahead[0] += dut.scoreboard.a_ahead === 1'b1;
      skew_ahead[1] += dut.scoreboard.b_ahead === 1'b1;
    end
  end

  // Inside the window nothing sent on a path may be lost, and no skip is
  // made, because the head moves with the traffic. Beyond it the head must
  // stop at the expected counter, and by the rules of section Copies and
  // window and of the gap skip the counters from there up to the ahead
  // counter at the skip are lost, and no other.
  task automatic judge_skew();
    int lost_count;
    int window_lost;
    int ahead_lost;
    int wrong;
    int newest;
    int wait_cycles;
    int stored;
    lost_count = 0;
    foreach (sent_cycle[number]) begin
      if (number < frames && sent_cycle[number] >= 0 && !delivered[number]) begin
        lost_count++;
      end
    end
    $display("case %s: path B %0d frames behind path A, frame %0d lost on A and %0d on B, %0d skips", case_name, skew,
             lose_a, lose_b, skew_skips);
    $display("case %s: %0d copies dropped as ahead on A and %0d on B", case_name, skew_ahead[0], skew_ahead[1]);
    $display("FIGURE %s_lost %0d", case_name, lost_count);
    if (expect_stop < 0) begin
      $display("case %s: largest distance from the head at a test %0d", case_name, skew_distance);
      $display("FIGURE %s_largest_distance %0d", case_name, skew_distance);
      if (skew_skips != 0) begin
        report($sformatf("%0d gap skips inside the window, the first from head %0d in cycle %0d", skew_skips, skip_head,
                         skip_cycle));
      end
      return;
    end

    if (skew_skips != 1 || skew_skip_to < 0) begin
      report($sformatf("%0d gap skips beyond the window, 1 expected", skew_skips));
      return;
    end
    if (skip_head != expect_stop) begin
      report($sformatf("head stopped at %0d, not at %0d", skip_head, expect_stop));
    end
    wrong = 0;
    window_lost = 0;
    ahead_lost = 0;
    for (int number = 0; number < frames; number++) begin
      bit passed;
      if (sent_cycle[number] < 0) begin
        continue;
      end
      passed = number >= skip_head && number < skew_skip_to;
      if (passed && !delivered[number]) begin
        if (number - skip_head < WINDOW) begin
          window_lost++;
        end else begin
          ahead_lost++;
        end
      end
      if (passed == delivered[number]) begin
        wrong++;
        if (wrong <= 3) begin
          report($sformatf("counter %0d %s, the skip passed %0d to %0d", number,
                           delivered[number] ? "delivered" : "lost", skip_head, skew_skip_to - 1));
        end
      end
    end

    // The skip lands just past the ahead counter, which is the newest counter
    // tested, since every test after the stop lies beyond the window. That
    // counter trails the newest one sent on path A by the frames on their
    // way to the test.
    newest = -1;
    foreach (sent_cycle[number]) begin
      if (number < frames && sent_cycle[number] >= 0 && sent_cycle[number] <= skip_cycle && number > newest) begin
        newest = number;
      end
    end
    if (skew_skip_to != skew_newest + 1 || skew_newest > newest || skew_newest < newest - WINDOW) begin
      report($sformatf("skip to %0d, the newest counter tested %0d and sent %0d", skew_skip_to, skew_newest, newest));
    end
    stored = stored_ticks(timeout_ticks);
    wait_cycles = skip_head > 0 && delivered[skip_head - 1] ? skip_cycle - delivered_cycle[skip_head - 1] : -1;
    if (wait_cycles < TICK_CYCLES * (stored - 1) - TICK_CYCLES || wait_cycles > TICK_CYCLES * stored + 400) begin
      report($sformatf("skip %0d cycles after counter %0d left, timeout %0d cycles", wait_cycles, skip_head - 1,
                       TICK_CYCLES * stored));
    end
    $display("case %s: head stopped at %0d, skipped after %0d cycles to %0d (newest counter tested %0d, sent %0d)",
             case_name, skip_head, wait_cycles, skew_skip_to, skew_newest, newest);
    $display("case %s: lost %0d to %0d, the head's counter and %0d more in the window at the skip, %0d dropped as ahead",
             case_name, skip_head, skew_skip_to - 1, window_lost - 1, ahead_lost);
    $display("FIGURE %s_lost_in_window %0d", case_name, window_lost);
    $display("FIGURE %s_lost_as_ahead %0d", case_name, ahead_lost);
  endtask

  // LONG PDU
  // Copies on both paths: carrier 0 sends all but the last fragment of a PDU
  // one fragment longer than WINDOW/2, carrier 1 a burst of one-fragment
  // packets and carrier 0 its last fragment. One-word frames round robin over
  // the spread follow until frames have been sent, each carrier's counters
  // going on from its own. A fragment carries one PDU byte, and the first one
  // also the total length and the protocol type.
  localparam int PDU_FRAGMENTS = WINDOW / 2 + 1;
  localparam logic [15:0] LONG_LENGTH = 16'(2 + PDU_FRAGMENTS);
  localparam logic [7:0] LONG_ID = 8'h5A;

  typedef logic [7:0] byte_list_t [$];

  int burst = WINDOW + 1;
  int long_prefix;
  int long_carrier [];
  int long_counter [];
  int long_kind [];  // 0 one-word packet, 1 first fragment, 2 middle, 3 last

  function automatic logic [7:0] pdu_byte(input int fragment);
    return 8'hD0 + 8'(fragment);
  endfunction

  function automatic logic [31:0] crc_of(input byte_list_t bytes);
    logic [31:0] crc;
    crc = '1;
    foreach (bytes[index]) begin
      crc ^= {bytes[index], 24'd0};
      repeat (8) begin
        crc = crc[31] ? (crc << 1) ^ 32'h04C1_1DB7 : crc << 1;
      end
    end
    return crc;
  endfunction

  // The joined data fields of the whole PDU, or of all but its last fragment
  function automatic byte_list_t long_bytes(input bit whole);
    byte_list_t bytes;
    logic [31:0] crc;
    bytes = '{LONG_LENGTH[15:8], LONG_LENGTH[7:0], PROTOCOL_TYPE[15:8], PROTOCOL_TYPE[7:0]};
    for (int fragment = 0; fragment < PDU_FRAGMENTS - (whole ? 0 : 1); fragment++) begin
      bytes.push_back(pdu_byte(fragment));
    end
    if (whole) begin
      crc = crc_of(bytes);
      for (int index = 3; index >= 0; index--) begin
        bytes.push_back(crc[8 * index +: 8]);
      end
    end
    return bytes;
  endfunction

  function automatic void build_long();
    int next [32];
    int index;
    long_carrier = new[frames];
    long_counter = new[frames];
    long_kind = new[frames];
    index = 0;
    for (int fragment = 0; fragment < PDU_FRAGMENTS - 1; fragment++) begin
      long_carrier[index] = 0;
      long_counter[index] = fragment;
      long_kind[index++] = fragment == 0 ? 1 : 2;
    end
    for (int packet = 0; packet < burst; packet++) begin
      long_carrier[index] = 1;
      long_counter[index] = packet;
      long_kind[index++] = 0;
    end
    long_carrier[index] = 0;
    long_counter[index] = PDU_FRAGMENTS - 1;
    long_kind[index++] = 3;
    long_prefix = index;
    foreach (next[carrier]) begin
      next[carrier] = carrier == 0 ? PDU_FRAGMENTS : carrier == 1 ? burst : 0;
    end
    for (; index < frames; index++) begin
      long_carrier[index] = (index - long_prefix) % spread;
      long_counter[index] = next[long_carrier[index]]++;
      long_kind[index] = 0;
    end
  endfunction

  task automatic drive_long(input int path);
    byte_list_t  whole;
    logic [31:0] crc;
    whole = long_bytes(1'b1);
    crc = {whole[$-3], whole[$-2], whole[$-1], whole[$]};
    if (path == 0 && write_timeout) begin
      drive_timeout();
    end
    for (int index = 0; index < frames; index++) begin
      logic [4:0]  carrier;
      logic [15:0] counter;
      carrier = 5'(long_carrier[index]);
      counter = 16'(long_counter[index]);
      drive_word(path, {carrier, 1'b0, 10'd0, counter}, 1'b1, 1'b0);
      frames_sent[path]++;
      if (sent_cycle[index] < 0) begin
        sent_cycle[index] = core_cycle;
      end
      case (long_kind[index])
        0: drive_word(path, {4'b1100, 4'd0, 8'd2, 16'(index)}, 1'b0, 1'b1);
        1: begin
          drive_word(path, {8'hA0, 8'd6, LONG_ID, LONG_LENGTH[15:8]}, 1'b0, 1'b0);
          drive_word(path, {LONG_LENGTH[7:0], PROTOCOL_TYPE, pdu_byte(0)}, 1'b0, 1'b1);
        end
        2: drive_word(path, {8'h30, 8'd2, LONG_ID, pdu_byte(int'(counter))}, 1'b0, 1'b1);
        default: begin
          drive_word(path, {8'h70, 8'd6, LONG_ID, pdu_byte(int'(counter))}, 1'b0, 1'b0);
          drive_word(path, crc, 1'b0, 1'b1);
        end
      endcase
    end
    @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
    rx_valid[path] = 1'b0;
    rx_eop[path] = 1'b0;
  endtask

  // Egress, PDU by PDU
  byte_list_t egress_bytes;
  byte_list_t long_got;
  bit         egress_open = 1'b0;
  int         egress_sop_cycle = 0;
  int         long_seen = 0;
  bit         long_error = 1'b0;
  int         long_start = -1;
  int         long_end = -1;

  always @(posedge core_clk) begin
    if (rst_n && long_pdu && eg_valid && eg_ready) begin
      if (eg_sop) begin
        if (egress_open) begin
          report($sformatf("sop inside a PDU of %0d bytes", egress_bytes.size()));
        end
        egress_open = 1'b1;
        egress_bytes = {};
        egress_sop_cycle = core_cycle;
      end
      if (!egress_open) begin
        report($sformatf("word %h without sop outside a PDU", eg_data));
      end else begin
        for (int index = 0; index < (eg_eop ? 8 - int'(eg_empty) : 8); index++) begin
          egress_bytes.push_back(eg_data[63 - 8 * index -: 8]);
        end
        if (eg_eop) begin
          egress_open = 1'b0;
          long_pdu_left(egress_bytes, eg_error, egress_sop_cycle);
        end
      end
    end
  end

  task automatic long_pdu_left(input byte_list_t bytes, input logic error, input int sop_cycle);
    int number;
    int carrier;
    if (bytes.size() == 2 && !error) begin
      number = int'({bytes[0], bytes[1]});
      if (number >= frames || long_kind[number] != 0 || sent_cycle[number] < 0) begin
        report($sformatf("frame %0d delivered but never sent", number));
        return;
      end
      carrier = long_carrier[number];
      if (delivered[number]) begin
        report($sformatf("carrier %0d counter %0d delivered twice", carrier, long_counter[number]));
      end
      if (long_counter[number] < carrier_next[carrier]) begin
        report($sformatf("carrier %0d counter %0d after %0d", carrier, long_counter[number], carrier_next[carrier] - 1));
      end
      delivered[number] = 1'b1;
      delivered_cycle[number] = core_cycle;
      carrier_next[carrier] = long_counter[number] + 1;
      pdus++;
    end else if (bytes.size() >= 4 && {bytes[0], bytes[1], bytes[2], bytes[3]} == {LONG_LENGTH, PROTOCOL_TYPE}) begin
      long_seen++;
      long_got = bytes;
      long_error = error;
      long_start = sop_cycle;
      long_end = core_cycle;
    end else begin
      report($sformatf("PDU of %0d bytes with error %b, starting %h, never sent", bytes.size(), error,
                       bytes.size() > 0 ? bytes[0] : 8'h00));
    end
  endtask

  // Frames dropped at each ingress for want of a unit, each path's first
  // cycle with every unit queued, and every skip of every carrier with the
  // cycles since its head last moved and the newest counter tested before it.
  // A test counts at the next edge, as in the skew case.
  bit ingress_dropped [2][];
  int long_frame_of [int];
  int buffer_full_cycle [2] = '{-1, -1};
  int skip_from [32][$];
  int skip_to [32][$];
  int skip_at [32][$];
  int skip_wait [32][$];
  int skip_newest [32][$];
  bit [31:0] skipping = '0;
  int head_seen [32];
  int head_moved_at [32];
  int tested_newest [32] = '{default: -1};
  bit long_tested [2] = '{0, 0};
  int long_tested_carrier [2];
  int long_tested_counter [2];

  function automatic void ingress_drop(input int path, input logic [4:0] carrier, input logic [15:0] counter);
    int key;
    key = 65536 * int'(carrier) + int'(counter);
    if (long_frame_of.exists(key)) begin
      ingress_dropped[path][long_frame_of[key]] = 1'b1;
    end
  endfunction

  always @(posedge dut.ingress_a.clk) begin
    if (rst_n && long_pdu && dut.ingress_a.frame_end && !dut.ingress_a.accept && !dut.ingress_a.config_frame) begin
      ingress_drop(0, dut.ingress_a.carrier, dut.ingress_a.counter);
    end
  end

  always @(posedge dut.ingress_b.clk) begin
    if (rst_n && long_pdu && dut.ingress_b.frame_end && !dut.ingress_b.accept) begin
      ingress_drop(1, dut.ingress_b.carrier, dut.ingress_b.counter);
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && long_pdu) begin
      if (dut.unit_fifo_a.queued == 6'd32 && buffer_full_cycle[0] < 0) begin
        buffer_full_cycle[0] = core_cycle;
      end
      if (dut.unit_fifo_b.queued == 6'd32 && buffer_full_cycle[1] < 0) begin
        buffer_full_cycle[1] = core_cycle;
      end
      for (int path = 0; path < 2; path++) begin
        if (long_tested[path] && long_tested_counter[path] > tested_newest[long_tested_carrier[path]]) begin
          tested_newest[long_tested_carrier[path]] = long_tested_counter[path];
        end
      end
      long_tested[0] = dut.scoreboard.a_tst_valid === 1'b1 && dut.scoreboard.a_tst_result !== dut.scoreboard.RETRY;
      long_tested[1] = dut.scoreboard.b_tst_valid === 1'b1 && dut.scoreboard.b_tst_result !== dut.scoreboard.RETRY;
      long_tested_carrier[0] = int'(dut.scoreboard.a_tst_carrier);
      long_tested_carrier[1] = int'(dut.scoreboard.b_tst_carrier);
      long_tested_counter[0] = int'(dut.scoreboard.a_tst_counter);
      long_tested_counter[1] = int'(dut.scoreboard.b_tst_counter);
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (skipping[carrier]) begin
          skip_to[carrier].push_back(int'(dut.scoreboard.carrier_head[carrier]));
        end
        skipping[carrier] = dut.scoreboard.skip_now[carrier] === 1'b1;
        if (skipping[carrier]) begin
          skip_from[carrier].push_back(int'(dut.scoreboard.carrier_head[carrier]));
          skip_at[carrier].push_back(core_cycle);
          skip_wait[carrier].push_back(core_cycle - head_moved_at[carrier]);
          skip_newest[carrier].push_back(tested_newest[carrier]);
        end
        if (int'(dut.scoreboard.carrier_head[carrier]) != head_seen[carrier]) begin
          head_seen[carrier] = int'(dut.scoreboard.carrier_head[carrier]);
          head_moved_at[carrier] = core_cycle;
        end
      end
    end
  end

  // A PDU of up to WINDOW fragments is opened only when whole, so carrier 0's
  // PDU must leave whole with a good CRC, carrier 1's burst must leave, and no
  // frame of the traffic after them may be lost: none dropped at an ingress
  // and no gap skip.
  task automatic judge_long_pdu();
    byte_list_t expected;
    int         stored;
    int         took;
    int         dropped [2];
    int         both;
    int         passed_lost;
    int         unexplained;
    int         last_skip;
    int         skipped;
    int         after_sent;
    int         after_lost;
    int         shortest_wait;
    stored = stored_ticks(timeout_ticks);
    expected = long_bytes(1'b1);

    // Carrier 0's PDU
    if (long_seen != 1) begin
      report($sformatf("carrier 0's PDU left %0d times, once expected", long_seen));
    end else begin
      if (long_got != expected || long_error) begin
        report($sformatf("carrier 0's PDU left with %0d bytes and error %b, expected %0d bytes and no error",
                         long_got.size(), long_error, expected.size()));
      end
      took = long_end - long_start;
      $display("case %s: carrier 0's PDU of %0d fragments left with %0d bytes and error %b in cycles %0d to %0d", case_name,
               PDU_FRAGMENTS, long_got.size(), long_error, long_start, long_end);
      $display("FIGURE %s_pdu_cycles %0d", case_name, took);
    end

    // Carrier 1's burst
    for (int packet = 0; packet < burst; packet++) begin
      int number;
      number = PDU_FRAGMENTS - 1 + packet;
      if (!delivered[number]) begin
        report($sformatf("carrier 1 counter %0d of the burst lost", packet));
      end
    end

    // Skips
    last_skip = -1;
    skipped = 0;
    shortest_wait = -1;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (skip_at[carrier].size() > 0) begin
        skipped++;
      end
      for (int skip = 0; skip < skip_at[carrier].size(); skip++) begin
        last_skip = skip_at[carrier][skip] > last_skip ? skip_at[carrier][skip] : last_skip;
        if (skip < skip_to[carrier].size() && skip_to[carrier][skip] > skip_newest[carrier][skip] + 1) begin
          report($sformatf("carrier %0d skipped in cycle %0d from %0d to %0d, past its newest counter tested %0d", carrier,
                           skip_at[carrier][skip], skip_from[carrier][skip], skip_to[carrier][skip],
                           skip_newest[carrier][skip]));
        end
        if (skip_wait[carrier][skip] < TICK_CYCLES * (stored - 1)) begin
          report($sformatf("carrier %0d skipped in cycle %0d, %0d cycles after its head last moved", carrier,
                           skip_at[carrier][skip], skip_wait[carrier][skip]));
        end
        if (shortest_wait < 0 || skip_wait[carrier][skip] < shortest_wait) begin
          shortest_wait = skip_wait[carrier][skip];
        end
      end
    end

    // Losses
    dropped = '{0, 0};
    both = 0;
    passed_lost = 0;
    unexplained = 0;
    after_sent = 0;
    after_lost = 0;
    for (int number = long_prefix; number < frames; number++) begin
      int  carrier;
      bit  passed;
      carrier = long_carrier[number];
      dropped[0] += ingress_dropped[0][number];
      dropped[1] += ingress_dropped[1][number];
      if (sent_cycle[number] > last_skip) begin
        after_sent++;
        after_lost += !delivered[number];
      end
      if (delivered[number]) begin
        continue;
      end
      if (ingress_dropped[0][number] && ingress_dropped[1][number]) begin
        both++;
        continue;
      end
      passed = 1'b0;
      for (int skip = 0; skip < skip_to[carrier].size(); skip++) begin
        if (long_counter[number] >= skip_from[carrier][skip] && long_counter[number] < skip_to[carrier][skip]) begin
          passed = 1'b1;
        end
      end
      if (passed) begin
        passed_lost++;
      end else begin
        unexplained++;
        if (unexplained <= 3) begin
          report($sformatf("carrier %0d counter %0d sent in cycle %0d lost, neither dropped at both ingresses nor skipped",
                           carrier, long_counter[number], sent_cycle[number]));
        end
      end
    end
    $display("case %s: ingress buffers full from cycles %0d (A) and %0d (B); dropped there %0d frames on A, %0d on B, %0d on both",
             case_name, buffer_full_cycle[0], buffer_full_cycle[1], dropped[0], dropped[1], both);
    $display("case %s: %0d carriers skipped, the last in cycle %0d, the soonest %0d cycles after its head moved", case_name,
             skipped, last_skip, shortest_wait);
    $display("case %s: %0d frames lost to skips, %0d otherwise", case_name, passed_lost, unexplained);
    $display("case %s: %0d frames sent after the last skip, %0d lost", case_name, after_sent, after_lost);
    $display("FIGURE %s_ingress_dropped_a %0d", case_name, dropped[0]);
    $display("FIGURE %s_ingress_dropped_b %0d", case_name, dropped[1]);
    $display("FIGURE %s_lost_at_ingress %0d", case_name, both);
    $display("FIGURE %s_lost_to_skips %0d", case_name, passed_lost);
    if (skipped > 0) begin
      report($sformatf("%0d carriers skipped a gap", skipped));
    end
    if (dropped[0] + dropped[1] > 0) begin
      report($sformatf("%0d frames dropped at an ingress", dropped[0] + dropped[1]));
    end
    if (both + passed_lost > 0) begin
      report($sformatf("%0d frames lost", both + passed_lost));
    end
  endtask

  task automatic run_long_pdu();
    build_long();
    foreach (long_carrier[number]) begin
      long_frame_of[65536 * long_carrier[number] + long_counter[number]] = number;
    end
    ingress_dropped[0] = new[frames];
    ingress_dropped[1] = new[frames];
    fork
      drive_long(0);
      begin
        #400.0;
        drive_long(1);
      end
    join
    #20000;
    $display("case %s: %0d frames a path, carrier 1's burst %0d, %0d one-word packets delivered", case_name, frames, burst,
             pdus);
    judge_long_pdu();
    if (errors != 0) begin
      $fatal(1, "LONG FAIL %0d errors", errors);
    end
    $display("LONG PASS");
    $finish;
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

  // BACKPRESSURE
  int release_cycle = -1;

  task automatic hold_egress();
    int newest;
    int head;
    int gap;
    eg_ready = 1'b0;
    wait (rst_n);
    do begin
      @(posedge core_clk);
    end while (!((dut.unit_fifo_a.queued >= 6'(hold_units) && dut.unit_fifo_b.queued >= 6'(hold_units))
                 || dut.unit_fifo_a.queued == 6'd32 || dut.unit_fifo_b.queued == 6'd32));
    newest = -1;
    foreach (sent_cycle[number]) begin
      if (sent_cycle[number] >= 0 && counter_of(index_of(number), path_of(number)) > newest) begin
        newest = counter_of(index_of(number), path_of(number));
      end
    end
    head = int'(dut.scoreboard.carrier_head[carrier_of(lose < 0 ? 0 : lose)]);
    $display("case %s: eg_ready low for %0d cycles, raised with %0d and %0d units queued, head %0d, newest counter sent %0d",
             case_name, core_cycle, dut.unit_fifo_a.queued, dut.unit_fifo_b.queued, head, newest);
    if (lose >= 0) begin
      gap = counter_of(lose, lose_path < 0 ? 0 : lose_path);
      $display("case %s: first lost counter %0d, newest counter %0d past it", case_name, gap, newest - gap);
      if ((head + 1) % 65536 != gap) begin
        report($sformatf("head %0d when eg_ready rises, not just before the lost counter %0d", head, gap));
      end
    end
    @(negedge core_clk);
    eg_ready = 1'b1;
    release_cycle = core_cycle;
  endtask

  // RUN
  initial begin
    real rate;
    int expected;
    int stored;
    int gap_cycle;
    int pause_limit;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("lose=%d", lose));
    void'($value$plusargs("lose_path=%d", lose_path));
    void'($value$plusargs("fragments=%d", fragments));
    copies = $test$plusargs("copies");
    write_timeout = $value$plusargs("timeout=%d", timeout_ticks);
    void'($value$plusargs("hold_units=%d", hold_units));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("lose_a=%d", lose_a));
    void'($value$plusargs("lose_b=%d", lose_b));
    void'($value$plusargs("expect_stop=%d", expect_stop));
    long_pdu = $test$plusargs("long_pdu");
    void'($value$plusargs("burst=%d", burst));
    if (frames > MAX_FRAMES || timeout_ticks < 1 || timeout_ticks > 4095) begin
      $fatal(1, "RATE FAIL frames %0d (at most %0d) or timeout %0d (1 to 4095)", frames, MAX_FRAMES, timeout_ticks);
    end
    if (fragments < 1 || fragments > 3 || (fragments >= 2 && (lose_path >= 0 || hold_units > 0 || (fragments == 3 && lose >= 0)))) begin
      $fatal(1, "RATE FAIL fragments %0d (1 to 3, 1 with lose_path or hold_units, and 1 or 2 with lose)", fragments);
    end
    if (lose_path > 1 || (lose_path >= 0 && (copies || lose < 0))) begin
      $fatal(1, "RATE FAIL lose_path %0d (0 or 1, with lose and distinct fragments)", lose_path);
    end
    if (hold_units < 0 || hold_units > 32) begin
      $fatal(1, "RATE FAIL hold_units %0d (0 to 32)", hold_units);
    end
    if (spread < 1 || spread > CARRIERS || dut.CARRIERS != CARRIERS) begin
      $fatal(1, "RATE FAIL spread %0d (1 to %0d) or %0d carriers in the DUT", spread, CARRIERS, dut.CARRIERS);
    end
    if (skew >= 0 && (!copies || spread != 1 || fragments != 1 || lose >= 0 || hold_units > 0
                      || (lose_a >= 0 && lose_a == lose_b))) begin
      $fatal(1, "RATE FAIL skew %0d (copies on one carrier, one-word frames, lose_a and lose_b apart)", skew);
    end
    if ((lose_a >= 0 || lose_b >= 0 || expect_stop >= 0) && skew < 0) begin
      $fatal(1, "RATE FAIL lose_a, lose_b and expect_stop need a skew");
    end
    if (long_pdu && (spread < 2 || copies || fragments != 1 || lose >= 0 || skew >= 0 || hold_units > 0 || burst < 1
                     || frames < PDU_FRAGMENTS + burst)) begin
      $fatal(1, "RATE FAIL long_pdu needs 2 carriers or more, one-word frames, a burst of 1 or more and %0d frames",
             PDU_FRAGMENTS + burst);
    end
    sent_cycle = new[2 * frames];
    delivered = new[2 * frames];
    delivered_cycle = new[2 * frames];
    foreach (sent_cycle[number]) begin
      sent_cycle[number] = -1;
    end
    for (int path = 0; path < 2; path++) begin
      rx_data[path] = '0;
      rx_valid[path] = 1'b0;
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b0;
    end
    if (hold_units > 0) begin
      fork
        hold_egress();
      join_none
    end
    #50 rst_n = 1'b1;
    #200;
    if (long_pdu) begin
      run_long_pdu();
    end

    // Path B starts a few frames late so that path A's first frames set the heads.
    fork
      drive(0);
      begin
        if (skew >= 0) begin
          wait (frames_sent[0] > skew);
        end else begin
          #(spread > 1 ? 400.0 : 30.0);
        end
        drive(1);
      end
    join
    #20000;

    expected = copies ? frames : 2 * frames;
    rate = real'(pdus) / real'(last_cycle - first_cycle + 1);
    $display("case %s: %0d frames a path on %0d carriers, %0d of %0d PDUs, %0.3f PDUs a core cycle",
             case_name, frames, spread, pdus, expected, rate);
    if (!losses_expected() && pdus != expected) begin
      report($sformatf("%0d PDUs lost", expected - pdus));
    end
    // A lost PDU takes the carrier's PDUs before its skip with it, so the pace is judged without a loss.
    if (fragments >= 2 && lose < 0) begin
      check_pair_rate(expected, rate);
    end
    // The skip is judged against the timeout as stored, and also from the carrier's first frame after
    // the lost one to the skip itself, because a carrier that delivers nothing after its skip shows no
    // pause. The timer starts no earlier than that frame's test, nor before eg_ready rises.
    if (lose >= 0) begin
      stored = stored_ticks(timeout_ticks);
      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d ticks written, %0d cycles stored",
               case_name, carrier_of(lose), carrier_pause[carrier_of(lose)], timeout_ticks, TICK_CYCLES * stored);
      // A carrier's two-fragment PDUs lie three times further apart than one-word frames, so its pause
      // also takes in the time from its last PDU before the lost one to the first after it.
      pause_limit = TICK_CYCLES * stored + 400;
      if (fragments == 2 && lose >= spread) begin
        pause_limit += sent_cycle[number_of(lose + spread, 0)] - sent_cycle[number_of(lose - spread, copies ? 0 : 1)];
      end
      if (carrier_pause[carrier_of(lose)] > pause_limit) begin
        report("gap skip later than the timeout");
      end
      if (skip_cycle >= 0) begin
        gap_cycle = sent_cycle[number_of(lose + spread, 0)];
        if (!copies && sent_cycle[number_of(lose + spread, 1)] < gap_cycle) begin
          gap_cycle = sent_cycle[number_of(lose + spread, 1)];
        end
        if (release_cycle > gap_cycle) begin
          gap_cycle = release_cycle;
        end
        $display("case %s: carrier %0d skipped %0d cycles after its first frame past the gap", case_name,
                 carrier_of(lose), skip_cycle - gap_cycle);
        if (skip_cycle - gap_cycle > TICK_CYCLES * stored + 400) begin
          report("gap skip later than the timeout, from the frame past the gap");
        end
        if (skip_cycle - gap_cycle < TICK_CYCLES * (stored - 1)) begin
          report("gap skip earlier than the timeout");
        end
      end
      count_skip_losses();
      count_other_losses();
    end
    if (skew >= 0) begin
      judge_skew();
    end
    if (errors != 0) begin
      $fatal(1, "%s FAIL %0d errors", skew >= 0 ? "SKEW" : "RATE", errors);
    end
    $display("%s PASS", skew >= 0 ? "SKEW" : "RATE");
    $finish;
  end

endmodule
