// Scoreboard of gse_dedup: slot states, heads, gap timers and configuration.
module gd_scoreboard #(
  parameter  int CARRIERS = 16,
  parameter  int TIMEOUT_MAX = 4095,
  localparam int WINDOW = 512 / CARRIERS,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // path A
  input  logic                  a_tst_valid,
  input  logic [4:0]            a_tst_carrier,
  input  logic [15:0]           a_tst_counter,
  output logic [2:0]            a_tst_result,
  input  logic                  a_mrk_valid,
  input  logic [4:0]            a_mrk_carrier,
  input  logic [SLOT_BITS-1:0]  a_mrk_slot,
  input  logic [6:0]            a_mrk_length,
  input  logic                  a_mrk_s,
  input  logic                  a_mrk_e,
  input  logic                  a_mrk_drop,
  // path B
  input  logic                  b_tst_valid,
  input  logic [4:0]            b_tst_carrier,
  input  logic [15:0]           b_tst_counter,
  output logic [2:0]            b_tst_result,
  input  logic                  b_mrk_valid,
  input  logic [4:0]            b_mrk_carrier,
  input  logic [SLOT_BITS-1:0]  b_mrk_slot,
  input  logic [6:0]            b_mrk_length,
  input  logic                  b_mrk_s,
  input  logic                  b_mrk_e,
  input  logic                  b_mrk_drop,
  // configuration from mover A
  input  logic                  cfg_valid,
  input  logic [7:0]            cfg_addr,
  input  logic [23:0]           cfg_data,
  // release
  output logic [CARRIERS-1:0]   ready_vec,
  output logic [CARRIERS-1:0]   held_vec,
  output logic [CARRIERS-1:0]   pending_vec,
  input  logic [4:0]            q_carrier,
  input  logic                  q_after_head,
  output logic                  q_releasable,
  output logic                  q_head_valid,
  output logic [15:0]           q_head,
  output logic [1:0]            q_head_state,
  output logic [6:0]            q_head_length,
  output logic                  q_head_s,
  output logic                  q_head_e,
  output logic [1:0]            q_next_state,
  output logic [6:0]            q_next_length,
  output logic                  q_next_s,
  output logic                  q_next_e,
  input  logic                  adv_valid,
  input  logic [4:0]            adv_carrier,
  input  logic                  open_valid,
  input  logic [4:0]            open_carrier,
  output logic                  abort_valid,
  output logic [4:0]            abort_carrier
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] DUPLICATE = 3'd1;
  localparam logic [2:0] AHEAD = 3'd3;
  localparam logic [2:0] RETRY = 3'd5;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;
  localparam logic [7:0] ADDRESS_GAP_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_ENABLE_LO = 8'h02;
  localparam logic [7:0] ADDRESS_ENABLE_HI = 8'h03;
  localparam logic [7:0] ADDRESS_RESYNC = 8'h04;

  // CARRIER SLICE OUTPUTS
  logic [CARRIERS-1:0][15:0]              carrier_head;
  logic [CARRIERS-1:0]                    head_valid;
  logic [CARRIERS-1:0][WINDOW-1:0][1:0]   slot_state;
  logic [CARRIERS-1:0][WINDOW-1:0][6:0]   slot_length;
  logic [CARRIERS-1:0][1:0]               head_state;
  logic [CARRIERS-1:0]                    head_start;
  logic [CARRIERS-1:0]                    head_end;
  logic [CARRIERS-1:0][1:0]               next_state;
  logic [CARRIERS-1:0]                    next_start;
  logic [CARRIERS-1:0]                    next_end;
  logic [CARRIERS-1:0]                    releasable;
  logic [CARRIERS-1:0]                    orphan;
  logic [CARRIERS-1:0]                    expired;
  logic [CARRIERS-1:0][SLOT_BITS:0]       first_missing;
  logic [CARRIERS-1:0][WINDOW-1:0]        gap_view;
  logic [CARRIERS-1:0][15:0]              carrier_ahead;
  logic [CARRIERS-1:0]                    ahead_live;
  logic [CARRIERS-1:0]                    head_moved;

  // CONFIGURATION
  logic [11:0]         gap_timeout_q;
  logic [11:0]         timeout;
  logic [CARRIERS-1:0] enable_q;
  logic [CARRIERS-1:0] enable_written;
  logic [CARRIERS-1:0] enable_active_q;
  logic [CARRIERS-1:0] clear_request;
  logic [CARRIERS-1:0] clear_pending_q;
  logic [CARRIERS-1:0] open_hold;
  logic                open_valid_q;
  logic [4:0]          open_carrier_q;
  logic [CARRIERS-1:0] open_before;
  logic [CARRIERS-1:0] clear_now;
  logic [CARRIERS-1:0] enable_test;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      enable_written[carrier] = enable_q[carrier];
      if (cfg_valid && cfg_addr == ADDRESS_ENABLE_LO && carrier < 16) begin
        enable_written[carrier] = cfg_data[carrier % 16];
      end
      if (cfg_valid && cfg_addr == ADDRESS_ENABLE_HI && carrier >= 16) begin
        enable_written[carrier] = cfg_data[carrier % 16];
      end
      clear_request[carrier] = enable_q[carrier] & ~enable_written[carrier];
      if (cfg_valid && cfg_addr == ADDRESS_RESYNC && cfg_data[4:0] == 5'(carrier)) begin
        clear_request[carrier] = 1'b1;
      end
      open_hold[carrier] = open_valid & (open_carrier == 5'(carrier));
      open_before[carrier] = open_valid_q & (open_carrier_q == 5'(carrier));
    end
  end

  // A held change is applied from the cycle after the PDU's open drops, and a
  // carrier with a change pending is never offered as releasable.
  assign clear_now = clear_pending_q & ~open_before;
  // Tests see a write from the cycle after it, except on the carrier of the
  // open PDU, whose change is held with the clear.
  assign enable_test = (enable_active_q & open_before) | (enable_q & ~open_before);
  assign timeout = gap_timeout_q == '0 ? 12'd1 : gap_timeout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_timeout_q <= 12'h100;
      enable_q <= '1;
      enable_active_q <= '1;
      clear_pending_q <= '0;
      open_valid_q <= 1'b0;
      open_carrier_q <= '0;
    end else begin
      // A value above the limit is stored as the limit.
      if (cfg_valid && cfg_addr == ADDRESS_GAP_TIMEOUT) begin
        gap_timeout_q <= cfg_data[11:0] > 12'(TIMEOUT_MAX) ? 12'(TIMEOUT_MAX) : cfg_data[11:0];
      end
      enable_q <= enable_written;
      enable_active_q <= (enable_active_q & open_before) | (enable_q & ~open_before);
      clear_pending_q <= (clear_pending_q & open_before) | clear_request;
      open_valid_q <= open_valid;
      open_carrier_q <= open_carrier;
    end
  end

  // TICK PRESCALER
  logic [3:0] prescale_q;
  logic       tick;

  assign tick = &prescale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= '0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
    end
  end

  // TESTS
  // A carrier counts as full by its registered releasable flag, or while its
  // PDU was open in the cycle before. A head PDU longer than the window is
  // kept until every slot is present, so a window that it fills with present
  // and reserved slots counts as full too. The fragment past the window then
  // waits for the last marks rather than being dropped as ahead. A head slot
  // that was reserved in the cycle before counts as full as well, because the
  // release can catch up with the writer, and the head PDU is then releasable
  // only a cycle after its mark and registered a cycle later still.
  logic [CARRIERS-1:0] ready_q;
  logic [CARRIERS-1:0] head_reserved_q;
  logic [CARRIERS-1:0] window_filled;
  logic [CARRIERS-1:0] long_head;
  logic [CARRIERS-1:0] held_q;
  logic [CARRIERS-1:0] skip_select_q;
  logic [CARRIERS-1:0] orphan_select_q;
  logic [CARRIERS-1:0] moving;
  logic [CARRIERS-1:0] full;
  logic [2:0]          a_result;
  logic [2:0]          b_result;
  logic                a_held;
  logic                b_held;
  logic                a_headless;
  logic                b_headless;
  logic                a_first;
  logic                b_first;

  // A carrier whose gap timer has run out takes no fragment until its skip,
  // because tests at full rate would otherwise keep it from ever falling quiet.
  assign moving = clear_now | skip_select_q | orphan_select_q | expired;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      long_head[carrier] = (head_state[carrier] == PRESENT) & head_start[carrier] & ~head_end[carrier];
      window_filled[carrier] = long_head[carrier];
      for (int slot = 0; slot < WINDOW; slot++) begin
        window_filled[carrier] = window_filled[carrier] & (slot_state[carrier][slot][1] ^ slot_state[carrier][slot][0]);
      end
    end
  end

  assign full = ready_q | open_before | window_filled | head_reserved_q;

  // Path A's frames behind a held change wait for it, but path B's do not, so
  // that the open PDU can still finish on its copies.
  gd_sb_test #(
    .CARRIERS        (CARRIERS)
  ) u_test_a (
    .carrier         (a_tst_carrier),
    .counter         (a_tst_counter),
    .head            (carrier_head),
    .head_valid      (head_valid),
    .enable          (enable_test),
    .moving          (moving),
    .pending         (clear_pending_q),
    .full            (full),
    .slot_state      (slot_state),
    .adv_valid       (adv_valid),
    .adv_carrier     (adv_carrier),
    .result          (a_result),
    .held            (a_held),
    .headless        (a_headless),
    .first           (a_first)
  );

  gd_sb_test #(
    .CARRIERS        (CARRIERS)
  ) u_test_b (
    .carrier         (b_tst_carrier),
    .counter         (b_tst_counter),
    .head            (carrier_head),
    .head_valid      (head_valid),
    .enable          (enable_test),
    .moving          (moving),
    .pending         ('0),
    .full            (full),
    .slot_state      (slot_state),
    .adv_valid       (adv_valid),
    .adv_carrier     (adv_carrier),
    .result          (b_result),
    .held            (b_held),
    .headless        (b_headless),
    .first           (b_first)
  );

  // Path B is judged after path A's reservation of the same carrier.
  logic same_carrier;

  assign same_carrier = a_tst_valid & (a_tst_carrier == b_tst_carrier);
  assign a_tst_result = a_result;

  always_comb begin
    b_tst_result = b_result;
    if (same_carrier && b_result == ACCEPT) begin
      if (a_tst_counter == b_tst_counter) begin
        b_tst_result = DUPLICATE;
      end else if (b_headless) begin
        b_tst_result = RETRY;
      end
    end
  end

  // TEST EFFECTS
  logic                a_accept;
  logic                b_accept;
  logic                a_ahead;
  logic                b_ahead;
  logic [WINDOW-1:0]   a_test_slot;
  logic [WINDOW-1:0]   b_test_slot;
  logic [CARRIERS-1:0] a_test_hit;
  logic [CARRIERS-1:0] b_test_hit;
  logic [CARRIERS-1:0] a_reserve;
  logic [CARRIERS-1:0] b_reserve;
  logic [CARRIERS-1:0] a_head_load;
  logic [CARRIERS-1:0] b_head_load;
  logic [CARRIERS-1:0] held_set;

  assign a_accept = a_tst_valid & (a_tst_result == ACCEPT);
  assign b_accept = b_tst_valid & (b_tst_result == ACCEPT);
  assign a_ahead = a_tst_valid & (a_tst_result == AHEAD);
  assign b_ahead = b_tst_valid & (b_tst_result == AHEAD);

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      a_test_slot[slot] = a_tst_counter[SLOT_BITS-1:0] == SLOT_BITS'(slot);
      b_test_slot[slot] = b_tst_counter[SLOT_BITS-1:0] == SLOT_BITS'(slot);
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      a_test_hit[carrier] = a_tst_carrier == 5'(carrier);
      b_test_hit[carrier] = b_tst_carrier == 5'(carrier);
      a_reserve[carrier] = a_accept & a_test_hit[carrier];
      b_reserve[carrier] = b_accept & b_test_hit[carrier];
      a_head_load[carrier] = a_tst_valid & a_first & a_test_hit[carrier];
      b_head_load[carrier] = b_tst_valid & b_first & b_test_hit[carrier] & ~same_carrier;
      held_set[carrier] = (a_tst_valid & a_held & a_test_hit[carrier]) | (b_tst_valid & b_held & b_test_hit[carrier]);
    end
  end

  // MARKS
  logic [WINDOW-1:0]   a_mark_slot;
  logic [WINDOW-1:0]   b_mark_slot;
  logic [CARRIERS-1:0] a_mark;
  logic [CARRIERS-1:0] b_mark;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      a_mark_slot[slot] = a_mrk_slot == SLOT_BITS'(slot);
      b_mark_slot[slot] = b_mrk_slot == SLOT_BITS'(slot);
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      a_mark[carrier] = a_mrk_valid & (a_mrk_carrier == 5'(carrier));
      b_mark[carrier] = b_mrk_valid & (b_mrk_carrier == 5'(carrier));
    end
  end

  // HEAD MOVES
  logic [CARRIERS-1:0] advance;
  logic [CARRIERS-1:0] skip_now;
  logic [CARRIERS-1:0] orphan_now;
  logic [CARRIERS-1:0] touched;
  logic [CARRIERS-1:0] touched_q;
  logic [CARRIERS-1:0] expired_q;
  logic [CARRIERS-1:0] open_moved;
  logic [CARRIERS-1:0] open_moved_q;
  logic [CARRIERS-1:0] ahead_seen;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      advance[carrier] = adv_valid & (adv_carrier == 5'(carrier));
    end
  end

  // A skip is chosen from an expiry seen two cycles before it is made, on
  // conditions of the cycle before that, and planned from the state one cycle
  // before it is made. So it needs the carrier's slots and head, and the open
  // PDU, left alone over those cycles. A carrier that expires cannot be opened
  // meanwhile, because it is not releasable.
  // Only the carriers that the open PDU leaves or enters count as moved.
  assign open_moved = open_hold ^ open_before;
  assign skip_now = skip_select_q & ~touched_q & ~clear_now & ~open_moved_q;

  // An orphan head slot has no S, so its carrier cannot be opened meanwhile.
  assign orphan_now = orphan_select_q & orphan & ~clear_now & ~skip_now & ~open_before;
  // An ahead test counts again in the cycle after it, because the ahead flag
  // that it sets one cycle later can make the head PDU releasable.
  assign touched = a_reserve | b_reserve | a_head_load | b_head_load | a_mark | b_mark | head_moved
    | ({CARRIERS{a_ahead}} & a_test_hit) | ({CARRIERS{b_ahead}} & b_test_hit) | ahead_seen;

  // SKIP AND ORPHAN CHOICE, LOWEST CARRIER FIRST
  logic [CARRIERS-1:0]     skip_candidate;
  logic [CARRIERS-1:0]     skip_earlier;
  logic [CARRIERS-1:0]     skip_next;
  logic [CARRIERS-1:0]     orphan_candidate;
  logic [CARRIERS-1:0]     orphan_earlier;
  logic [CARRIERS-1:0]     orphan_next;
  logic [CARRIER_BITS-1:0] skip_index_next;
  logic [CARRIER_BITS-1:0] skip_index_q;
  logic [WINDOW-1:0]       skip_gap_next;
  logic [WINDOW-1:0]       skip_gap_q;
  logic [SLOT_BITS:0]      skip_missing_next;
  logic [SLOT_BITS:0]      skip_missing_q;

  assign skip_candidate = expired_q & ~skip_now & ~clear_now;
  assign orphan_candidate = orphan & ~open_before & ~clear_now;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_lowest
    if (carrier == 0) begin : g_first
      assign skip_earlier[carrier] = 1'b0;
      assign orphan_earlier[carrier] = 1'b0;
    end else begin : g_later
      assign skip_earlier[carrier] = |skip_candidate[carrier-1:0];
      assign orphan_earlier[carrier] = |orphan_candidate[carrier-1:0];
    end
  end

  assign skip_next = skip_candidate & ~skip_earlier;
  assign orphan_next = orphan_candidate & ~orphan_earlier;

  always_comb begin
    skip_index_next = '0;
    skip_gap_next = '0;
    skip_missing_next = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (skip_next[carrier]) begin
        skip_index_next = skip_index_next | CARRIER_BITS'(carrier);
        skip_gap_next = skip_gap_next | gap_view[carrier];
        skip_missing_next = skip_missing_next | first_missing[carrier];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_select_q <= '0;
      skip_index_q <= '0;
      skip_gap_q <= '0;
      skip_missing_q <= '0;
      orphan_select_q <= '0;
      touched_q <= '0;
      expired_q <= '0;
      open_moved_q <= '0;
    end else begin
      skip_select_q <= skip_next;
      skip_index_q <= skip_index_next;
      skip_gap_q <= skip_gap_next;
      skip_missing_q <= skip_missing_next;
      orphan_select_q <= orphan_next;
      touched_q <= touched;
      expired_q <= expired & ~touched_q & ~touched & ~open_moved;
      open_moved_q <= open_moved;
    end
  end

  assign abort_valid = |(skip_now & open_before);
  assign abort_carrier = 5'(skip_index_q);

  // AHEAD COUNTERS
  // An ahead counter is recorded in the cycle after its test, against the
  // head of that cycle. Its test counts as a change of the carrier, so no skip
  // of that carrier is made in that cycle. Index 0 is path A, 1 is path B.
  logic [1:0]                   ahead_seen_q;
  logic [1:0][CARRIER_BITS-1:0] ahead_index_q;
  logic [1:0][15:0]             ahead_counter_q;
  logic [1:0]                   ahead_record;
  logic [1:0][15:0]             ahead_distance;
  logic [1:0][15:0]             ahead_gain;
  logic                         ahead_both;
  logic [15:0]                  ahead_step;
  logic                         b_newer;
  logic [CARRIERS-1:0]          ahead_load;
  logic [CARRIERS-1:0]          ahead_from_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_seen_q <= '0;
      ahead_index_q <= '0;
      ahead_counter_q <= '0;
    end else begin
      ahead_seen_q <= {b_ahead, a_ahead};
      ahead_index_q <= {b_tst_carrier[CARRIER_BITS-1:0], a_tst_carrier[CARRIER_BITS-1:0]};
      ahead_counter_q <= {b_tst_counter, a_tst_counter};
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      ahead_distance[port] = ahead_counter_q[port] - carrier_head[ahead_index_q[port]];
      ahead_gain[port] = ahead_counter_q[port] - carrier_ahead[ahead_index_q[port]];
      ahead_record[port] = ahead_seen_q[port] & ~clear_now[ahead_index_q[port]];
      if (ahead_distance[port][15] || ahead_distance[port][15:SLOT_BITS] == '0) begin
        ahead_record[port] = 1'b0;
      end
      if ((advance[ahead_index_q[port]] || orphan_now[ahead_index_q[port]]) && ahead_distance[port] == 16'(WINDOW)) begin
        ahead_record[port] = 1'b0;
      end
      if (ahead_live[ahead_index_q[port]] && (ahead_gain[port][15] || ahead_gain[port] == '0)) begin
        ahead_record[port] = 1'b0;
      end
    end
  end

  assign ahead_both = ahead_record[0] & ahead_record[1] & (ahead_index_q[0] == ahead_index_q[1]);
  assign ahead_step = ahead_counter_q[1] - ahead_counter_q[0];
  assign b_newer = ~ahead_step[15] & (ahead_step != '0);

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      ahead_from_b[carrier] = ahead_record[1] & (ahead_index_q[1] == CARRIER_BITS'(carrier)) & ~(ahead_both & ~b_newer);
      ahead_load[carrier] = (ahead_record[0] & (ahead_index_q[0] == CARRIER_BITS'(carrier)) & ~(ahead_both & b_newer)) | ahead_from_b[carrier];
      ahead_seen[carrier] = (ahead_seen_q[0] & (ahead_index_q[0] == CARRIER_BITS'(carrier)))
        | (ahead_seen_q[1] & (ahead_index_q[1] == CARRIER_BITS'(carrier)));
    end
  end

  // GAP SKIP OF THE CHOSEN CARRIER
  logic [15:0]           skip_from;
  logic [SLOT_BITS-1:0]  skip_gap_first;
  logic [15:0]           skip_head;
  logic [SLOT_BITS-1:0]  skip_step;
  logic                  skip_all;
  logic [WINDOW-1:0]     skip_free;
  logic [WINDOW-1:0]     skip_passed;
  logic [WINDOW-1:0]     skip_gap_earlier;

  assign skip_from = carrier_head[skip_index_q];

  for (genvar offset = 0; offset < WINDOW; offset++) begin : g_gap_first
    if (offset == 0) begin : g_head
      assign skip_gap_earlier[offset] = 1'b0;
    end else begin : g_later
      assign skip_gap_earlier[offset] = |skip_gap_q[offset-1:0];
    end
  end

  always_comb begin
    skip_gap_first = '0;
    for (int offset = 0; offset < WINDOW; offset++) begin
      if (skip_gap_q[offset] && !skip_gap_earlier[offset]) begin
        skip_gap_first = skip_gap_first | SLOT_BITS'(offset);
      end
    end
  end

  logic [SLOT_BITS:0]    skip_move;
  logic [SLOT_BITS:0]    skip_sum;
  logic [15:SLOT_BITS]   skip_from_high_next;

  assign skip_move = |skip_gap_q ? {1'b0, skip_gap_first} : skip_missing_q;
  assign skip_sum = (SLOT_BITS+1)'(skip_from[SLOT_BITS-1:0]) + skip_move;
  assign skip_from_high_next = skip_from[15:SLOT_BITS] + (16 - SLOT_BITS)'(1);

  always_comb begin
    skip_head = {skip_sum[SLOT_BITS] ? skip_from_high_next : skip_from[15:SLOT_BITS], skip_sum[SLOT_BITS-1:0]};
    skip_step = skip_move[SLOT_BITS-1:0];
    skip_all = skip_move[SLOT_BITS];
    // Every counter from the end of the window up to the recorded ahead
    // counter has been dropped as ahead, so the head moves past all of them
    // and the carrier takes the fragments that follow at once.
    if (ahead_live[skip_index_q]) begin
      skip_head = carrier_ahead[skip_index_q] + 16'd1;
      skip_step = '0;
      skip_all = 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      skip_passed[slot] = skip_all | (SLOT_BITS'(SLOT_BITS'(slot) - skip_from[SLOT_BITS-1:0]) < skip_step);
      skip_free[slot] = skip_passed[slot] | skip_missing_q[SLOT_BITS];
      if (SLOT_BITS'(SLOT_BITS'(slot) - skip_from[SLOT_BITS-1:0]) < skip_missing_q[SLOT_BITS-1:0]) begin
        skip_free[slot] = 1'b1;
      end
    end
  end

  // CARRIER SLICES
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    gd_sb_carrier #(
      .WINDOW          (WINDOW)
    ) u_carrier (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .a_test          (a_tst_valid & a_test_hit[carrier]),
      .b_test          (b_tst_valid & b_test_hit[carrier]),
      .a_reserve       (a_reserve[carrier]),
      .b_reserve       (b_reserve[carrier]),
      .a_reserve_slot  (a_test_slot),
      .b_reserve_slot  (b_test_slot),
      .a_head_load     (a_head_load[carrier]),
      .b_head_load     (b_head_load[carrier]),
      .a_counter       (a_tst_counter),
      .b_counter       (b_tst_counter),
      .a_mark          (a_mark[carrier]),
      .a_mark_slot     (a_mark_slot),
      .a_mark_drop     (a_mrk_drop),
      .a_mark_length   (a_mrk_length),
      .a_mark_start    (a_mrk_s),
      .a_mark_end      (a_mrk_e),
      .b_mark          (b_mark[carrier]),
      .b_mark_slot     (b_mark_slot),
      .b_mark_drop     (b_mrk_drop),
      .b_mark_length   (b_mrk_length),
      .b_mark_start    (b_mrk_s),
      .b_mark_end      (b_mrk_e),
      .advance         (advance[carrier]),
      .orphan_free     (orphan_now[carrier]),
      .skip            (skip_now[carrier]),
      .clear           (clear_now[carrier]),
      .skip_free       (skip_free),
      .skip_passed     (skip_passed),
      .skip_head       (skip_head),
      .ahead_load      (ahead_load[carrier]),
      .ahead_seen      (ahead_seen[carrier]),
      .ahead_value     (ahead_from_b[carrier] ? ahead_counter_q[1] : ahead_counter_q[0]),
      .tick            (tick),
      .timeout         (timeout),
      .open_hold       (open_hold[carrier]),
      .head            (carrier_head[carrier]),
      .head_valid      (head_valid[carrier]),
      .slot_state      (slot_state[carrier]),
      .slot_length     (slot_length[carrier]),
      .head_state      (head_state[carrier]),
      .head_start      (head_start[carrier]),
      .head_end        (head_end[carrier]),
      .next_state      (next_state[carrier]),
      .next_start      (next_start[carrier]),
      .next_end        (next_end[carrier]),
      .releasable      (releasable[carrier]),
      .orphan          (orphan[carrier]),
      .expired         (expired[carrier]),
      .first_missing   (first_missing[carrier]),
      .gap_view        (gap_view[carrier]),
      .ahead           (carrier_ahead[carrier]),
      .ahead_live      (ahead_live[carrier]),
      .head_moved      (head_moved[carrier])
    );
  end

  // RELEASE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      head_reserved_q <= '0;
      held_q <= '0;
    end else begin
      ready_q <= releasable & ~clear_pending_q;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        head_reserved_q[carrier] <= head_valid[carrier] & (head_state[carrier] == RESERVED);
      end
      held_q <= (held_q & ~head_moved) | held_set;
    end
  end

  assign ready_vec = ready_q;
  assign held_vec = held_q;
  assign pending_vec = clear_pending_q;

  // QUERY
  logic [CARRIER_BITS-1:0]  query_index;
  logic [WINDOW-1:0][6:0]   query_length;
  logic [SLOT_BITS-1:0]     query_slot;

  assign query_index = q_carrier[CARRIER_BITS-1:0];
  assign query_length = slot_length[query_index];
  assign query_slot = carrier_head[query_index][SLOT_BITS-1:0];
  // While the release advances the queried head from a flop, it asks whether
  // the slot after the head holds a whole PDU. The select is early, so it is
  // folded into the carrier choice ahead of the deep releasable flags.
  logic [CARRIERS-1:0] query_hot;
  logic [CARRIERS-1:0] next_whole;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      query_hot[carrier] = (query_index == CARRIER_BITS'(carrier)) & ~clear_pending_q[carrier];
      next_whole[carrier] = (next_state[carrier] == PRESENT) & next_start[carrier] & next_end[carrier];
    end
  end

  assign q_releasable = |(query_hot & {CARRIERS{~q_after_head}} & releasable)
                      | |(query_hot & {CARRIERS{q_after_head}} & next_whole);
  assign q_head_valid = head_valid[query_index];
  assign q_head = carrier_head[query_index];
  assign q_head_state = head_state[query_index];
  assign q_head_length = query_length[query_slot];
  assign q_head_s = head_start[query_index];
  assign q_head_e = head_end[query_index];
  assign q_next_state = next_state[query_index];
  assign q_next_length = query_length[query_slot + SLOT_BITS'(1)];
  assign q_next_s = next_start[query_index];
  assign q_next_e = next_end[query_index];

  logic unused_bits;

  assign unused_bits = ^{cfg_data[23:16], q_carrier[4], a_headless};

  // INTERFACE CHECKS
  logic [CARRIER_BITS-1:0] advance_index;
  logic [CARRIER_BITS-1:0] a_mark_index;
  logic [CARRIER_BITS-1:0] b_mark_index;

  assign advance_index = adv_carrier[CARRIER_BITS-1:0];
  assign a_mark_index = a_mrk_carrier[CARRIER_BITS-1:0];
  assign b_mark_index = b_mrk_carrier[CARRIER_BITS-1:0];

  advance_present: assert property (@(posedge clk) disable iff (!rst_n)
    adv_valid |-> head_state[advance_index] == PRESENT);
  a_mark_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    a_mrk_valid |-> slot_state[a_mark_index][a_mrk_slot][0] == RESERVED[0]);
  b_mark_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    b_mrk_valid |-> slot_state[b_mark_index][b_mrk_slot][0] == RESERVED[0]);
  // Mover A tests nothing in the cycle of a write, so its first test after a
  // held change already sees the pending flag.
  config_apart: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_valid |-> !a_tst_valid);
  marks_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_mrk_valid && b_mrk_valid && a_mrk_carrier == b_mrk_carrier && a_mrk_slot == b_mrk_slot));

endmodule
