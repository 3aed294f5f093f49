// Self-checking top-level testbench of gse_dedup.
`timescale 1ns/1ps

module gse_dedup_tb;
  import gd_ref_pkg::*;

  // CLOCKS AND PORTS
  real core_period = 8.51;
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_a_rst_n = 1'b0;
  logic rx_b_rst_n = 1'b0;
  logic [31:0] rx_a_data = '0;
  logic [31:0] rx_b_data = '0;
  logic rx_a_valid = 1'b0;
  logic rx_b_valid = 1'b0;
  logic rx_a_sop = 1'b0;
  logic rx_b_sop = 1'b0;
  logic rx_a_eop = 1'b0;
  logic rx_b_eop = 1'b0;
  logic [1:0] rx_a_empty = '0;
  logic [1:0] rx_b_empty = '0;
  logic [63:0] eg_data;
  logic eg_valid;
  logic eg_ready = 1'b0;
  logic eg_sop;
  logic eg_eop;
  logic [2:0] eg_empty;
  logic eg_error;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gse_dedup dut (
    .rx_a_clk(rx_a_clk), .rx_a_rst_n(rx_a_rst_n), .rx_a_data(rx_a_data), .rx_a_valid(rx_a_valid),
    .rx_a_sop(rx_a_sop), .rx_a_eop(rx_a_eop), .rx_a_empty(rx_a_empty),
    .rx_b_clk(rx_b_clk), .rx_b_rst_n(rx_b_rst_n), .rx_b_data(rx_b_data), .rx_b_valid(rx_b_valid),
    .rx_b_sop(rx_b_sop), .rx_b_eop(rx_b_eop), .rx_b_empty(rx_b_empty),
    .eg_data(eg_data), .eg_valid(eg_valid), .eg_ready(eg_ready),
    .eg_sop(eg_sop), .eg_eop(eg_eop), .eg_empty(eg_empty), .eg_error(eg_error),
    .core_clk(core_clk), .rst_n(rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out));

  gd_ref_model model;
  gd_random ready_random;
  gd_random idle_random;
  string test_name = "workload";
  int seed = 1;
  int ready_mode = 0;
  int ready_percent = 100;
  int burst_left = 0;
  int frames_since_reset = 0;
  int reset_samples = 0;
  bit judging = 1'b0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic [5:0] held_flags = '0;
  real watchdog_ns = 400000.0;
  real watchdog_end = 400000.0;

  // In the scan run every domain runs on scan_clk and the functional clocks stay low.
  bit scan_run = 1'b0;
  real scan_period = 40.0;
  wire core_tick = scan_run ? scan_clk : core_clk;
  wire rx_a_tick = scan_run ? scan_clk : rx_a_clk;
  wire rx_b_tick = scan_run ? scan_clk : rx_b_clk;

  initial begin
    scan_run = $test$plusargs("test=scan");
    void'($value$plusargs("period_ns=%f", core_period));
    if (scan_run) begin
      scan_mode = 1'b1;
      core_period = scan_period;
    end
    #0.5;
    if (!scan_run) forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // rx clocks at 9.999 ns and 10.001 ns with unrelated phases; the smallest-frame phases run both at 9.999 ns
  real rx_b_high = 5.001;
  real rx_b_low = 5.000;

  initial begin
    #1.37;
    if (!scan_run) forever begin
      rx_a_clk = 1'b1;
      #5.000;
      rx_a_clk = 1'b0;
      #4.999;
    end
  end

  initial begin
    #3.71;
    if (!scan_run) forever begin
      rx_b_clk = 1'b1;
      #(rx_b_high);
      rx_b_clk = 1'b0;
      #(rx_b_low);
    end
  end

  initial forever begin
    #(scan_period / 2.0);
    scan_clk = ~scan_clk;
  end

  // RX DRIVERS
  task automatic drive(int path);
    rx_word_t word;
    if (model.path_q[path].size() > 0) begin
      word = model.path_q[path].pop_front();
    end else begin
      word.data = idle_random.next();
      word.valid = 1'b0;
      word.sop = 1'b0;
      word.eop = 1'b0;
      word.empty = 2'd0;
      word.reset_n = 1'b1;
      word.fragment = -1;
    end
    if (path == 0) begin
      rx_a_data = word.data;
      rx_a_valid = word.valid;
      rx_a_sop = word.sop;
      rx_a_eop = word.eop;
      rx_a_empty = word.empty;
      rx_a_rst_n = word.reset_n;
    end else begin
      rx_b_data = word.data;
      rx_b_valid = word.valid;
      rx_b_sop = word.sop;
      rx_b_eop = word.eop;
      rx_b_empty = word.empty;
      rx_b_rst_n = word.reset_n;
    end
    if (word.valid && word.eop && rst_n) frames_since_reset++;
    model.sent(path, word.fragment);
  endtask

  always @(posedge rx_a_tick) begin
    #2.0;
    drive(0);
  end

  always @(posedge rx_b_tick) begin
    #2.0;
    drive(1);
  end

  // EGRESS READY
  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return ready_random.chance(ready_percent);
      default: begin
        if (burst_left == 0) begin
          burst_left = ready_random.range(20, 200);
          ready_percent = ready_random.range(15, 100);
        end
        burst_left--;
        return ready_random.chance(ready_percent);
      end
    endcase
  endfunction

  always @(posedge core_tick) begin
    logic valid_before;
    logic reset_before;
    #1.0;
    valid_before = eg_valid;
    reset_before = rst_n;
    eg_ready = next_ready();
    #0.1;
    if (judging && rst_n && reset_before && eg_valid !== valid_before)
      model.fail("eg_valid changed with eg_ready inside a cycle");
  end

  // EGRESS MONITOR
  always @(negedge core_tick) begin
    model.cycle++;
    if (rst_n !== 1'b1) begin
      reset_samples++;
      if (reset_samples >= 2) judging = 1'b1;
      if (judging && eg_valid !== 1'b0) model.fail($sformatf("eg_valid is %b while rst_n is low", eg_valid));
      if (model.open) $display("%0t egress PDU cut by rst_n after %0d bytes", $realtime, model.open_bytes.size());
      model.egress_reset();
      held = 1'b0;
    end else if (judging) begin
      if ($isunknown(eg_valid)) model.fail("eg_valid unknown after reset");
      if (eg_valid === 1'b1 && $isunknown({eg_data, eg_sop, eg_eop, eg_empty, eg_error}))
        model.fail("unknown bits on a valid egress word");
      if (held && !(eg_valid === 1'b1 && eg_data === held_data && {eg_sop, eg_eop, eg_empty, eg_error} === held_flags))
        model.fail("egress word changed while eg_valid was high and eg_ready low");
      if (eg_valid === 1'b1 && frames_since_reset == 0) model.fail("eg_valid high before any frame was sent");
      if (eg_valid === 1'b1 && eg_ready) model.egress_word(eg_data, eg_sop, eg_eop, eg_empty, eg_error);
      held = eg_valid === 1'b1 && !eg_ready;
      held_data = eg_data;
      held_flags = {eg_sop, eg_eop, eg_empty, eg_error};
    end
  end

  // WATCHDOG
  // Each test of a run has its own time limit.
  initial begin
    #1;
    while ($realtime < watchdog_end) #1000.0;
    model.fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // HELPERS
  task automatic wait_sent();
    while (model.path_q[0].size() > 0 || model.path_q[1].size() > 0) @(posedge core_tick);
  endtask

  task automatic wait_fragment(gd_fragment fragment);
    while ((fragment.planned[0] && !fragment.sent[0]) || (fragment.planned[1] && !fragment.sent[1])) @(posedge core_tick);
  endtask

  task automatic wait_pdu_sent(gd_pdu pdu);
    foreach (pdu.fragments[i]) wait_fragment(pdu.fragments[i]);
  endtask

  task automatic pace(int words);
    while (model.path_q[0].size() > words || model.path_q[1].size() > words) @(posedge core_tick);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_tick);
  endtask

  task automatic settle(real limit_ns);
    real start;
    start = $realtime;
    wait_sent();
    while ((model.outstanding() > 0 || model.open) && $realtime - start < limit_ns) #200.0;
    #3000.0;
  endtask

  task automatic wait_delivered(gd_pdu pdu, real limit_ns);
    real start;
    start = $realtime;
    while (!pdu.delivered && $realtime - start < limit_ns) #100.0;
  endtask

  task automatic wait_egress_valid(real limit_ns);
    real start;
    start = $realtime;
    while (eg_valid !== 1'b1 && $realtime - start < limit_ns) @(negedge core_tick);
    if (eg_valid !== 1'b1) model.fail("no egress word appeared while eg_ready was low");
  endtask

  function automatic void make_traffic(ref gd_pdu list[$], input int first, int last, int fragments_each,
                                       int max_count = 8, bit full_size = 0, int crc_bad_percent = 0);
    for (int c = first; c <= last; c++) begin
      int left;
      left = fragments_each;
      while (left > 0) begin
        int count;
        count = model.random.range(1, max_count);
        if (count > left) count = left;
        list.push_back(model.new_pdu(c, count, full_size, model.random.chance(crc_bad_percent)));
        left -= count;
      end
    end
  endfunction

  task automatic send_pdus(gd_pdu list[$], int mask = 3, int lag = 0, int skew = 0, int loss = 0, int idle = 0,
                           bit random_order = 0);
    gd_fragment fragments[$];
    model.interleave(list, fragments, random_order);
    model.dispatch(fragments, mask, lag, skew, loss, idle);
  endtask

  task automatic send_pdu(gd_pdu pdu, int mask = 3, int lag = 0);
    gd_pdu list[$];
    list.push_back(pdu);
    send_pdus(list, mask, lag);
  endtask

  function automatic int configure(bit [31:0] writes[$]);
    return model.push_config(0, writes);
  endfunction

  task automatic set_timeout(int ticks);
    void'(configure('{{8'h01, 24'(ticks)}}));
    wait_sent();
    wait_ns(1000.0);
  endtask

  // Q must leave one gap timeout after the fragment beyond the gap arrived
  task automatic check_skip_time(gd_pdu later, gd_fragment trigger, int ticks, string what);
    real lower;
    real upper;
    real start;
    int effective;
    effective = ticks == 0 ? 1 : ticks;
    start = trigger.first_sent();
    if (later.last_sent() > start) start = later.last_sent();
    lower = trigger.first_sent() + real'((effective - 1) * 16) * core_period;
    upper = start + real'(effective * 16 + 120) * core_period;
    if (!later.delivered)
      model.fail($sformatf("%s: %s not delivered after the gap timeout", what, later.name()));
    else if (later.delivered_time < lower || later.delivered_time > upper)
      model.fail($sformatf("%s: %s delivered at %0.1f ns, expected between %0.1f and %0.1f ns (timeout %0d ticks)",
                           what, later.name(), later.delivered_time, lower, upper, ticks));
    else
      $display("%s: delivered %0.0f cycles after the fragment beyond the gap (timeout %0d ticks)", what,
               (later.delivered_time - trigger.first_sent()) / core_period, ticks);
  endtask

  // The late copy must leave within one gap timeout of its arrival, which rules out a second skip.
  task automatic check_prompt(gd_pdu pdu, int path, int ticks, string what);
    real sent;
    real limit;
    sent = pdu.fragments[pdu.fragments.size() - 1].sent_time[path];
    limit = sent + real'((ticks == 0 ? 1 : ticks) * 16) * core_period;
    while (!pdu.delivered && $realtime < limit) #100.0;
    if (!pdu.delivered || pdu.delivered_time > limit)
      model.fail($sformatf("%s: %s not delivered within %0d ticks of its copy on path %s at %0.1f ns", what, pdu.name(),
                           ticks, path ? "B" : "A", sent));
    else
      $display("%s: delivered %0.0f cycles after the copy", what, (pdu.delivered_time - sent) / core_period);
  endtask

  // RESET
  task automatic block_reset(real low_ns);
    rst_n = 1'b0;
    wait_ns(low_ns);
    rst_n = 1'b1;
    frames_since_reset = 0;
    wait_ns(500.0);
  endtask

  // TEST: WORKLOAD
  task automatic run_workload();
    gd_pdu list[$];
    int base;
    int backlog;
    real drain_ns;
    longint cycles;
    int figure;
    int lost;
    base = model.random.range(0, 65535);
    $display("workload counters start at %0d", base);
    for (int c = 0; c < CARRIERS; c++) model.next_seq[c] = base;
    make_traffic(list, 0, CARRIERS - 1, 20, 8, 1);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    send_pdus(list, 3, 20);
    wait_ns(8000.0);
    ready_mode = 1;
    wait_ns(22000.0);

    // drain of the backlog
    backlog = model.backlog_words($realtime - 2000.0);
    model.word_cycles.delete();
    model.log_words = 1;
    ready_mode = 0;
    drain_ns = $realtime;
    while (model.word_cycles.size() < backlog && $realtime - drain_ns < 40000.0) @(posedge core_tick);
    model.log_words = 0;
    if (backlog < 400) model.fail($sformatf("workload backlog only %0d words", backlog));
    if (model.word_cycles.size() < backlog) begin
      model.fail($sformatf("drain gave %0d of %0d backlog words", model.word_cycles.size(), backlog));
      figure = 0;
    end else begin
      cycles = model.word_cycles[backlog - 1] - model.word_cycles[0] + 1;
      figure = int'((longint'(backlog) * 1000) / cycles);
      $display("drain of %0d words took %0d cycles", backlog, cycles);
    end
    $display("FIGURE egress_words_per_kcycle %0d", figure);
    if (figure < 1000) model.fail($sformatf("egress rate %0d words per 1000 cycles, below 1000", figure));
    settle(40000.0);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    lost = model.lost_fragments();
    $display("phase workload lost %0d", lost);

    // The power window ends with the quiet tail that closed this run before the phases below were added.
    wait_ns(3000.0);
    $display("FIGURE power_end_ns %0d", int'($realtime));
    run_smallest_frames(lost);
    $display("FIGURE lost_fragments %0d", lost);
  endtask

  // SMALLEST FRAMES AT FULL RATE
  // Both paths carry frames back to back, with eg_ready high. A one-word GSE packet with S and E is a
  // frame of two rx words, so each path delivers a fragment every two rx cycles.
  int phase_frames[2];
  int phase_orders;
  gd_pdu phase_list[$];

  // a PDU of one fragment whose GSE packet takes the given number of words
  function automatic gd_pdu whole_pdu(int carrier, int words);
    int length;
    if (words == 1) length = 2;
    else length = model.random.range(4 * words - 5, 4 * words - 2);
    return model.new_pdu(carrier, 1, 0, 0, 0, length);
  endfunction

  function automatic void phase_push(int mask, gd_fragment fragment);
    for (int path = 0; path < 2; path++) if (mask[path]) begin
      model.push_fragment(path, fragment);
      phase_frames[path]++;
    end
  endfunction

  function automatic void phase_start();
    phase_frames = '{0, 0};
    phase_orders = model.order_errors;
    phase_list.delete();
  endfunction

  // Drain until the phase is delivered, or until the egress stays quiet for longer than a gap skip takes.
  task automatic phase_end(string name, int timeout_ticks, ref int total);
    real quiet_ns;
    real last_word;
    int words;
    int lost;
    int orders;
    int fragments;
    quiet_ns = real'(timeout_ticks * 16 + 400) * core_period;
    wait_sent();
    words = model.words_total;
    last_word = $realtime;
    while (model.lost_in(phase_list) > 0 && $realtime - last_word < quiet_ns) begin
      #200.0;
      if (model.words_total != words || model.open) begin
        words = model.words_total;
        last_word = $realtime;
      end
    end
    wait_ns(2000.0);
    lost = model.lost_in(phase_list);
    orders = model.order_errors - phase_orders;
    fragments = 0;
    foreach (phase_list[i]) fragments += phase_list[i].fragments.size();
    $display("phase %s lost %0d (frames A %0d, B %0d, fragments %0d, order %s)", name, lost, phase_frames[0],
             phase_frames[1], fragments, orders == 0 ? "held" : $sformatf("broken %0d times", orders));
    if (lost > 0) model.fail($sformatf("phase %s lost %0d fragments", name, lost));
    total += lost;
  endtask

  // Copies on both paths, one path 1 to 4 frames behind the other. The path behind starts each stretch
  // with frames of its own and the other path ends it with as many, so neither path has an idle cycle.
  function automatic void min_copies(int per_lag);
    int lags[$];
    int carrier;
    lags = '{1, 2, 3, 4, -1, -2, -3, -4};
    carrier = 0;
    foreach (lags[i]) begin
      int behind;
      int count;
      behind = lags[i] > 0 ? 1 : 0;
      count = lags[i] > 0 ? lags[i] : -lags[i];
      for (int n = 0; n < count + per_lag + count; n++) begin
        gd_pdu pdu;
        pdu = whole_pdu(carrier, 1);
        carrier = (carrier + 1) % CARRIERS;
        phase_list.push_back(pdu);
        if (n < count) phase_push(1 << behind, pdu.fragments[0]);
        else if (n < count + per_lag) phase_push(3, pdu.fragments[0]);
        else phase_push(1 << (1 - behind), pdu.fragments[0]);
      end
    end
  endfunction

  // path A on the lower half of the carriers, path B on the upper half
  function automatic void min_distinct(int frames);
    for (int n = 0; n < frames; n++) for (int path = 0; path < 2; path++) begin
      gd_pdu pdu;
      pdu = whole_pdu(path * CARRIERS / 2 + model.random.range(0, CARRIERS / 2 - 1), 1);
      phase_list.push_back(pdu);
      phase_push(1 << path, pdu.fragments[0]);
    end
  endfunction

  // Packets of 1 to 16 words, some PDUs in several fragments. Half the fragments are copies; the others
  // go to the path with less queued, which keeps the paths within a frame of each other.
  function automatic void mixed_sizes(int frames);
    while (phase_frames[0] < frames || phase_frames[1] < frames) begin
      gd_pdu pdu;
      int carrier;
      carrier = model.random.range(0, CARRIERS - 1);
      if (model.random.chance(25)) pdu = model.new_pdu(carrier, model.random.range(2, 4));
      else pdu = whole_pdu(carrier, model.random.range(1, 16));
      phase_list.push_back(pdu);
      foreach (pdu.fragments[f]) begin
        if (model.random.chance(50)) phase_push(3, pdu.fragments[f]);
        else phase_push(model.path_q[0].size() <= model.path_q[1].size() ? 1 : 2, pdu.fragments[f]);
      end
    end
  endfunction

  // A gap timeout of 64 ticks keeps the drain after a loss short. It is still several times the largest
  // skew that full ingress buffers can put between the paths.
  task automatic run_smallest_frames(ref int total);
    int ticks;
    ticks = 64;
    set_timeout(ticks);
    rx_b_high = 5.000;
    rx_b_low = 4.999;
    wait_ns(200.0);

    phase_start();
    min_copies(96);
    phase_end("min_copies", ticks, total);

    phase_start();
    min_distinct(768);
    phase_end("min_distinct", ticks, total);

    phase_start();
    mixed_sizes(400);
    phase_end("mixed_sizes", ticks, total);
  endtask

  // TEST: DUPLICATES AND BAD FRAMES
  task automatic run_duplicates();
    gd_pdu list[$];
    bad_kind_t kinds[$];
    ready_mode = 2;
    ready_percent = 90;

    // copies with wandering skew, single-path losses
    make_traffic(list, 0, CARRIERS - 1, 12, 8, 0, 20);
    send_pdus(list, 3, 0, 60, 15, 4, 1);
    wait_sent();

    // malformed frames ahead of the good copies
    kinds = '{BAD_PADDING, BAD_LONG, BAD_SHORT, BAD_OVERSIZE, BAD_NO_DATA, BAD_NO_SOP, BAD_DOUBLE_SOP, BAD_CONFIG_B,
              BAD_CONFIG_LENGTH, BAD_UNIT, BAD_UNIT};
    foreach (kinds[k]) begin
      gd_pdu pdu;
      int path;
      pdu = model.new_pdu(2 + k, 3);
      path = (kinds[k] == BAD_CONFIG_B || (k % 2 == 1 && kinds[k] != BAD_CONFIG_LENGTH)) ? 1 : 0;
      model.push_idle(path, 3);
      model.push_bad(path, kinds[k], pdu.fragments[1]);
      if (kinds[k] == BAD_DOUBLE_SOP) begin
        model.push_fragment(path, pdu.fragments[1]);
        model.push_idle(path, 150);
        model.push_fragment(path, pdu.fragments[0]);
        model.push_fragment(path, pdu.fragments[2]);
      end else begin
        model.push_idle(path, 150);
        send_pdu(pdu, 3);
      end
      wait_sent();
    end

    // carriers at or above CARRIERS are dropped, even with the counters that carrier c - CARRIERS expects
    begin
      gd_pdu high[$], low[$];
      int carriers[$];
      carriers = '{CARRIERS, 20, TAG_CARRIERS - 1};
      foreach (carriers[i]) begin
        gd_pdu pdu;
        model.next_seq[carriers[i]] = model.next_seq[carriers[i] - CARRIERS];
        pdu = model.new_pdu(carriers[i], 2);
        pdu.policy = NEVER;
        high.push_back(pdu);
        low.push_back(model.new_pdu(carriers[i] - CARRIERS, 2));
      end
      send_pdus(high);
      wait_sent();
      wait_ns(1500.0);
      send_pdus(low);
      wait_sent();
    end

    // large skew on a few carriers
    list.delete();
    make_traffic(list, 12, 14, 24, 5, 0, 10);
    send_pdus(list, 3, 0, 400, 20, 3, 1);
    wait_sent();

    // full rate, no lag, so that both movers often test one slot in the same cycle
    list.delete();
    make_traffic(list, 8, 15, 8, 8, 1, 0);
    send_pdus(list, 3, 0);
    wait_sent();
  endtask

  // TEST: GAPS
  task automatic run_gaps();
    int ticks;
    real timeout_ns;
    ticks = 8;
    timeout_ns = real'(ticks * 16) * core_period;
    set_timeout(ticks);
    fork
      // lost middle fragment
      begin
        gd_pdu first, pdu, later1, later2;
        first = model.new_pdu(1, 2);
        send_pdu(first);
        wait_ns(500.0);
        pdu = model.new_pdu(1, 4);
        model.lose(pdu.fragments[2]);
        later1 = model.new_pdu(1, 2);
        later2 = model.new_pdu(1, 1);
        send_pdus('{pdu, later1, later2});
      end
      // orphan tail: 100 S, 101 lost, 102 E, 103 S and E
      begin
        gd_pdu first, pdu, later;
        model.next_seq[2] = 96;
        first = model.new_pdu(2, 4);
        send_pdu(first);
        wait_ns(800.0);
        pdu = model.new_pdu(2, 3);
        model.lose(pdu.fragments[1]);
        later = model.new_pdu(2, 1);
        send_pdus('{pdu, later});
        wait_pdu_sent(later);
        wait_ns(3.0 * timeout_ns + 2000.0);
        check_skip_time(later, pdu.fragments[2], ticks, "orphan tail");
      end
      // Loss run longer than the window, then a fragment on path A and its copy late on path B. The skip
      // passes that ahead counter, so the copy is late and the next fragment is taken at once.
      begin
        gd_pdu first, late, next, after[$];
        int head;
        first = model.new_pdu(3, 6);
        send_pdu(first);
        wait_pdu_sent(first);
        wait_ns(1500.0);
        head = model.next_seq[3];
        for (int i = 0; i < 10; i++) begin
          gd_pdu pdu;
          pdu = model.new_pdu(3, 4);
          foreach (pdu.fragments[f]) model.lose(pdu.fragments[f]);
        end
        late = model.new_pdu(3, 1);
        model.push_fragment(0, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        void'(model.gap_skip(3, head, $realtime + 1.0));
        wait_ns(2.5 * timeout_ns + 1000.0);
        model.push_fragment(1, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        next = model.new_pdu(3, 1);
        send_pdu(next);
        wait_pdu_sent(next);
        check_prompt(next, 1, ticks, "loss run, next fragment after the skip");
        wait_ns(1.5 * timeout_ns + 1000.0);
        make_traffic(after, 3, 3, 8, 4);
        send_pdus(after);
      end
      // restart far from the old head
      begin
        gd_pdu first, late, next, after[$];
        int head;
        first = model.new_pdu(4, 3);
        send_pdu(first);
        wait_pdu_sent(first);
        wait_ns(1500.0);
        head = model.next_seq[4];
        model.next_seq[4] += 20000;
        late = model.new_pdu(4, 1);
        model.push_fragment(0, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        void'(model.gap_skip(4, head, $realtime + 1.0));
        wait_ns(2.5 * timeout_ns + 1000.0);
        model.push_fragment(1, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        next = model.new_pdu(4, 1);
        send_pdu(next);
        wait_pdu_sent(next);
        check_prompt(next, 1, ticks, "far restart, next fragment after the skip");
        wait_ns(1.5 * timeout_ns + 1000.0);
        make_traffic(after, 4, 4, 6, 3);
        send_pdus(after);
      end
      // slow carrier without a gap
      begin
        gd_pdu first, slow, later;
        first = model.new_pdu(5, 1);
        send_pdu(first);
        wait_ns(500.0);
        slow = model.new_pdu(5, 4);
        later = model.new_pdu(5, 2);
        foreach (slow.fragments[f]) begin
          model.dispatch('{slow.fragments[f]}, 3, 5);
          wait_fragment(slow.fragments[f]);
          wait_ns(2.5 * timeout_ns);
        end
        send_pdu(later);
      end
      // S without E followed by the next S: the open PDU ends with eg_error
      begin
        gd_pdu first, cut, later;
        first = model.new_pdu(6, 1);
        send_pdu(first);
        wait_ns(500.0);
        cut = model.new_pdu(6, 2, 0, 0, 1);
        later = model.new_pdu(6, 1);
        send_pdus('{cut, later});
      end
      // lost first fragment leaves an orphan tail
      begin
        gd_pdu first, pdu, later;
        first = model.new_pdu(7, 1);
        send_pdu(first);
        wait_ns(500.0);
        pdu = model.new_pdu(7, 3);
        model.lose(pdu.fragments[0]);
        later = model.new_pdu(7, 2);
        send_pdus('{pdu, later});
      end
      // lost last fragment, next PDU much later
      begin
        gd_pdu first, pdu, later;
        first = model.new_pdu(8, 2);
        send_pdu(first);
        wait_ns(500.0);
        pdu = model.new_pdu(8, 3);
        model.lose(pdu.fragments[2]);
        send_pdu(pdu);
        wait_pdu_sent(pdu);
        wait_ns(3.0 * timeout_ns);
        later = model.new_pdu(8, 3);
        send_pdu(later);
      end
      // loss run longer than the window, its end on path B first and on path A after the skip
      begin
        gd_pdu first, late, next, after[$];
        int head;
        first = model.new_pdu(10, 2);
        send_pdu(first);
        wait_pdu_sent(first);
        wait_ns(1500.0);
        head = model.next_seq[10];
        for (int i = 0; i < 9; i++) begin
          gd_pdu pdu;
          pdu = model.new_pdu(10, 5);
          foreach (pdu.fragments[f]) model.lose(pdu.fragments[f]);
        end
        late = model.new_pdu(10, 1);
        model.push_fragment(1, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        void'(model.gap_skip(10, head, $realtime + 1.0));
        wait_ns(2.5 * timeout_ns + 1000.0);
        model.push_fragment(0, late.fragments[0]);
        wait_fragment(late.fragments[0]);
        next = model.new_pdu(10, 1);
        send_pdu(next);
        wait_pdu_sent(next);
        check_prompt(next, 0, ticks, "loss run, next fragment after the skip");
        wait_ns(1.5 * timeout_ns + 1000.0);
        make_traffic(after, 10, 10, 8, 4);
        send_pdus(after);
      end
      // A gap of L counters, one PDU, a second gap of M counters and a PDU of two fragments. Each
      // skip must stop at the first filled slot after its gap.
      begin
        gd_pdu first;
        int gaps[$][2];
        gaps = '{'{12, 2}, '{7, 5}, '{3, 10}, '{20, 6}, '{1, 0}};
        first = model.new_pdu(11, 1);
        send_pdu(first);
        wait_delivered(first, 5000.0);
        foreach (gaps[g]) begin
          gd_pdu lost, next1, next2;
          for (int i = 0; i < gaps[g][0]; i++) begin
            lost = model.new_pdu(11, 1);
            model.lose(lost.fragments[0]);
          end
          next1 = model.new_pdu(11, 1);
          for (int i = 0; i < gaps[g][1]; i++) begin
            lost = model.new_pdu(11, 1);
            model.lose(lost.fragments[0]);
          end
          next2 = model.new_pdu(11, 2);
          send_pdus('{next1, next2});
          wait_pdu_sent(next2);
          wait_delivered(next2, 4.0 * timeout_ns + 2000.0);
          check_skip_time(next1, next1.fragments[0], ticks, $sformatf("skip over %0d then %0d lost counters", gaps[g][0],
                                                                       gaps[g][1]));
        end
      end
    join
    wait_sent();
    gap_window_filled(32);
    set_timeout(ticks);

    // Ahead counters come in together, one on each path, while the other carriers idle with a head.
    // Only the carriers with an ahead counter skip, and the others go on from their own counters.
    settle(20000.0);
    begin
      gd_pdu base[$];
      for (int c = 0; c < CARRIERS; c++) base.push_back(model.new_pdu(c, 1));
      send_pdus(base);
      wait_sent();
      wait_ns(1500.0);
      ahead_round('{1}, '{6}, timeout_ns, ticks);
      for (int round = 0; round < 4; round++) begin
        int on_a[$], on_b[$];
        for (int c = 0; c < CARRIERS; c++) begin
          if (c % 4 == round) on_a.push_back(c);
          if ((c + 2) % 4 == round) on_b.push_back(c);
        end
        ahead_round(on_a, on_b, timeout_ns, ticks);
      end
    end

    // SKIP OVER A LATE COPY
    // With the head at n and a timeout of one tick, path A loses n and n + 1 and sends n + 2, and path
    // B's copy of n starts 0 to 40 rx cycles later. The skip may pass B's move of n. Once n + 2 has
    // left, n + WINDOW, in the same slot, comes on both paths.
    settle(20000.0);
    set_timeout(1);
    for (int delay = 0; delay <= 40; delay++) begin
      gd_pdu previous, passed, lost, beyond, same_slot;
      int carrier;
      carrier = (3 * delay) % CARRIERS;
      previous = model.new_pdu(carrier, 1);
      send_pdu(previous);
      wait_delivered(previous, 5000.0);
      passed = model.new_pdu(carrier, 1, delay % 2 == 0);
      passed.policy = MAY;
      lost = model.new_pdu(carrier, 1);
      model.lose(lost.fragments[0]);
      beyond = model.new_pdu(carrier, 1);
      model.next_seq[carrier] += WINDOW - 3;
      same_slot = model.new_pdu(carrier, 1);
      model.push_fragment(0, beyond.fragments[0]);
      model.push_idle(1, delay);
      model.push_fragment(1, passed.fragments[0]);
      wait_sent();
      wait_delivered(beyond, 5000.0);
      wait_ns(200.0);
      send_pdu(same_slot);
      wait_sent();
      wait_delivered(same_slot, 5000.0);
    end
  endtask

  // Counter H + 1 is lost, and H and H + 2 to H + WINDOW - 1 arrive on both paths, so every slot behind
  // the gap is filled well before the timeout. The skip frees H, drops H + 2 as an orphan tail and releases
  // the rest in order.
  task automatic gap_window_filled(int ticks);
    gd_pdu first, pdu, after[$];
    gd_fragment trigger;
    real deadline;
    real last;
    int left;
    settle(20000.0);
    set_timeout(ticks);
    first = model.new_pdu(9, 1);
    send_pdu(first);
    wait_delivered(first, 5000.0);
    pdu = model.new_pdu(9, 3, 0, 0, 0, 16);
    model.lose(pdu.fragments[1]);
    left = WINDOW - 3;
    while (left > 0) begin
      int count;
      count = model.random.range(1, 4);
      if (count > left) count = left;
      after.push_back(model.new_pdu(9, count, 0, 0, 0, model.random.range(8, 16)));
      left -= count;
    end
    after.push_front(pdu);
    send_pdus(after);
    wait_sent();
    after.pop_front();

    // the last slot must be filled before the timer, started by H + 2, can expire
    trigger = pdu.fragments[2];
    deadline = trigger.first_sent() + real'((ticks - 1) * 16 - 40) * core_period;
    last = after[after.size() - 1].last_sent();
    if (last > deadline)
      model.fail($sformatf("window filled at %0.1f ns, after the earliest skip at %0.1f ns", last, deadline));
    else
      $display("window filled %0.0f cycles after the first slot beyond the gap", (last - trigger.first_sent()) / core_period);
    if (after[0].first_seq != pdu.first_seq + 3 || after[after.size() - 1].last_seq != pdu.first_seq + WINDOW - 1)
      model.fail($sformatf("window fill covers counters %0d to %0d", after[0].first_seq, after[after.size() - 1].last_seq));
    wait_delivered(after[after.size() - 1], real'((ticks + 2) * 16) * core_period + 5000.0);
    check_skip_time(after[0], trigger, ticks, "gap with the window filled behind it");
  endtask

  // Each listed carrier loses a run longer than the window and then sees the fragment after it on one
  // path, and after two and a half timeouts on the other path, which is then late. Every carrier then
  // sends one more PDU, which the skipped carriers must take at once.
  task automatic ahead_round(int on_a[$], int on_b[$], real timeout_ns, int ticks);
    gd_pdu late[2][$], after[$];
    int carriers[2][$];
    int heads[2][$];
    carriers[0] = on_a;
    carriers[1] = on_b;
    for (int path = 0; path < 2; path++) foreach (carriers[path][k]) begin
      heads[path].push_back(model.next_seq[carriers[path][k]]);
      for (int i = 0; i < 10; i++) begin
        gd_pdu pdu;
        pdu = model.new_pdu(carriers[path][k], 4);
        foreach (pdu.fragments[f]) model.lose(pdu.fragments[f]);
      end
      late[path].push_back(model.new_pdu(carriers[path][k], 1, 1));
    end
    for (int path = 0; path < 2; path++) foreach (late[path][k]) model.push_fragment(path, late[path][k].fragments[0]);
    wait_sent();
    for (int path = 0; path < 2; path++) foreach (carriers[path][k])
      void'(model.gap_skip(carriers[path][k], heads[path][k], $realtime + 1.0));
    wait_ns(2.5 * timeout_ns + 1000.0);
    for (int path = 0; path < 2; path++) foreach (late[path][k]) model.push_fragment(1 - path, late[path][k].fragments[0]);
    wait_sent();
    make_traffic(after, 0, CARRIERS - 1, 1, 1);
    send_pdus(after);
    wait_sent();
    for (int path = 0; path < 2; path++) foreach (carriers[path][k])
      check_prompt(after[carriers[path][k]], 1 - path, ticks, $sformatf("carrier %0d next fragment after its skip",
                                                                         carriers[path][k]));
  endtask

  // TEST: SKIP RECOVERY
  // Carriers 0 to 5 carry PDUs of one to four fragments, copied on both paths with path B behind, and a
  // tenth of the fragments on one path only. Carrier 3 takes every other frame. It loses the middle
  // fragment of a three-fragment PDU on both paths and goes on until shortly before its gap timer can run
  // out, stopping after the first fragment of a PDU. It stays quiet over the span in which the skip can
  // fall, while the other carriers keep both paths busy, and then goes on for three windows. The model's
  // gap skip, judged on the fragments sent before the pause, gives every loss, and the egress is held to
  // it. A fragment counts as sent after the skip when its first copy leaves after the pause begins.
  localparam int RECOVERY_CARRIER = 3;
  localparam int RECOVERY_LAG = 24;
  int recovery_others[$] = '{0, 1, 2, 4, 5};
  int recovery_turn = 0;
  gd_fragment recovery_lossy[$];
  gd_fragment recovery_other[$];
  gd_pdu recovery_pdus[$];

  function automatic void recovery_push(gd_fragment fragment, bit both = 0);
    int path;
    if (both || model.random.chance(90)) begin
      model.push_fragment(0, fragment);
      model.push_fragment(1, fragment);
    end else begin
      path = model.random.range(0, 1);
      model.push_fragment(path, fragment);
      model.push_idle(1 - path, model.frame_words(fragment));
    end
  endfunction

  function automatic gd_pdu recovery_pdu(int carrier);
    return model.new_pdu(carrier, model.random.chance(40) ? 1 : model.random.range(2, 4));
  endfunction

  function automatic void push_other();
    gd_pdu pdu;
    if (recovery_other.size() == 0) begin
      pdu = recovery_pdu(recovery_others[recovery_turn % recovery_others.size()]);
      recovery_turn++;
      foreach (pdu.fragments[f]) recovery_other.push_back(pdu.fragments[f]);
    end
    recovery_push(recovery_other.pop_front());
  endfunction

  function automatic gd_fragment next_lossy();
    gd_pdu pdu;
    if (recovery_lossy.size() == 0) begin
      pdu = recovery_pdu(RECOVERY_CARRIER);
      recovery_pdus.push_back(pdu);
      foreach (pdu.fragments[f]) recovery_lossy.push_back(pdu.fragments[f]);
    end
    return recovery_lossy.pop_front();
  endfunction

  // times at which the words queued now have left both paths, and the earliest a frame queued now leaves
  function automatic real queue_end();
    int words;
    words = model.path_q[0].size() > model.path_q[1].size() ? model.path_q[0].size() : model.path_q[1].size();
    return $realtime + real'(words) * 10.001;
  endfunction

  function automatic real queue_start();
    int words;
    words = model.path_q[0].size() < model.path_q[1].size() ? model.path_q[0].size() : model.path_q[1].size();
    return $realtime + real'(words) * 9.999;
  endfunction

  task automatic run_skip_recovery();
    gd_pdu list[$], gap_pdu;
    gd_fragment fragment;
    int ticks;
    int head;
    int skip_head;
    bit skipped;
    int lossy_sent;
    int resumed;
    real expiry;
    real pause_start;
    real pause_end;
    int lost_after;
    int head_pdu_lost;
    int window_lost;
    int ahead_lost;
    int orphan_lost;
    int delivered_after;
    ticks = 128;
    set_timeout(ticks);

    // heads
    for (int c = 0; c < 6; c++) list.push_back(model.new_pdu(c, 1));
    send_pdus(list);
    wait_sent();
    wait_ns(2000.0);
    model.push_idle(1, RECOVERY_LAG);

    // traffic up to the loss
    for (int i = 0; i < 12; i++) begin
      recovery_push(next_lossy());
      push_other();
      pace(48);
    end
    while (recovery_lossy.size() > 0) begin
      recovery_push(next_lossy());
      push_other();
    end
    gap_pdu = model.new_pdu(RECOVERY_CARRIER, 3);
    recovery_pdus.push_back(gap_pdu);
    model.lose(gap_pdu.fragments[1]);
    head = gap_pdu.first_seq;
    recovery_push(gap_pdu.fragments[0], 1);
    push_other();
    recovery_push(gap_pdu.fragments[2], 1);
    push_other();

    // The timer starts once the fragment after the gap is reserved, so it expires no earlier than
    // ticks - 1 ticks after that fragment left and no later than ticks ticks after its test. The carrier
    // stops 150 to 450 cycles before the earliest expiry, so that its last frames are tested before it,
    // and the pause lasts 200 cycles past the latest, to cover test latency and timer restarts.
    lossy_sent = 0;
    expiry = 0.0;
    pause_start = 0.0;
    while (pause_start == 0.0) begin
      if (gap_pdu.fragments[2].any_sent() && expiry == 0.0) begin
        expiry = gap_pdu.fragments[2].first_sent() + real'((ticks - 1) * 16) * core_period;
        pause_end = gap_pdu.fragments[2].first_sent() + real'(ticks * 16 + 200) * core_period;
      end
      fragment = next_lossy();
      recovery_push(fragment);
      lossy_sent++;
      push_other();
      pace(48);
      if (expiry > 0.0 && queue_end() > expiry - real'(150) * core_period) begin
        model.fail("skip recovery: no room to stop before the gap timer can run out");
        pause_start = queue_end();
      end else if (expiry > 0.0 && queue_end() > expiry - real'(450) * core_period && fragment.s && !fragment.e) begin
        pause_start = queue_end();
      end
    end
    $display("skip recovery: carrier %0d lost counter %0d, %0d fragments after it, pause %0.1f to %0.1f ns",
             RECOVERY_CARRIER, gap_pdu.fragments[1].seq % 65536, lossy_sent + 1, pause_start, pause_end);

    // the pause, with the model's skip once every fragment before it has left
    skipped = 0;
    while (queue_start() < pause_end) begin
      push_other();
      pace(48);
      if (!skipped && $realtime > pause_start) begin
        skip_head = model.gap_skip(RECOVERY_CARRIER, head, $realtime);
        skipped = 1;
      end
    end
    if (!skipped || skip_head - head < WINDOW)
      model.fail($sformatf("skip recovery: no skip past an ahead counter (head moves by %0d)", skip_head - head));

    // three windows after the skip, the PDU cut by the pause first
    resumed = 0;
    while (recovery_lossy.size() > 0 || resumed < 3 * WINDOW) begin
      recovery_push(next_lossy());
      resumed++;
      push_other();
      pace(48);
    end
    while (recovery_other.size() > 0) push_other();
    wait_sent();
    settle(40000.0);

    // losses around the skip
    // A PDU whose first fragment was sent before the skip and whose tail is freed as an orphan counts
    // among the losses while the carrier waited.
    lost_after = 0;
    delivered_after = 0;
    head_pdu_lost = 0;
    window_lost = 0;
    ahead_lost = 0;
    orphan_lost = 0;
    foreach (recovery_pdus[i]) begin
      gd_pdu pdu;
      pdu = recovery_pdus[i];
      foreach (pdu.fragments[f]) if (pdu.fragments[f].any_sent()) begin
        real sent;
        sent = pdu.fragments[f].first_sent();
        if (sent > pause_start && sent < pause_end) model.fail($sformatf("skip recovery: %s sent inside the pause", pdu.name()));
      end
      if (pdu.fragments[0].first_sent() > pause_start) begin
        if (pdu.delivered) delivered_after += pdu.fragments.size();
        else lost_after += pdu.fragments.size();
      end else if (!pdu.delivered) begin
        foreach (pdu.fragments[f]) if (pdu.fragments[f].any_sent()) begin
          int distance;
          distance = pdu.fragments[f].seq - head;
          if (pdu == gap_pdu) head_pdu_lost++;
          else if (distance < WINDOW) window_lost++;
          else if (pdu.fragments[f].seq < skip_head) ahead_lost++;
          else orphan_lost++;
        end
      end
    end
    $display("skip recovery: the skip moves the head from %0d to %0d, %0d fragments sent after it, %0d delivered",
             head % 65536, skip_head % 65536, delivered_after + lost_after, delivered_after);
    $display("skip recovery: lost while waiting %0d (head PDU %0d, freed by the skip %0d, dropped as ahead %0d, orphan tails %0d)",
             head_pdu_lost + window_lost + ahead_lost + orphan_lost, head_pdu_lost, window_lost, ahead_lost, orphan_lost);
    $display("FIGURE skip_recovery_lost %0d", lost_after);
    if (lost_after > 0) model.fail($sformatf("skip recovery: %0d fragments sent after the skip lost", lost_after));
    if (orphan_lost == 0) model.fail("skip recovery: no PDU was cut by the pause");
  endtask

  // TEST: LONG PDUS
  task automatic run_long_pdu();
    gd_pdu list[$];
    gd_pdu cut, later, slow, stalled;
    int ticks;
    ticks = 64;
    set_timeout(ticks);
    for (int c = 8; c <= 14; c++) list.push_back(model.new_pdu(c, 1));
    send_pdus(list);
    wait_sent();
    wait_ns(1000.0);

    // streamed, good and bad CRC, under random eg_ready
    ready_mode = 2;
    ready_percent = 70;
    list.delete();
    list.push_back(model.new_pdu(8, 40, 1));
    list.push_back(model.new_pdu(9, 40, 0, 1));
    send_pdus(list, 3, 30, 60, 10, 2, 1);
    wait_sent();

    // A lost fragment inside a streamed PDU ends it with eg_error. The loss lies beyond the first
    // WINDOW/2 fragments, because a shorter run before it would not make the PDU releasable.
    ready_mode = 0;
    cut = model.new_pdu(10, 40, 1);
    model.lose(cut.fragments[24]);
    cut.policy = MUST_TRUNC;
    cut.trunc_count = 24;
    later = model.new_pdu(10, 2);
    send_pdus('{cut, later}, 3, 10);
    wait_sent();

    // slow stream with other carriers waiting behind it
    slow = model.new_pdu(11, 40, 1);
    list.delete();
    make_traffic(list, 12, 12, 10, 4);
    fork
      foreach (slow.fragments[f]) begin
        model.dispatch('{slow.fragments[f]}, 3, 8);
        wait_fragment(slow.fragments[f]);
        wait_ns(800.0);
      end
      begin
        wait_ns(3000.0);
        send_pdus(list, 3, 0, 0, 0, 10);
      end
    join

    // PDUs around WINDOW/2 fragments, and one of WINDOW
    list.delete();
    list.push_back(model.new_pdu(13, WINDOW / 2));
    list.push_back(model.new_pdu(13, WINDOW / 2 + 1));
    list.push_back(model.new_pdu(14, WINDOW, 0, 1));
    list.push_back(model.new_pdu(13, WINDOW / 2 - 1, 1));
    send_pdus(list, 3, 0, 40, 10, 2, 1);
    wait_sent();

    // A streamed PDU stalled on eg_ fills its window. Its carrier counts as full while the PDU is open,
    // and the fragments beyond the window must be held on both paths rather than dropped as ahead.
    settle(20000.0);
    ready_mode = 1;
    stalled = model.new_pdu(15, 40, 1);
    send_pdu(stalled);
    wait_pdu_sent(stalled);
    wait_ns(3000.0);
    ready_mode = 0;
    wait_delivered(stalled, 20000.0);
  endtask

  // TEST: COUNTER WRAP AND WINDOW EDGES
  task automatic run_wrap();
    int ticks;
    real timeout_ns;
    ticks = 128;
    timeout_ns = real'(ticks * 16) * core_period;
    set_timeout(ticks);
    fork
      // through 65535
      begin
        gd_pdu list[$];
        model.next_seq[12] = 65530;
        make_traffic(list, 12, 12, 20, 5);
        send_pdus(list, 3, 0, 60, 10, 3);
      end
      // head held at H by a late fragment, window filled to H + WINDOW - 1, H + WINDOW ahead
      begin
        gd_pdu head, list[$], ahead, after[$];
        gd_fragment early[$];
        model.next_seq[13] = 65525;
        head = model.new_pdu(13, 3);
        make_traffic(list, 13, 13, WINDOW - 3, 4);
        ahead = model.new_pdu(13, 1);
        ahead.policy = NEVER;
        early.push_back(head.fragments[0]);
        early.push_back(head.fragments[2]);
        model.dispatch(early, 3, 10);
        send_pdus(list, 3, 10);
        send_pdu(ahead, 3, 10);
        wait_pdu_sent(ahead);
        wait_ns(1500.0);
        model.dispatch('{head.fragments[1]}, 3, 0);
        wait_ns(3000.0);
        make_traffic(after, 13, 13, 6, 3);
        send_pdus(after);
      end
      // late copies and a counter exactly half the range away
      begin
        gd_pdu list[$], never, after[$];
        int saved;
        make_traffic(list, 14, 14, 10, 4);
        send_pdus(list, 3, 0, 40, 0, 2);
        wait_pdu_sent(list[list.size() - 1]);
        wait_ns(3000.0);
        model.push_fragment(0, list[0].fragments[0]);
        model.push_fragment(1, list[list.size() - 1].fragments[list[list.size() - 1].fragments.size() - 1]);
        saved = model.next_seq[14];
        model.next_seq[14] = saved + 32768;
        never = model.new_pdu(14, 1);
        never.policy = NEVER;
        model.next_seq[14] = saved;
        send_pdu(never);
        wait_ns(1500.0);
        make_traffic(after, 14, 14, 6, 3);
        send_pdus(after);
      end
      // skip past an ahead counter 32767 away, then its copy on path B
      begin
        gd_pdu list[$], far, late, after[$];
        int head;
        make_traffic(list, 15, 15, 5, 3);
        send_pdus(list);
        wait_pdu_sent(list[list.size() - 1]);
        wait_ns(3000.0);
        head = model.next_seq[15];
        model.next_seq[15] = head + 32767;
        far = model.new_pdu(15, 1);
        model.push_fragment(0, far.fragments[0]);
        wait_fragment(far.fragments[0]);
        void'(model.gap_skip(15, head, $realtime + 1.0));
        wait_ns(timeout_ns + 3000.0);

        // the ahead counter and the one behind it are late, and WINDOW after it are kept
        model.next_seq[15] = head + 32766;
        late = model.new_pdu(15, 1);
        late.policy = NEVER;
        model.next_seq[15] = head + 32768;
        make_traffic(after, 15, 15, WINDOW, 3);
        model.dispatch('{far.fragments[0], late.fragments[0]}, 2);
        send_pdus(after);
        wait_pdu_sent(after[after.size() - 1]);
        check_prompt(after[after.size() - 1], 1, ticks, "window after the skip past the ahead counter");
      end
    join
    wait_sent();

    // A carrier whose complete head PDU waits behind a PDU stalled on eg_ is full. Counters H + WINDOW to
    // H + 2 * WINDOW - 1 are held until the head moves, and H + 2 * WINDOW is dropped as ahead.
    settle(20000.0);
    begin
      gd_pdu first, stalled, window_pdus[$], held_pdus[$], ahead;
      gd_fragment on_a[$], on_b[$], rest[$];

      // H mod WINDOW is 24 and path A starts with H + 40, whose slot lies below the head's slot
      model.next_seq[11] += (WINDOW + 23 - model.next_seq[11] % WINDOW) % WINDOW;
      first = model.new_pdu(11, 1);
      send_pdu(first);
      wait_delivered(first, 5000.0);
      ready_mode = 1;
      stalled = model.new_pdu(10, 8, 1);
      send_pdu(stalled);
      wait_egress_valid(8000.0);
      for (int i = 0; i < WINDOW / 4; i++) window_pdus.push_back(model.new_pdu(11, 4, 1));
      send_pdus(window_pdus);
      wait_sent();
      wait_ns(1000.0);
      for (int i = 0; i < WINDOW / 4; i++) held_pdus.push_back(model.new_pdu(11, 4, 1));
      ahead = model.new_pdu(11, 1);
      ahead.policy = NEVER;
      on_b.push_back(ahead.fragments[0]);
      on_b.push_back(held_pdus[WINDOW / 4 - 1].fragments[3]);
      for (int i = 0; i < WINDOW / 2; i++) begin
        int k;
        k = (i + WINDOW / 4) % (WINDOW / 2);
        on_a.push_back(held_pdus[k / 4].fragments[k % 4]);
      end
      model.dispatch(on_b, 2);
      model.dispatch(on_a, 1);
      wait_sent();
      wait_ns(1500.0);
      ready_mode = 0;
      for (int i = WINDOW / 2; i < WINDOW - 1; i++) rest.push_back(held_pdus[i / 4].fragments[i % 4]);
      model.dispatch(rest, 3);
      wait_delivered(held_pdus[WINDOW / 4 - 1], 20000.0);
      wait_ns(2000.0);

      // the dropped counter is inside the window now, so a fresh copy is kept
      ahead.policy = MUST_FULL;
      send_pdu(ahead);
      wait_sent();
    end
  endtask

  // TEST: PATH RESET
  // The other path keeps single-path carriers of its own, which must see no loss. The reset path first
  // stalls behind a held fragment so that units are queued when the reset comes.
  task automatic run_path_reset(int path);
    gd_pdu list[$], burst[$], queued[$], others[$], access, poisoned, early;
    gd_fragment held_fragment;
    int moves[6][2];
    int other;
    int own_first;
    int other_first;
    real reset_start;
    real reset_end;
    other = 1 - path;
    own_first = path == 0 ? 10 : 4;
    other_first = path == 0 ? 4 : 10;
    set_timeout(16);

    // mixed traffic
    make_traffic(list, 0, 3, 6, 3);
    send_pdus(list, 3, 0, 30, 0, 1, 1);
    list.delete();
    make_traffic(list, own_first, own_first + 5, 4, 4);
    send_pdus(list, path + 1);
    list.delete();
    make_traffic(list, other_first, other_first + 5, 4, 4);
    send_pdus(list, other + 1);
    wait_sent();
    wait_ns(2000.0);

    // a PDU opens and stalls on eg_, then one carrier fills its window and holds its path
    ready_mode = 1;
    list.delete();
    list.push_back(model.new_pdu(0, 2));
    send_pdus(list);
    wait_egress_valid(5000.0);
    for (int i = 0; i < WINDOW / 4 + 2; i++) burst.push_back(model.new_pdu(own_first, 4, 1));
    held_fragment = burst[WINDOW / 4].fragments[0];
    send_pdus(burst, path + 1);
    for (int c = own_first + 1; c <= own_first + 3; c++) queued.push_back(model.new_pdu(c, 2));
    send_pdus(queued, path + 1);
    make_traffic(others, other_first, other_first + 5, 2, 2);
    send_pdus(others, other + 1);
    while (!held_fragment.sent[path]) @(posedge core_tick);
    wait_ns(1500.0);

    // reset in mid-frame with a frame under way, frames during the reset, a sop on the third rx edge after
    model.discard(path);
    poisoned = model.new_pdu(own_first + 4, 1);
    access = model.new_pdu(own_first + 5, 1);
    reset_start = $realtime;
    model.push_idle(path, 6, 0);
    model.push_poison(path, poisoned.fragments[0]);
    for (int i = 0; i < model.path_q[path].size(); i++) model.path_q[path][i].reset_n = 1'b0;
    model.push_idle(path, 12, 0);
    model.push_idle(path, 2, 1);
    model.push_fragment(path, access.fragments[0]);
    model.push_idle(path, 40);
    model.push_fragment(path, poisoned.fragments[0]);
    wait_sent();
    reset_end = $realtime;
    model.may_window(path + 1, held_fragment.sent_time[path] - 200.0, reset_start + 200.0);
    wait_ns(1000.0);
    ready_mode = 0;

    // traffic after the reset, once the held carrier is back inside its window
    settle(20000.0);
    list.delete();
    make_traffic(list, 0, CARRIERS - 1, 3, 3);
    send_pdus(list, 3, 0, 30, 0, 1, 1);
    wait_sent();
    $display("path %s reset from %0.1f to %0.1f ns", path == 0 ? "A" : "B", reset_start, reset_end);

    // a second reset on an idle path, with a sop on the second rx edge after the release, which is ignored
    settle(20000.0);
    early = model.new_pdu(own_first + 5, 1);
    model.push_idle(path, 8, 0);
    model.push_idle(path, 1, 1);
    model.push_poison(path, early.fragments[0]);
    model.push_idle(path, 40);
    model.push_fragment(path, early.fragments[0]);
    wait_sent();

    // Resets in mid-move, each on a carrier and slot of its own. A resynchronized carrier takes its head
    // from a full-size fragment on this path alone, and the path reset comes 6 to 8 rx cycles after its
    // eop, while the mover holds the reservation. The fragment may be lost but never sent with other
    // bytes, and the PDU after it follows the skip.
    moves = '{'{8, 6}, '{10, 21}, '{4, 29}, '{3, 15}, '{0, 0}, '{15, 31}};
    foreach (moves[e]) begin
      gd_pdu target, after;
      int carrier;
      int marker;
      carrier = moves[e][0];
      settle(20000.0);
      marker = configure('{{8'h04, 24'(carrier)}});
      wait_sent_marker(marker);
      wait_ns(1000.0);
      model.fresh[carrier] = 1;
      model.next_seq[carrier] += (WINDOW + moves[e][1] - model.next_seq[carrier] % WINDOW) % WINDOW + WINDOW;
      target = model.new_pdu(carrier, 1, 1);
      target.policy = MAY;
      model.push_fragment(path, target.fragments[0]);
      model.push_idle(path, 6 + e % 3, 1);
      model.push_idle(path, 8, 0);
      model.push_idle(path, 3, 1);
      after = model.new_pdu(carrier, 2);
      send_pdu(after, path + 1);
      wait_sent();
    end

    // A move passed by a skip or a resync, then the path reset before its mark. The resync comes on
    // path A, so it passes a move only on path B.
    settle(20000.0);
    set_timeout(1);
    for (int i = 0; i < 4; i++) reset_over_passed_move(path, path == 1 && i % 2 == 0, 4 * (i / 2) + 2 * path,
                                                       (9 + 3 * i) % CARRIERS, (2 + 5 * i) % CARRIERS);
    set_timeout(16);
  endtask

  // The release reads one bank for a PDU of every other carrier while this path's copy of counter n
  // waits for that bank. A skip or a resync passes the move, and the path reset comes well before its
  // last write. Counters n + WINDOW and later must then leave on both paths, and the path must go on
  // with traffic of its own.
  task automatic reset_over_passed_move(int path, bit by_resync, int delay, int target, int own_carrier);
    gd_pdu fillers[$], stack[$], moving, lost, beyond, same_slot[$], own[$];
    int other;
    int bank;
    other = 1 - path;
    bank = model.random.range(0, 7);
    for (int c = 0; c < CARRIERS; c++) while ((model.next_seq[c] + c) % 8 != bank) fillers.push_back(model.new_pdu(c, 1));
    send_pdus(fillers);
    wait_sent();
    settle(20000.0);
    ready_mode = 1;
    for (int c = 0; c < CARRIERS; c++) if (c != target) stack.push_back(model.new_pdu(c, 1, 1));
    send_pdus(stack);
    wait_sent();
    wait_ns(1000.0);
    moving = model.new_pdu(target, 1, 1);
    moving.policy = NEVER;
    ready_mode = 0;
    wait_ns(60.0);
    model.push_fragment(path, moving.fragments[0]);
    if (by_resync) begin
      model.push_idle(other, 17 + delay);
      void'(configure('{{8'h04, 24'(target)}}));
    end else begin
      lost = model.new_pdu(target, 1);
      model.lose(lost.fragments[0]);
      beyond = model.new_pdu(target, 1, 0, 0, 0, 12);
      model.push_idle(other, 14);
      model.push_fragment(other, beyond.fragments[0]);
    end
    model.push_idle(path, (by_resync ? 12 : 50) + delay, 1);
    model.push_idle(path, 8, 0);
    model.push_idle(path, 3, 1);
    wait_sent();
    $display("path %s reset over the move of carrier %0d counter %0d passed by a %0s, ends at %0.1f ns", path == 0 ? "A" : "B",
             target, moving.first_seq % 65536, by_resync ? "resync" : "skip", $realtime);
    wait_ns(300.0);

    model.next_seq[target] = moving.first_seq + WINDOW;
    model.fresh[target] = 1;
    for (int i = 0; i < 6; i++) same_slot.push_back(model.new_pdu(target, 1));
    for (int i = 0; i < 4; i++) own.push_back(model.new_pdu(own_carrier, 1 + i % 2));
    send_pdus(same_slot);
    send_pdus(own, path + 1);
    wait_sent();
    wait_delivered(same_slot[5], 5000.0);
    wait_delivered(own[3], 5000.0);
  endtask

  // TEST: BLOCK RESET
  task automatic run_reset_core();
    gd_pdu list[$], disabled[$], access_a, access_b, early_b, poisoned, pdu, later;
    real reset_start;
    set_timeout(16);
    void'(configure('{{8'h02, 24'h00FFF7}}));
    wait_sent();
    wait_ns(1500.0);
    ready_mode = 2;
    ready_percent = 80;
    make_traffic(list, 0, CARRIERS - 1, 4, 4);
    foreach (list[i]) if (list[i].carrier == 3) list[i].policy = NEVER;
    send_pdus(list, 3, 0, 40, 0, 2, 1);
    wait_ns(6000.0);
    while (!model.open) @(posedge core_tick);
    wait_ns(real'(model.random.range(1, 40)) + 0.137);

    // reset mid-PDU, frames on both paths during the reset
    rst_n = 1'b0;
    reset_start = $realtime;
    model.discard(0);
    model.discard(1);
    model.never_pending();
    poisoned = model.new_pdu(12, 1);
    poisoned.policy = NEVER;
    model.push_poison(0, poisoned.fragments[0]);
    model.push_poison(1, poisoned.fragments[0]);
    wait_ns(350.0);
    for (int c = 0; c < CARRIERS; c++) model.fresh[c] = 1;
    @(posedge rx_a_tick);
    #1.0;
    model.discard(0);
    model.discard(1);
    rst_n = 1'b1;
    frames_since_reset = 0;

    // A's sop on the third rx edge after the release is accepted, B's frame on the first or second is ignored
    access_a = model.new_pdu(5, 1);
    access_b = model.new_pdu(6, 1);
    model.push_idle(0, 2);
    model.push_fragment(0, access_a.fragments[0]);
    early_b = model.new_pdu(7, 1);
    model.push_poison(1, early_b.fragments[0]);
    model.push_idle(1, 3);
    model.push_fragment(1, access_b.fragments[0]);
    model.push_idle(1, 20);
    model.push_fragment(1, early_b.fragments[0]);
    wait_sent();
    wait_ns(1000.0);

    // configuration is back at reset values: carrier 3 enabled, timeout 0x100 ticks
    list.delete();
    make_traffic(list, 0, CARRIERS - 1, 3, 3);
    send_pdus(list, 3, 0, 40, 0, 2, 1);
    pdu = model.new_pdu(9, 3);
    model.lose(pdu.fragments[1]);
    later = model.new_pdu(9, 1);
    send_pdus('{pdu, later});
    wait_sent();
    wait_ns(real'(256 * 16 + 300) * core_period);
    check_skip_time(later, pdu.fragments[2], 256, "timeout after rst_n");
    $display("rst_n low from %0.1f ns", reset_start);

    // A second reset comes while each mover holds the next fragment of a full carrier, so that
    // neither fragment may leave after it.
    settle(20000.0);
    begin
      gd_pdu stalled, window_pdus[2][$], held_pdus[2][$];
      ready_mode = 1;
      stalled = model.new_pdu(0, 2);
      send_pdu(stalled);
      wait_egress_valid(5000.0);
      for (int path = 0; path < 2; path++) begin
        for (int i = 0; i < WINDOW / 4; i++) window_pdus[path].push_back(model.new_pdu(1 + path, 4, 1));
        for (int i = 0; i < 2; i++) held_pdus[path].push_back(model.new_pdu(1 + path, 1));
        send_pdus(window_pdus[path], path + 1);
        send_pdus(held_pdus[path], path + 1);
      end
      wait_sent();
      wait_ns(1500.0);
      rst_n = 1'b0;
      model.never_pending();
      wait_ns(350.0);
      @(posedge rx_a_tick);
      #1.0;
      rst_n = 1'b1;
      frames_since_reset = 0;
      for (int c = 0; c < CARRIERS; c++) model.fresh[c] = 1;
      ready_mode = 0;
      wait_ns(500.0);
      list.delete();
      make_traffic(list, 0, CARRIERS - 1, 3, 3);
      send_pdus(list, 3, 0, 40, 0, 2, 1);
      wait_sent();
    end
  endtask

  // TEST: CONFIGURATION
  task automatic run_config();
    int timeouts[$];
    gd_pdu list[$];
    timeouts = '{4, 40, 0};

    // gap timeout values
    foreach (timeouts[i]) begin
      gd_pdu first, pdu, later;
      set_timeout(timeouts[i]);
      first = model.new_pdu(1 + i, 1);
      pdu = model.new_pdu(1 + i, 3);
      model.lose(pdu.fragments[1]);
      later = model.new_pdu(1 + i, 1);
      send_pdus('{first, pdu, later});
      wait_sent();
      wait_ns(real'((timeouts[i] + 1) * 16 + 300) * core_period);
      check_skip_time(later, pdu.fragments[2], timeouts[i], $sformatf("timeout %0d", timeouts[i]));
    end
    set_timeout(64);

    // disable and enable two carriers with others running, ENABLE_HI cleared without effect
    fork
      begin
        gd_pdu background[$];
        make_traffic(background, 6, 9, 12, 4);
        foreach (background[i]) begin
          pace(40);
          send_pdus('{background[i]}, 3, 0, 20, 10, 4);
          wait_ns(300.0);
        end
      end
      begin
        gd_pdu first[$], open_pdus[$], dropped[$], fresh_pdus[$];
        int carriers[$];
        int marker;
        carriers = '{5, 13};
        foreach (carriers[i]) first.push_back(model.new_pdu(carriers[i], 1));
        send_pdus(first);
        wait_pdu_sent(first[1]);
        wait_ns(1000.0);
        foreach (carriers[i]) open_pdus.push_back(model.new_pdu(carriers[i], 3));
        foreach (open_pdus[i]) begin
          open_pdus[i].policy = NEVER;
          model.dispatch('{open_pdus[i].fragments[0], open_pdus[i].fragments[1]}, 3);
        end
        wait_fragment(open_pdus[1].fragments[1]);
        wait_ns(1500.0);
        marker = configure('{{8'h02, 24'h00DFDF}, {8'h03, 24'h000000}});
        wait_sent_marker(marker);
        wait_ns(2000.0);
        foreach (open_pdus[i]) model.dispatch('{open_pdus[i].fragments[2]}, 3);
        foreach (carriers[i]) dropped.push_back(model.new_pdu(carriers[i], 2));
        foreach (dropped[i]) dropped[i].policy = NEVER;
        send_pdus(dropped);
        wait_pdu_sent(dropped[1]);
        wait_ns(1000.0);
        marker = configure('{{8'h02, 24'h00FFFF}});
        wait_sent_marker(marker);
        wait_ns(2000.0);
        foreach (carriers[i]) model.fresh[carriers[i]] = 1;
        foreach (carriers[i]) fresh_pdus.push_back(model.new_pdu(carriers[i], 2));
        send_pdus(fresh_pdus);
      end
    join
    wait_sent();
    settle(20000.0);

    // writes of one frame in order, unknown addresses ignored
    void'(configure('{{8'h02, 24'h000000}, {8'h03, 24'h00FFFF}, {8'h02, 24'h00FFFF}, {8'h03, 24'h000000},
                      {8'h00, 24'h000000}, {8'h05, 24'h000000}, {8'h06, 24'h000000}, {8'h07, 24'h000000},
                      {8'h82, 24'h000000}, {8'h83, 24'h000000}, {8'h42, 24'h000000}, {8'h43, 24'h000000},
                      {8'h12, 24'h000000}, {8'h22, 24'h000000}, {8'hFF, 24'h000000}, {8'h01, 24'h000040}}));
    wait_sent();
    wait_ns(2000.0);
    for (int c = 0; c < CARRIERS; c++) model.fresh[c] = 1;

    // After the clear every slot of every carrier is taken again, each carrier on one path alone
    for (int phase = 0; phase < 2; phase++) begin
      gd_pdu on_path[2][$];
      for (int c = 0; c < CARRIERS; c++) begin
        int path;
        int left;
        path = ((c < CARRIERS / 2) != (phase == 1)) ? 0 : 1;
        left = WINDOW + 1;
        while (left > 0) begin
          int count;
          count = model.random.range(1, 4);
          if (count > left) count = left;
          on_path[path].push_back(model.new_pdu(c, count, 0, 0, 0, 12));
          left -= count;
        end
      end
      send_pdus(on_path[0], 1);
      send_pdus(on_path[1], 2);
      wait_sent();
    end

    // resync of a carrier whose fragments are being moved on path B
    begin
      gd_pdu stream[$], after[$];
      real resync_times[$];
      for (int i = 0; i < 48; i++) stream.push_back(model.new_pdu(7, 1, model.random.chance(50)));
      send_pdus(stream, 2);
      for (int i = 0; i < 6; i++) begin
        int marker;
        wait_ns(real'(model.random.range(700, 1100)) + real'(model.random.range(0, 999)) / 100.0);
        marker = configure('{{8'h04, 24'd7}});
        wait_sent_marker(marker);
        resync_times.push_back(model.marker_time[marker]);
        $display("resync of carrier 7 sent at %0.1f ns", model.marker_time[marker]);
      end
      wait_sent();
      foreach (resync_times[i]) model.may_window(2, resync_times[i] - 1500.0, resync_times[i] + 2000.0, 7);
      wait_ns(2000.0);
      make_traffic(after, 7, 7, 20, 1);
      send_pdus(after, 3, 0, 30, 10, 1);
      wait_sent();
    end

    // resync of the carrier whose PDU is open on eg_ while eg_ready is low
    begin
      gd_pdu open_pdu, next_pdu, new_head, fresh_pdu;
      settle(20000.0);
      ready_mode = 1;
      open_pdu = model.new_pdu(8, 8, 1);
      next_pdu = model.new_pdu(8, 2);
      next_pdu.policy = MAY;
      send_pdus('{open_pdu, next_pdu});
      wait_egress_valid(8000.0);
      void'(configure('{{8'h04, 24'd8}}));
      wait_sent();
      wait_ns(1500.0);
      model.next_seq[8] += 300;
      model.fresh[8] = 1;
      new_head = model.new_pdu(8, 1);
      send_pdu(new_head);
      wait_sent();
      wait_ns(1000.0);
      ready_mode = 0;
      wait_delivered(open_pdu, 5000.0);
      wait_ns(1500.0);
      fresh_pdu = model.new_pdu(8, 3);
      send_pdu(fresh_pdu);
      wait_sent();
    end

    // disable of the carrier whose PDU is open on eg_ while eg_ready is low
    begin
      gd_pdu open_pdu, dropped, fresh_pdu;
      int marker;
      settle(20000.0);
      ready_mode = 1;
      open_pdu = model.new_pdu(14, 8, 1);
      send_pdu(open_pdu);
      wait_egress_valid(8000.0);
      marker = configure('{{8'h02, 24'h00BFFF}});
      wait_sent_marker(marker);
      wait_ns(1500.0);
      ready_mode = 0;
      wait_delivered(open_pdu, 5000.0);
      wait_ns(1500.0);
      dropped = model.new_pdu(14, 2);
      dropped.policy = NEVER;
      send_pdu(dropped);
      wait_sent();
      wait_ns(1000.0);
      marker = configure('{{8'h02, 24'h00FFFF}});
      wait_sent_marker(marker);
      wait_ns(2000.0);
      model.fresh[14] = 1;
      model.next_seq[14] += 500;
      fresh_pdu = model.new_pdu(14, 3);
      send_pdu(fresh_pdu);
      wait_sent();
    end

    // RESYNC AGAINST COPIES IN FLIGHT
    settle(20000.0);
    set_timeout(8);
    resync_behind_b();
    resync_behind_a();
    resync_with_lag();
  endtask

  // Path B carries counter n while a resync and then n + WINDOW, in the same slot, come on path A. The
  // configuration frame starts 0 to 24 rx cycles after B's sop. A's copy of n + WINDOW may be dropped
  // as ahead when n takes the new head, so a second copy follows on B and the PDU is due in every order.
  task automatic resync_behind_b();
    for (int offset = 0; offset <= 24; offset++) begin
      gd_pdu passed, same_slot;
      int carrier;
      carrier = (7 * offset + 3) % CARRIERS;
      passed = model.new_pdu(carrier, 1, offset % 3 != 1);
      passed.policy = MAY;
      model.next_seq[carrier] += WINDOW - 1;
      same_slot = model.new_pdu(carrier, 1, offset % 2 == 1);
      model.push_fragment(1, passed.fragments[0]);
      model.push_idle(0, offset);
      void'(configure('{{8'h04, 24'(carrier)}}));
      model.push_fragment(0, same_slot.fragments[0]);
      wait_sent();
      wait_ns(1000.0);
      model.push_fragment(1, same_slot.fragments[0]);
      wait_sent();
      wait_delivered(same_slot, 6000.0);
    end
  endtask

  // Path A carries counter n and, 0 to 8 rx cycles behind it, a resync of its carrier. Counters n + 1 to
  // n + WINDOW follow on both paths. B's copies of the first two may be tested before the resync and
  // be passed by it, so only those two may be lost.
  task automatic resync_behind_a();
    for (int round = 0; round < 18; round++) begin
      gd_pdu passed, after[$];
      int carrier;
      carrier = (5 * round + 1) % CARRIERS;
      passed = model.new_pdu(carrier, 1, round % 2 == 0);
      passed.policy = MAY;
      model.push_fragment(0, passed.fragments[0]);
      model.push_idle(0, round % 9);
      void'(configure('{{8'h04, 24'(carrier)}}));
      model.fresh[carrier] = 1;
      for (int i = 0; i < WINDOW; i++) after.push_back(model.new_pdu(carrier, 1, 0, 0, 0, model.random.range(20, 62)));
      after[0].policy = MAY;
      after[1].policy = MAY;
      send_pdus(after);
      wait_sent();
      wait_delivered(after[WINDOW - 1], 6000.0);
    end
  endtask

  // Path B runs three to five frames behind path A when a resync of the carrier comes on A. B's copies
  // of counters already sent may take the new head, so those may leave a second time, in order.
  task automatic resync_with_lag();
    for (int round = 0; round < 4; round++) begin
      gd_pdu stream[$];
      int carrier;
      int length;
      int lag;
      int cut;
      int marker;
      carrier = 2 + 4 * round;
      length = model.random.range(24, 40);
      lag = model.random.range(3, 5);
      cut = model.random.range(6, 14);
      for (int i = 0; i < 24; i++) stream.push_back(model.new_pdu(carrier, 1, 0, 0, 0, length));
      model.push_idle(1, lag * model.frame_words(stream[0].fragments[0]));
      foreach (stream[i]) begin
        if (i == cut) marker = configure('{{8'h04, 24'(carrier)}});
        model.push_fragment(0, stream[i].fragments[0]);
        model.push_fragment(1, stream[i].fragments[0]);
      end
      wait_sent_marker(marker);
      model.resync(carrier, 400.0);
      $display("resync of carrier %0d after counter %0d, path B %0d frames behind", carrier,
               stream[cut - 1].first_seq % 65536, lag);
      wait_sent();
      wait_delivered(stream[23], 6000.0);
    end
  endtask

  task automatic wait_sent_marker(int marker);
    while (!model.marker_time.exists(marker)) @(posedge core_tick);
  endtask

  // TEST: BANKS
  task automatic run_banks();
    gd_pdu list[$], burst[$];
    int base;
    int served_before;
    int position;

    // staggered counters: every next slot in one bank, both paths full
    base = model.random.range(1000, 60000);
    for (int c = 0; c < CARRIERS; c++) model.next_seq[c] = base - c;
    make_traffic(list, 0, CARRIERS - 1, 10, 8, 1);
    send_pdus(list, 3, 0);
    wait_sent();
    settle(20000.0);

    // one carrier fills its window while the other carriers wait with PDUs of WINDOW/2 fragments
    ready_mode = 1;
    list.delete();
    for (int c = 0; c < CARRIERS - 1; c++) list.push_back(model.new_pdu(c, WINDOW / 2, 1));
    begin
      gd_pdu on_a[$], on_b[$];
      foreach (list[i]) if (list[i].carrier < CARRIERS / 2) on_a.push_back(list[i]);
      else on_b.push_back(list[i]);
      send_pdus(on_a, 1);
      send_pdus(on_b, 2);
    end
    wait_sent();
    wait_egress_valid(5000.0);
    wait_ns(1000.0);
    for (int i = 0; i < WINDOW / 4 + 2; i++) burst.push_back(model.new_pdu(CARRIERS - 1, 4, 1));
    send_pdus(burst, 3, 0);
    wait_sent();
    wait_ns(1500.0);
    served_before = model.pdus_total;
    ready_mode = 0;
    wait_delivered(burst[0], 20000.0);
    position = burst[0].delivered_order - served_before;
    if (burst[0].delivered && position > 3)
      model.fail($sformatf("full carrier %0d served as PDU %0d after eg_ready rose, expected within 3", CARRIERS - 1,
                           position));
    $display("full carrier served as PDU %0d after eg_ready rose", position);

    // Path B's writes wait while the release reads one bank for many PDUs in a row. Short fragments
    // on B fill the mover's write queue, and more of them arrive meanwhile.
    settle(20000.0);
    begin
      gd_pdu fillers[$], stack[$], on_b[$];
      int bank;
      bank = model.random.range(0, 7);
      for (int c = 0; c < CARRIERS; c++) while ((model.next_seq[c] + c) % 8 != bank) fillers.push_back(model.new_pdu(c, 1));
      send_pdus(fillers);
      wait_sent();
      settle(20000.0);
      ready_mode = 1;
      for (int c = 0; c < CARRIERS - 1; c++) stack.push_back(model.new_pdu(c, 1, 1));
      send_pdus(stack);
      wait_sent();
      wait_ns(1000.0);
      on_b.push_back(model.new_pdu(CARRIERS - 1, 1, 0, 0, 0, 28));
      for (int i = 0; i < 6; i++) on_b.push_back(model.new_pdu(CARRIERS - 1, 1, 0, 0, 0, 12 + 8 * (i % 3)));
      ready_mode = 0;
      wait_ns(60.0);
      send_pdus(on_b, 2);
      wait_sent();
    end

    // Both movers wait on one bank, each with two fragments of two words queued, while the release reads
    // that bank for a stack of PDUs. Their writes then alternate, so the first fragment of each path is
    // written before the second of either, and the four PDUs leave alternating between the paths although
    // the round robin, if it saw them together, would take path A's two first. Each bank in turn.
    for (int bank = 0; bank < 8; bank++) begin
      gd_pdu fillers[$], stack[$], on_a[$], on_b[$];
      int carriers[$];
      int first;
      string order;
      settle(20000.0);
      for (int c = 0; c < CARRIERS; c++) while ((model.next_seq[c] + c) % 8 != bank) fillers.push_back(model.new_pdu(c, 1));
      send_pdus(fillers);
      wait_sent();
      settle(20000.0);
      ready_mode = 1;
      for (int c = 0; c < CARRIERS - 4; c++) stack.push_back(model.new_pdu(c, 1, 1));
      send_pdus(stack);
      wait_sent();
      wait_ns(1000.0);
      for (int i = 0; i < 2; i++) begin
        on_a.push_back(model.new_pdu(CARRIERS - 4 + i, 1, 0, 0, 0, 16));
        on_b.push_back(model.new_pdu(CARRIERS - 2 + i, 1, 0, 0, 0, 16));
      end
      first = model.delivered_list.size();
      ready_mode = 0;
      wait_ns(60.0);
      send_pdus(on_a, 1);
      send_pdus(on_b, 2);
      wait_sent();
      foreach (on_a[i]) wait_delivered(on_a[i], 5000.0);
      foreach (on_b[i]) wait_delivered(on_b[i], 5000.0);
      order = "";
      for (int i = first; i < model.delivered_list.size(); i++)
        if (model.delivered_list[i].carrier >= CARRIERS - 4) begin
          carriers.push_back(model.delivered_list[i].carrier);
          order = {order, $sformatf(" %0d", model.delivered_list[i].carrier)};
        end
      if (carriers.size() != 4 || (carriers[0] < CARRIERS - 2) == (carriers[1] < CARRIERS - 2)
          || (carriers[2] < CARRIERS - 2) == (carriers[3] < CARRIERS - 2))
        model.fail($sformatf("writes of the two movers to bank %0d did not alternate: carriers left in order%s", bank, order));
      else
        $display("movers alternated on bank %0d: carriers left in order%s", bank, order);
    end

    // Path B holds two reservations behind a write that waits while the release reads one bank for every
    // word. Carrier 14 times out over its reserved head slot, so that fragment is lost. Carrier 15 is
    // resynchronized and takes a new head on path A, and its fragment one window after B's, in the slot that
    // B still holds, is retried until B frees the stale slot.
    settle(20000.0);
    set_timeout(1);
    begin
      gd_pdu fillers[$], stack[$], passed, gap, beyond, cleared, restart, retried;
      int bank;
      bank = model.random.range(0, 7);
      for (int c = 0; c < CARRIERS; c++) while ((model.next_seq[c] + c) % 8 != bank) fillers.push_back(model.new_pdu(c, 1));
      send_pdus(fillers);
      wait_sent();
      settle(20000.0);
      ready_mode = 1;
      for (int c = 0; c < CARRIERS - 2; c++) stack.push_back(model.new_pdu(c, 1, 1));
      send_pdus(stack);
      wait_sent();
      wait_ns(1000.0);
      passed = model.new_pdu(CARRIERS - 2, 1, 0, 0, 0, 28);
      passed.policy = NEVER;
      gap = model.new_pdu(CARRIERS - 2, 1);
      model.lose(gap.fragments[0]);
      beyond = model.new_pdu(CARRIERS - 2, 1, 0, 0, 0, 12);
      cleared = model.new_pdu(CARRIERS - 1, 1, 0, 0, 0, 12);
      cleared.policy = NEVER;
      model.next_seq[CARRIERS - 1] += WINDOW / 2 + 3;
      model.fresh[CARRIERS - 1] = 1;
      restart = model.new_pdu(CARRIERS - 1, 1, 0, 0, 0, 16);
      model.next_seq[CARRIERS - 1] += WINDOW / 2 - 5;
      retried = model.new_pdu(CARRIERS - 1, 1, 0, 0, 0, 20);
      ready_mode = 0;
      wait_ns(60.0);
      model.push_fragment(1, passed.fragments[0]);
      model.push_fragment(1, cleared.fragments[0]);
      model.push_idle(0, 4);
      model.push_fragment(0, beyond.fragments[0]);
      model.push_idle(0, 16);
      void'(configure('{{8'h04, 24'(CARRIERS - 1)}}));
      model.push_fragment(0, restart.fragments[0]);
      model.push_fragment(0, retried.fragments[0]);
      wait_sent();
    end
  endtask

  // TEST: BACKPRESSURE
  task automatic run_backpressure();
    gd_pdu list[$];
    ready_mode = 3;
    make_traffic(list, 0, CARRIERS - 1, 14, 8, 0, 10);
    send_pdus(list, 3, 0, 40, 5, 2, 1);
    wait_sent();
    list.delete();
    make_traffic(list, 0, CARRIERS - 1, 6, 8, 1, 0);
    send_pdus(list, 3, 10);
    wait_sent();

    // Round robin: with PDUs of several carriers waiting and no fragment held, a carrier is not
    // served again before every other carrier that still has a PDU waiting has been served once.
    // PDUs of one egress word are opened one a cycle, so the pick made in an opening cycle counts too.
    settle(20000.0);
    begin
      int first;
      int order[$];
      int failures_before;
      ready_mode = 1;
      list.delete();
      for (int round = 0; round < 4; round++) for (int c = 1; c < 13; c++)
        list.push_back(round % 2 == 0 ? whole_pdu(c, 1) : model.new_pdu(c, 2));
      send_pdus(list);
      wait_sent();
      wait_ns(1500.0);
      first = model.delivered_list.size();
      ready_mode = 0;
      foreach (list[i]) wait_delivered(list[i], 5000.0);
      for (int i = first; i < model.delivered_list.size(); i++) order.push_back(model.delivered_list[i].carrier);
      failures_before = model.failures;
      for (int i = 0; i < order.size() && model.failures == failures_before; i++) begin
        int again;
        again = -1;
        for (int j = i + 1; j < order.size() && again < 0; j++) if (order[j] == order[i]) again = j;
        if (again > 0) for (int k = again + 1; k < order.size(); k++) begin
          bit served;
          served = order[k] == order[i];
          for (int j = i + 1; j < again; j++) if (order[j] == order[k]) served = 1;
          if (!served) begin
            model.fail($sformatf("carrier %0d served again before carrier %0d, which waited (order %p)", order[i],
                                 order[k], order));
            break;
          end
        end
      end
      $display("round robin order %p", order);
    end
  endtask

  // TEST: SCAN MODE
  // scan_mode high and scan_en low, so the path resets are blocked and rst_n acts on every flop directly
  task automatic run_scan();
    gd_pdu list[$];
    int half;
    set_timeout(6);
    ready_mode = 2;
    ready_percent = 80;
    make_traffic(list, 0, CARRIERS - 1, 6, 4, 0, 10);
    send_pdus(list, 3, 0, 30, 10, 2, 1);

    // path resets low on A and then on B, without effect
    half = model.path_q[0].size() / 2;
    for (int i = 0; i < half; i++) model.path_q[0][i].reset_n = 1'b0;
    for (int i = half; i < model.path_q[1].size(); i++) model.path_q[1][i].reset_n = 1'b0;
    wait_sent();
    settle(40000.0);

    // A short rst_n pulse between two scan_clk edges, while eg_ready is low and each mover holds the
    // next fragment of a full carrier. Nothing that came before the pulse may leave after it.
    begin
      gd_pdu stalled, window_pdus[2][$], held_pdus[2][$];
      ready_mode = 1;
      stalled = model.new_pdu(0, 2);
      send_pdu(stalled);
      wait_egress_valid(10000.0);
      for (int path = 0; path < 2; path++) begin
        for (int i = 0; i < WINDOW / 4; i++) window_pdus[path].push_back(model.new_pdu(1 + path, 4));
        for (int i = 0; i < 2; i++) held_pdus[path].push_back(model.new_pdu(1 + path, 1));
        send_pdus(window_pdus[path], path + 1);
        send_pdus(held_pdus[path], path + 1);
      end
      wait_sent();
      wait_ns(3000.0);
      @(negedge scan_clk);
      #5.0;
      rst_n = 1'b0;
      model.never_pending();
      model.egress_reset();
      held = 1'b0;
      #1.0;
      if (eg_valid !== 1'b0) model.fail($sformatf("eg_valid is %b during the rst_n pulse", eg_valid));
      #9.0;
      rst_n = 1'b1;
      $display("rst_n pulse of 10 ns at %0.1f ns", $realtime - 10.0);
      frames_since_reset = 0;
      for (int c = 0; c < CARRIERS; c++) model.fresh[c] = 1;
      ready_mode = 2;
      wait_ns(200.0);
    end

    // traffic after the reset, with the timeout set again
    set_timeout(6);
    list.delete();
    make_traffic(list, 0, CARRIERS - 1, 4, 4, 0, 10);
    send_pdus(list, 3, 0, 30, 10, 2, 1);
    wait_sent();
  endtask

  // MAIN
  // A run may name several tests joined by '+'. Each starts with a block reset and a model of its own,
  // seeded as when it runs alone.
  function automatic gd_ref_model test_model(string name);
    int hash;
    gd_ref_model fresh;
    hash = 0;
    for (int i = 0; i < name.len(); i++) hash = hash * 31 + name[i];
    fresh = new(seed * 7919 + (hash & 32'h7FFF));
    return fresh;
  endfunction

  initial begin
    string tests[$];
    int start;
    int failures;
    longint cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) if (i == test_name.len() || test_name[i] == "+") begin
      tests.push_back(test_name.substr(start, i - 1));
      start = i + 1;
    end
    failures = 0;
    cycles = 0;

    foreach (tests[t]) begin
      model = test_model(tests[t]);
      ready_random = new(seed + 17);
      idle_random = new(seed + 29);
      void'($value$plusargs("verbose=%d", model.verbose));
      $display("test %s seed %0d core period %0.3f ns", tests[t], seed, core_period);
      watchdog_end = $realtime + watchdog_ns;
      ready_mode = 0;
      block_reset(200.0);
      case (tests[t])
        "workload": run_workload();
        "duplicates": run_duplicates();
        "gaps": run_gaps();
        "skip_recovery": run_skip_recovery();
        "long_pdu": run_long_pdu();
        "wrap": run_wrap();
        "reset_a": run_path_reset(0);
        "reset_b": run_path_reset(1);
        "reset_core": run_reset_core();
        "config": run_config();
        "banks": run_banks();
        "backpressure": run_backpressure();
        "scan": run_scan();
        default: model.fail($sformatf("unknown test %s", tests[t]));
      endcase

      ready_mode = 0;
      settle(60000.0);
      model.check_end();
      $display("egress: %0d PDUs, %0d words, %0d with eg_error", model.pdus_total, model.words_total, model.errors_total);
      failures += model.failures;
      cycles += model.cycle;
    end
    $display("FIGURE cycles %0d", cycles);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
