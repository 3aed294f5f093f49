// Rx path resets in mid-traffic, checked for corruption, loss on the other path and recovery.
`timescale 1ns/1ps

module path_reset_tb;

  // CLOCKS
  // A stopped rx clock stops low.
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  bit   rx_running [2] = '{1'b1, 1'b1};

  always #3.75 core_clk = ~core_clk;

  initial begin
    forever begin
      #4.9995;
      if (rx_running[0] || rx_a_clk) rx_a_clk = ~rx_a_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0005;
      if (rx_running[1] || rx_b_clk) rx_b_clk = ~rx_b_clk;
    end
  end

  // Rising rx edges so far; a word put on the port after edge n is taken at edge n + 1.
  int edges [2];

  always @(posedge rx_a_clk) edges[0]++;
  always @(posedge rx_b_clk) edges[1]++;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        rx_rst_n [2] = '{1'b1, 1'b1};
  logic [31:0] drive_a_data;
  logic        drive_a_valid;
  logic        drive_a_sop;
  logic        drive_a_eop;
  logic [1:0]  drive_a_empty;
  logic [31:0] rx_b_data;
  logic        rx_b_valid;
  logic        rx_b_sop;
  logic        rx_b_eop;
  logic [1:0]  rx_b_empty;
  logic        config_on = 1'b0;
  logic [31:0] config_data = '0;
  logic        config_sop = 1'b0;
  logic        config_eop = 1'b0;
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;
  logic [15:0] scan_out;

  gse_rx_driver path_a (
    .clk(rx_a_clk),
    .data(drive_a_data),
    .valid(drive_a_valid),
    .sop(drive_a_sop),
    .eop(drive_a_eop),
    .empty(drive_a_empty)
  );

  gse_rx_driver path_b (
    .clk(rx_b_clk),
    .data(rx_b_data),
    .valid(rx_b_valid),
    .sop(rx_b_sop),
    .eop(rx_b_eop),
    .empty(rx_b_empty)
  );

  // The configuration frame at the start takes path A's port from the driver.
  gse_dedup dut (
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(rx_rst_n[0]),
    .rx_a_data(config_on ? config_data : drive_a_data),
    .rx_a_valid(config_on ? 1'b1 : drive_a_valid),
    .rx_a_sop(config_on ? config_sop : drive_a_sop),
    .rx_a_eop(config_on ? config_eop : drive_a_eop),
    .rx_a_empty(config_on ? 2'd0 : drive_a_empty),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(rx_rst_n[1]),
    .rx_b_data(rx_b_data),
    .rx_b_valid(rx_b_valid),
    .rx_b_sop(rx_b_sop),
    .rx_b_eop(rx_b_eop),
    .rx_b_empty(rx_b_empty),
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

  // PDUS
  // Each path has carriers of its own and shares two with the other, which
  // carries the same PDUs on them. The first three bytes of a PDU name its
  // carrier and first counter, so egress finds what was sent.
  localparam int TIMEOUT_TICKS = 32;
  localparam int MARGIN_EDGES = 200;        // oldest rx word that a reset may still lose
  localparam int MAX_SKEW = 3;              // shared PDUs one path may run ahead
  localparam int IGNORED_CARRIER [2] = '{12, 14};
  localparam int ACCEPTED_CARRIER [2] = '{13, 15};

  typedef byte unsigned bytes_t[$];

  class pdu_t;
    int     carrier;
    int     counter;
    int     lengths[$];
    bytes_t joined;
    int     first_edge [2] = '{-1, -1};     // edge taking the first sop on each path
    int     last_edge [2] = '{-1, -1};
    bit     sent [2];
    bit     delivered;
    bit     ignored;                          // its sop comes before the reset's end
  endclass

  int exclusive_carriers [2][4] = '{'{0, 1, 2, 3}, '{8, 9, 10, 11}};
  int shared_carriers [2] = '{5, 6};
  int next_counter [16];
  int last_delivered [16] = '{default: -1};
  pdu_t by_key [int];
  pdu_t all_pdus [$];
  pdu_t exclusive [2][$];
  pdu_t shared [$];
  int shared_started [2];

  string case_name = "phases_a";
  int errors = 0;
  int unsigned seed = 1;

  function automatic int unsigned random_number();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int key_of(input int carrier, input int counter);
    return carrier * 65536 + counter;
  endfunction

  function automatic pdu_t new_pdu(input int carrier, input int fragments);
    pdu_t pdu = new();
    int total = 0;
    pdu.carrier = carrier;
    pdu.counter = next_counter[carrier];
    next_counter[carrier] += fragments;
    for (int fragment = 0; fragment < fragments; fragment++) begin
      int length;
      length = fragments == 1 ? 4 + random_number() % 59 : 1 + random_number() % 61;
      pdu.lengths.push_back(length);
      total += length;
    end
    if (fragments > 1 && total < 8) begin
      pdu.lengths[0] += 8 - total;
      total = 8;
    end
    pdu.joined.push_back(8'(carrier));
    pdu.joined.push_back(8'(pdu.counter >> 8));
    pdu.joined.push_back(8'(pdu.counter));
    while (pdu.joined.size() < (fragments > 1 ? total - 4 : total)) begin
      pdu.joined.push_back(8'(random_number()));
    end
    if (fragments > 1) begin
      bit [31:0] crc = path_a.crc32(pdu.joined);
      for (int i = 3; i >= 0; i--) begin
        pdu.joined.push_back(crc[8 * i +: 8]);
      end
    end
    by_key[key_of(carrier, pdu.counter)] = pdu;
    all_pdus.push_back(pdu);
    return pdu;
  endfunction

  function automatic int fragment_count();
    int pick = random_number() % 8;
    return pick < 3 ? 1 : pick < 5 ? 2 : pick < 7 ? 3 : 4;
  endfunction

  task automatic build(input int pdus_a_path);
    for (int index = 0; index < pdus_a_path; index++) begin
      for (int path = 0; path < 2; path++) begin
        exclusive[path].push_back(new_pdu(exclusive_carriers[path][index % 4], fragment_count()));
      end
      if (index % 2 == 1) begin
        shared.push_back(new_pdu(shared_carriers[(index / 2) % 2], fragment_count()));
      end
    end
  endtask

  // SENDING
  // Each fragment's sop is put on the port after a rising edge, so the edge
  // that takes it is known. Frames go on while the path is in reset.
  bit held [2];
  bit idle [2];
  bit traffic_done [2];
  bit stop_traffic = 1'b0;

  task automatic rx_edge(input int path);
    if (path == 0) @(posedge rx_a_clk);
    else @(posedge rx_b_clk);
  endtask

  task automatic after_edge(input int path);
    rx_edge(path);
    #1;
  endtask

  task automatic send(input int path, input pdu_t pdu);
    int position = 0;
    foreach (pdu.lengths[fragment]) begin
      bytes_t field;
      field = pdu.joined[position : position + pdu.lengths[fragment] - 1];
      position += pdu.lengths[fragment];
      after_edge(path);
      if (fragment == 0) pdu.first_edge[path] = edges[path] + 1;
      pdu.last_edge[path] = edges[path] + 1;
      if (path == 0) begin
        path_a.send_fragment(pdu.carrier, (pdu.counter + fragment) % 65536, fragment == 0,
                             fragment == pdu.lengths.size() - 1, field, 8'(pdu.counter));
      end else begin
        path_b.send_fragment(pdu.carrier, (pdu.counter + fragment) % 65536, fragment == 0,
                             fragment == pdu.lengths.size() - 1, field, 8'(pdu.counter));
      end
    end
    pdu.sent[path] = 1'b1;
  endtask

  // A path waits before a shared PDU that the other path has not come near,
  // unless the other path is held or stopped.
  task automatic traffic(input int path);
    int exclusive_index = 0;
    int shared_index = 0;
    int item = 0;
    while (!stop_traffic && exclusive_index < exclusive[path].size()) begin
      while (held[path]) begin
        idle[path] = 1'b1;
        @(negedge core_clk);
      end
      idle[path] = 1'b0;
      if (item % 3 == 2 && shared_index < shared.size()) begin
        while (shared_index - shared_started[1 - path] > MAX_SKEW && !held[1 - path] && !stop_traffic
               && rx_running[1 - path] && !traffic_done[1 - path]) begin
          @(negedge core_clk);
        end
        shared_started[path] = shared_index + 1;
        send(path, shared[shared_index++]);
      end else begin
        send(path, exclusive[path][exclusive_index++]);
      end
      item++;
    end
    traffic_done[path] = 1'b1;
    idle[path] = 1'b1;
  endtask

  task automatic hold(input int path);
    held[path] = 1'b1;
    wait (idle[path]);
  endtask

  // GAP_TIMEOUT is shortened so that the gaps a reset leaves are skipped
  // before the carrier's counters run a window ahead.
  task automatic write_timeout();
    @(negedge rx_a_clk);
    config_on = 1'b1;
    config_data = 32'h0400_0000;
    config_sop = 1'b1;
    @(negedge rx_a_clk);
    config_data = {8'h01, 24'(TIMEOUT_TICKS)};
    config_sop = 1'b0;
    config_eop = 1'b1;
    @(negedge rx_a_clk);
    config_on = 1'b0;
    config_eop = 1'b0;
  endtask

  // RESETS
  // Words taken from MARGIN_EDGES before the fall up to the second edge
  // after the rise may be lost; later ones must be delivered.
  typedef struct {
    int  path;
    real fall_phase;
    real rise_phase;
    int  fall_edge;
    int  rise_edge;
  } reset_t;

  reset_t resets [$];

  task automatic path_reset(input int path, input real fall_phase, input int cycles, input real rise_phase);
    reset_t entry;
    entry.path = path;
    entry.fall_phase = fall_phase;
    entry.rise_phase = rise_phase;
    rx_edge(path);
    #(fall_phase);
    rx_rst_n[path] = 1'b0;
    entry.fall_edge = edges[path];
    repeat (cycles) rx_edge(path);
    #(rise_phase);
    rx_rst_n[path] = 1'b1;
    entry.rise_edge = edges[path];
    resets.push_back(entry);
  endtask

  function automatic bit may_lose(input pdu_t pdu);
    foreach (resets[index]) begin
      int path = resets[index].path;
      if (pdu.sent[path] && pdu.last_edge[path] > resets[index].fall_edge - MARGIN_EDGES
          && pdu.first_edge[path] < resets[index].rise_edge + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // EGRESS
  // Sampled on the falling core edge. A PDU must be one that was sent, whole
  // and unflagged, once, and after the earlier PDUs of its carrier.
  bytes_t received;
  bit in_pdu = 1'b0;
  int delivered_count = 0;

  task automatic check_pdu(input bytes_t bytes, input bit error_flag);
    int carrier;
    int counter;
    pdu_t pdu;
    if (bytes.size() < 3) begin
      report($sformatf("PDU of %0d bytes delivered", bytes.size()));
      return;
    end
    carrier = bytes[0];
    counter = {bytes[1], bytes[2]};
    if (carrier > 15 || !by_key.exists(key_of(carrier, counter))) begin
      report($sformatf("PDU of %0d bytes with carrier %0d counter %0d was never sent", bytes.size(), carrier, counter));
      return;
    end
    pdu = by_key[key_of(carrier, counter)];
    if (!pdu.sent[0] && !pdu.sent[1]) begin
      report($sformatf("carrier %0d counter %0d delivered before it was sent", carrier, counter));
    end
    if (pdu.ignored) begin
      report($sformatf("carrier %0d counter %0d delivered, its sop came before the third rx edge after the reset",
                       carrier, counter));
    end
    if (bytes.size() != pdu.joined.size()) begin
      report($sformatf("carrier %0d counter %0d: %0d bytes delivered, %0d sent", carrier, counter, bytes.size(),
                       pdu.joined.size()));
    end else begin
      foreach (bytes[index]) begin
        if (bytes[index] != pdu.joined[index]) begin
          report($sformatf("carrier %0d counter %0d: byte %0d is %h, %h was sent", carrier, counter, index,
                           bytes[index], pdu.joined[index]));
          break;
        end
      end
    end
    if (error_flag) begin
      report($sformatf("carrier %0d counter %0d delivered with eg_error", carrier, counter));
    end
    if (pdu.delivered) begin
      report($sformatf("carrier %0d counter %0d delivered twice", carrier, counter));
    end else if (counter <= last_delivered[carrier]) begin
      report($sformatf("carrier %0d counter %0d delivered after counter %0d", carrier, counter,
                       last_delivered[carrier]));
    end
    pdu.delivered = 1'b1;
    last_delivered[carrier] = counter;
    delivered_count++;
  endtask

  always @(negedge core_clk) begin
    if (rst_n && eg_valid !== 1'b0) begin
      if ($isunknown({eg_valid, eg_sop, eg_eop, eg_empty, eg_error, eg_data})) begin
        report($sformatf("unknown egress word %h sop %b eop %b empty %b error %b", eg_data, eg_sop, eg_eop, eg_empty,
                         eg_error));
      end else begin
        if (eg_sop) begin
          if (in_pdu) report("eg_sop inside a PDU");
          received = {};
          in_pdu = 1'b1;
        end else if (!in_pdu) begin
          report("egress word outside a PDU");
        end
        for (int lane = 0; lane < (eg_eop ? 8 - eg_empty : 8); lane++) begin
          received.push_back(eg_data[63 - 8 * lane -: 8]);
        end
        if (eg_eop && in_pdu) begin
          check_pdu(received, eg_error);
          in_pdu = 1'b0;
        end
      end
    end
  end

  // CASES
  // phases_a, phases_b: five resets of one path while both carry frames, the
  // fall and the rise at phases spread over the rx period.
  task automatic phases(input int path);
    real fall_phases [5] = '{0.3, 2.5, 5.0, 7.5, 9.7};
    real rise_phases [5] = '{5.0, 9.7, 0.3, 2.5, 7.5};
    int  cycles [5] = '{5, 40, 12, 150, 8};
    for (int index = 0; index < 5; index++) begin
      repeat (1500) after_edge(path);
      path_reset(path, fall_phases[index], cycles[index], rise_phases[index]);
    end
    repeat (1500) after_edge(path);
  endtask

  // first_edge: the specification has a sop on the third rising rx edge after
  // the rise accepted and earlier words ignored. The path is held idle around
  // each reset, and one frame is put at the second or the third edge.
  task automatic first_edge();
    real rise_phases [3] = '{0.3, 5.0, 9.7};
    for (int trial = 0; trial < 12; trial++) begin
      int path = trial % 2;
      bit third = (trial / 2) % 2;
      real rise_phase = rise_phases[trial / 4];
      pdu_t pdu;
      repeat (600) after_edge(path);
      hold(path);
      repeat (10) after_edge(path);
      path_reset(path, 2.5, 8, rise_phase);
      pdu = new_pdu(third ? ACCEPTED_CARRIER[path] : IGNORED_CARRIER[path], 1);
      pdu.ignored = !third;
      wait (edges[path] == resets[$].rise_edge + (third ? 1 : 0));
      send(path, pdu);
      if (pdu.first_edge[path] != resets[$].rise_edge + (third ? 3 : 2)) begin
        report($sformatf("trial %0d: sop taken at edge %0d after the rise", trial, pdu.first_edge[path] -
                         resets[$].rise_edge));
      end
      $display("case first_edge: path %s rises %0.1f ns after an rx edge, sop on edge %0d after the rise (carrier %0d)",
               path ? "B" : "A", rise_phase, third ? 3 : 2, pdu.carrier);
      held[path] = 1'b0;
    end
    repeat (600) after_edge(0);
  endtask

  // stopped_clock: the specification keeps the parser's state while the rx
  // clock is stopped and lets the path reset act from the second rx edge
  // after the fall. The core still sees the reset through its own
  // synchronizer, so mover A empties its queued units. A pulse while the
  // clock is stopped, then a reset that falls while it is stopped and rises
  // after it runs again. Only corruption counts as an error; words up to the
  // second edge after the clock restarts, or after the rise, may be lost.
  task automatic stopped_clock();
    reset_t entry;
    repeat (1500) after_edge(0);
    rx_running[0] = 1'b0;
    wait (!rx_a_clk);
    entry.path = 0;
    entry.fall_phase = -1.0;
    entry.rise_phase = -1.0;
    entry.fall_edge = edges[0];
    #300 rx_rst_n[0] = 1'b0;
    #120 rx_rst_n[0] = 1'b1;
    #300 rx_running[0] = 1'b1;
    entry.rise_edge = edges[0];
    resets.push_back(entry);
    $display("case stopped_clock: rx_a_rst_n pulsed low for 120 ns with rx_a_clk stopped");

    repeat (1500) after_edge(0);
    rx_running[0] = 1'b0;
    wait (!rx_a_clk);
    entry.fall_edge = edges[0];
    #200 rx_rst_n[0] = 1'b0;
    #200 rx_running[0] = 1'b1;
    repeat (20) rx_edge(0);
    #7.5 rx_rst_n[0] = 1'b1;
    entry.rise_edge = edges[0];
    resets.push_back(entry);
    $display("case stopped_clock: rx_a_rst_n fell with rx_a_clk stopped and rose 20 edges after it ran again");
    repeat (1500) after_edge(0);
  endtask

  // RESULT
  // Every PDU sent whole on some path must be delivered unless a reset may
  // have lost it, and the reset path must deliver again after each reset.
  task automatic judge();
    int lost_other = 0;
    int lost_allowed = 0;
    foreach (all_pdus[index]) begin
      pdu_t pdu = all_pdus[index];
      if ((!pdu.sent[0] && !pdu.sent[1]) || pdu.ignored || pdu.delivered) continue;
      if (may_lose(pdu)) begin
        lost_allowed++;
        continue;
      end
      lost_other++;
      if (lost_other <= 5) begin
        report($sformatf("carrier %0d counter %0d (%0d fragments, sent on%s%s) never delivered", pdu.carrier,
                         pdu.counter, pdu.lengths.size(), pdu.sent[0] ? " A" : "", pdu.sent[1] ? " B" : ""));
      end
    end
    if (lost_other > 0) report($sformatf("%0d PDUs lost outside the reset windows", lost_other));

    foreach (resets[index]) begin
      int path = resets[index].path;
      int after = 0;
      int lost = 0;
      foreach (all_pdus[number]) begin
        pdu_t pdu = all_pdus[number];
        if (!pdu.sent[path]) continue;
        if (pdu.first_edge[path] >= resets[index].rise_edge + 3 && pdu.delivered &&
            (index + 1 == resets.size() || pdu.last_edge[path] < resets[index + 1].fall_edge)) begin
          after++;
        end
        if (!pdu.delivered && !pdu.ignored && pdu.last_edge[path] > resets[index].fall_edge - MARGIN_EDGES &&
            pdu.first_edge[path] < resets[index].rise_edge + 3) begin
          lost++;
        end
      end
      if (resets[index].fall_phase >= 0.0) begin
        $display("case %s: reset %0d of path %s, fall %0.1f ns and rise %0.1f ns after an rx edge, %0d edges; %0d PDUs lost, %0d delivered after it",
                 case_name, index + 1, path ? "B" : "A", resets[index].fall_phase, resets[index].rise_phase,
                 resets[index].rise_edge - resets[index].fall_edge, lost, after);
      end else begin
        $display("case %s: reset %0d of path %s with its clock stopped; %0d PDUs lost, %0d delivered after it",
                 case_name, index + 1, path ? "B" : "A", lost, after);
      end
      if (after == 0) report($sformatf("path %s delivered nothing after reset %0d", path ? "B" : "A", index + 1));
    end
    $display("FIGURE %s_delivered %0d", case_name, delivered_count);
    $display("FIGURE %s_lost_in_reset_windows %0d", case_name, lost_allowed);
  endtask

  // RUN
  initial begin
    int pdus_a_path;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    pdus_a_path = case_name == "first_edge" ? 800 : 1200;
    build(pdus_a_path);

    #100 rst_n = 1'b1;
    #200;
    write_timeout();
    repeat (10) @(negedge rx_a_clk);

    fork
      traffic(0);
      traffic(1);
      begin
        case (case_name)
          "phases_a": phases(0);
          "phases_b": phases(1);
          "first_edge": first_edge();
          "stopped_clock": stopped_clock();
          default: $fatal(1, "PATH FAIL unknown case %s", case_name);
        endcase
        stop_traffic = 1'b1;
      end
    join
    #30000;

    if (in_pdu) report("a PDU was left open on eg_");
    judge();
    if (errors != 0) begin
      $fatal(1, "PATH FAIL %0d errors", errors);
    end
    $display("PATH PASS %s", case_name);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "PATH FAIL case %s did not finish", case_name);
  end

endmodule
