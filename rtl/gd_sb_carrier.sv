// One carrier of the scoreboard: its window of slots, head, ahead counter and gap timer.
module gd_sb_carrier #(
  parameter  int WINDOW = 16,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // tests and reservations
  input  logic                        a_test,
  input  logic                        b_test,
  input  logic                        a_reserve,
  input  logic                        b_reserve,
  input  logic [WINDOW-1:0]           a_reserve_slot,
  input  logic [WINDOW-1:0]           b_reserve_slot,
  input  logic                        a_head_load,
  input  logic                        b_head_load,
  input  logic [15:0]                 a_counter,
  input  logic [15:0]                 b_counter,
  // marks
  input  logic                        a_mark,
  input  logic [WINDOW-1:0]           a_mark_slot,
  input  logic                        a_mark_drop,
  input  logic [6:0]                  a_mark_length,
  input  logic                        a_mark_start,
  input  logic                        a_mark_end,
  input  logic                        b_mark,
  input  logic [WINDOW-1:0]           b_mark_slot,
  input  logic                        b_mark_drop,
  input  logic [6:0]                  b_mark_length,
  input  logic                        b_mark_start,
  input  logic                        b_mark_end,
  // head moves
  input  logic                        advance,
  input  logic                        orphan_free,
  input  logic                        skip,
  input  logic                        clear,
  input  logic [WINDOW-1:0]           skip_free,
  input  logic [WINDOW-1:0]           skip_passed,
  input  logic [15:0]                 skip_head,
  // ahead counter
  input  logic                        ahead_load,
  input  logic                        ahead_seen,
  input  logic [15:0]                 ahead_value,
  // gap timer
  input  logic                        tick,
  input  logic [11:0]                 timeout,
  input  logic                        open_hold,
  // state and window facts
  output logic [15:0]                 head,
  output logic                        head_valid,
  output logic [WINDOW-1:0][1:0]      slot_state,
  output logic [WINDOW-1:0][6:0]      slot_length,
  output logic [1:0]                  head_state,
  output logic                        head_start,
  output logic                        head_end,
  output logic [1:0]                  next_state,
  output logic                        next_start,
  output logic                        next_end,
  output logic                        releasable,
  output logic                        orphan,
  output logic                        expired,
  output logic [SLOT_BITS:0]          first_missing,
  output logic [WINDOW-1:0]           gap_view,
  output logic [15:0]                 ahead,
  output logic                        ahead_live,
  output logic                        head_moved
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;
  localparam logic [1:0] STALE = 2'd3;
  localparam int SLICE = 8;

  logic [WINDOW-1:0][1:0] state_q;
  logic [WINDOW-1:0][1:0] state_next;
  logic [WINDOW-1:0][6:0] length_q;
  logic [WINDOW-1:0]      start_q;
  logic [WINDOW-1:0]      end_q;
  logic [15:0]            head_q;
  logic                   head_valid_q;
  logic [15:0]            ahead_q;
  logic                   ahead_valid_q;
  logic [11:0]            timer_q;
  logic [SLOT_BITS:0]     first_missing_q;

  assign head = head_q;
  assign head_valid = head_valid_q;
  assign slot_state = state_q;
  assign slot_length = length_q;
  assign ahead = ahead_q;
  assign ahead_live = ahead_valid_q;

  // WINDOW SEEN FROM THE HEAD
  // The rotation carries S or E of each slot as one bit. S and E apart are
  // needed only for the head and the slot after it, which take them straight
  // from the slots, and the rotation keeps its size.
  logic [WINDOW-1:0][2:0]   slot_code;
  logic [2*WINDOW-1:0][2:0] slot_code_twice;
  logic [WINDOW-1:0][2:0]   view;
  logic [WINDOW-1:0]        view_empty;
  logic [WINDOW-1:0]        view_filled;
  logic [WINDOW-1:0]        view_present;
  logic [WINDOW-1:0]        view_marked;
  logic [SLOT_BITS-1:0]     head_index;
  logic [SLOT_BITS-1:0]     next_index;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_code[slot] = {state_q[slot], start_q[slot] | end_q[slot]};
    end
  end

  assign head_index = head_q[SLOT_BITS-1:0];
  assign next_index = head_index + SLOT_BITS'(1);
  assign slot_code_twice = {slot_code, slot_code};
  assign view = slot_code_twice[head_index +: WINDOW];

  always_comb begin
    for (int offset = 0; offset < WINDOW; offset++) begin
      view_empty[offset] = view[offset][2:1] == EMPTY;
      view_filled[offset] = view[offset][2:1] == RESERVED || view[offset][2:1] == PRESENT;
      view_present[offset] = view[offset][2:1] == PRESENT;
      view_marked[offset] = view[offset][0];
    end
  end

  assign head_state = view[0][2:1];
  assign head_start = start_q[head_index];
  assign head_end = end_q[head_index];
  assign next_state = view[1][2:1];
  assign next_start = start_q[next_index];
  assign next_end = end_q[next_index];

  // RELEASABLE HEAD PDU
  // The run of present slots from the head closes the PDU at a slot with E,
  // or at a later slot with S. Run and close are found by a tree of pairs,
  // because the flag feeds the release's carrier choice.
  logic [SLOT_BITS:0][WINDOW-1:0] run_whole;
  logic [SLOT_BITS:0][WINDOW-1:0] run_closed;

  always_comb begin
    run_whole = '0;
    run_closed = '0;
    run_whole[0] = view_present;
    run_closed[0] = view_present & {view_marked[WINDOW-1:1], head_end};
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int pair = 0; pair < (WINDOW >> (level + 1)); pair++) begin
        run_whole[level+1][pair] = run_whole[level][2*pair] & run_whole[level][2*pair+1];
        run_closed[level+1][pair] = run_closed[level][2*pair] | (run_whole[level][2*pair] & run_closed[level][2*pair+1]);
      end
    end
  end

  // A PDU with no end in the window while traffic has run past it cannot
  // complete there, so it is streamed up to its gap.
  logic [WINDOW-1:0] slot_reserved;
  logic              past_window;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_reserved[slot] = state_q[slot] == RESERVED;
    end
  end

  assign past_window = ahead_valid_q & ~|slot_reserved & ~|run_closed[0];
  assign releasable = view_present[0] & head_start & (run_closed[SLOT_BITS][0] | run_whole[SLOT_BITS][0] | past_window);
  assign orphan = head_valid_q & view_present[0] & ~head_start;

  // FIRST MISSING AND THE GAP
  logic [WINDOW-1:0] empty_before;

  for (genvar offset = 0; offset < WINDOW; offset++) begin : g_gap
    if (offset == 0) begin : g_head
      assign empty_before[offset] = 1'b0;
    end else begin : g_later
      assign empty_before[offset] = |view_empty[offset-1:0];
    end
  end

  assign gap_view = view_filled & empty_before;

  // Lowest empty offset by a tree of pairs, WINDOW when none.
  logic [SLOT_BITS:0]                                missing_now;
  logic [SLOT_BITS:0][WINDOW-1:0]                    missing_found;
  logic [SLOT_BITS:0][WINDOW-1:0][SLOT_BITS-1:0]     missing_offset;

  always_comb begin
    missing_found = '0;
    missing_offset = '0;
    missing_found[0] = view_empty;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int pair = 0; pair < (WINDOW >> (level + 1)); pair++) begin
        missing_found[level+1][pair] = missing_found[level][2*pair] | missing_found[level][2*pair+1];
        if (missing_found[level][2*pair]) begin
          missing_offset[level+1][pair] = missing_offset[level][2*pair];
        end else begin
          missing_offset[level+1][pair] = missing_offset[level][2*pair+1] | SLOT_BITS'(1 << level);
        end
      end
    end
  end

  assign missing_now = missing_found[SLOT_BITS][0] ? {1'b0, missing_offset[SLOT_BITS][0]} : (SLOT_BITS+1)'(WINDOW);
  assign first_missing = first_missing_q;

  // GAP TIMER
  // The timer restarts one cycle after its conditions stop or the first
  // missing slot changes, and expiry is judged on the conditions of the
  // cycle before.
  logic running;
  logic running_q;
  logic missing_moved_q;

  assign running = head_valid_q & (open_hold ? ~view_present[0] : (~releasable & (|gap_view | ahead_live)));
  assign expired = running_q & ~missing_moved_q & (timer_q == '0);
  assign head_moved = clear | skip | advance | orphan_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= '0;
      running_q <= 1'b0;
      first_missing_q <= '0;
      missing_moved_q <= 1'b0;
    end else begin
      running_q <= running;
      first_missing_q <= missing_now;
      missing_moved_q <= missing_now != first_missing_q;
      if (head_moved || missing_moved_q || !running_q) begin
        timer_q <= timeout;
      end else if (tick && timer_q != '0) begin
        timer_q <= timer_q - 12'd1;
      end
    end
  end

  // HEAD AND AHEAD COUNTER
  logic [15-SLOT_BITS:0] head_high_next;
  logic                  ahead_at_edge;
  logic [15:0]           head_step;
  logic [15:0]           head_next;
  logic                  head_valid_next;
  logic                  take_skip;
  logic                  take_step;
  logic                  take_a;
  logic                  take_b;
  logic                  take_none;

  assign head_high_next = head_q[15:SLOT_BITS] + (16 - SLOT_BITS)'(1);
  assign ahead_at_edge = ahead_q == {head_high_next, head_q[SLOT_BITS-1:0]};
  assign take_skip = ~clear & skip;
  assign take_step = ~clear & ~skip & (advance | orphan_free);
  assign take_a = a_head_load;
  assign take_b = b_head_load & ~a_head_load;
  assign take_none = ~take_skip & ~take_step & ~take_a & ~take_b;
  assign head_valid_next = ~clear & (head_valid_q | a_head_load | b_head_load);

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_step
    if (bit_index == 0) begin : g_low
      assign head_step[bit_index] = ~head_q[bit_index];
    end else begin : g_high
      assign head_step[bit_index] = head_q[bit_index] ^ &head_q[bit_index-1:0];
    end
  end

  // Loads come only for a carrier without head, which never moves.
  always_comb begin
    head_next = {16{take_skip}} & skip_head;
    head_next = head_next | ({16{take_step}} & head_step);
    head_next = head_next | ({16{take_a}} & a_counter);
    head_next = head_next | ({16{take_b}} & b_counter);
    head_next = head_next | ({16{take_none}} & head_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      head_q <= head_next;
      head_valid_q <= head_valid_next;
    end
  end

  // The ahead counter changes only on these events. A load needs an ahead
  // test of this carrier in the cycle before, which is taken straight from its
  // register rather than through the load's own conditions.
  logic ahead_enable;
  logic ahead_clock;

  assign ahead_enable = clear | skip | ahead_seen | advance | orphan_free;

  gd_clock_gate ahead_gate (
    .clk       (clk),
    .enable    (ahead_enable),
    .scan_en   (scan_en),
    .clk_gated (ahead_clock)
  );

  always_ff @(posedge ahead_clock or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q <= '0;
      ahead_valid_q <= 1'b0;
    end else begin
      if (clear) begin
        ahead_valid_q <= 1'b0;
      end else if (skip) begin
        ahead_valid_q <= 1'b0;
      end else if (ahead_load) begin
        ahead_q <= ahead_value;
        ahead_valid_q <= 1'b1;
      end else if ((advance || orphan_free) && ahead_at_edge) begin
        ahead_valid_q <= 1'b0;
      end
    end
  end

  // SLOT STATES
  logic [WINDOW-1:0] head_slot;
  logic [WINDOW-1:0] mark_hit;
  logic [WINDOW-1:0] mark_drop;
  logic [WINDOW-1:0] reserve_hit;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      head_slot[slot] = head_q[SLOT_BITS-1:0] == SLOT_BITS'(slot);
      mark_hit[slot] = (a_mark & a_mark_slot[slot]) | (b_mark & b_mark_slot[slot]);
      mark_drop[slot] = (a_mark & a_mark_slot[slot] & a_mark_drop) | (b_mark & b_mark_slot[slot] & b_mark_drop);
      reserve_hit[slot] = (a_reserve & a_reserve_slot[slot]) | (b_reserve & b_reserve_slot[slot]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      state_next[slot] = state_q[slot];
      if (clear) begin
        if (state_q[slot] == PRESENT) begin
          state_next[slot] = EMPTY;
        end else if (state_q[slot] == RESERVED) begin
          state_next[slot] = STALE;
        end
      end else if (skip) begin
        if (state_q[slot] == PRESENT && skip_free[slot]) begin
          state_next[slot] = EMPTY;
        end else if (state_q[slot] == RESERVED && skip_passed[slot]) begin
          state_next[slot] = STALE;
        end
      end else if ((advance || orphan_free) && head_slot[slot] && state_q[slot] == PRESENT) begin
        state_next[slot] = EMPTY;
      end
      if (mark_hit[slot]) begin
        if (state_next[slot] == STALE || (state_next[slot] == RESERVED && mark_drop[slot])) begin
          state_next[slot] = EMPTY;
        end else if (state_next[slot] == RESERVED) begin
          state_next[slot] = PRESENT;
        end
      end
      if (reserve_hit[slot]) begin
        state_next[slot] = RESERVED;
      end
    end
  end

  // SLOT STATE GATES
  // A test of the slot by either path opens its slice whatever the result, so
  // the enable does not wait for the test, which reads the slot states.
  logic [WINDOW-1:0] slot_touched;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_touched[slot] = (a_test & a_reserve_slot[slot]) | (b_test & b_reserve_slot[slot]) | mark_hit[slot]
        | ((advance | orphan_free) & head_slot[slot]);
    end
  end

  for (genvar slice = 0; slice < WINDOW / SLICE; slice++) begin : g_slice
    logic                  state_enable;
    logic                  state_clock;
    logic [SLICE-1:0][1:0] state_slice_q;

    assign state_enable = clear | skip | (|slot_touched[slice*SLICE +: SLICE]);
    assign state_q[slice*SLICE +: SLICE] = state_slice_q;

    gd_clock_gate state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .clk_gated (state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        state_slice_q <= '0;
      end else begin
        state_slice_q <= state_next[slice*SLICE +: SLICE];
      end
    end
  end

  // SLOT PAYLOAD
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
    logic       payload_clock;
    logic [6:0] length_slot_q;
    logic       start_slot_q;
    logic       end_slot_q;

    assign length_q[slot] = length_slot_q;
    assign start_q[slot] = start_slot_q;
    assign end_q[slot] = end_slot_q;

    gd_clock_gate payload_gate (
      .clk       (clk),
      .enable    (mark_hit[slot]),
      .scan_en   (scan_en),
      .clk_gated (payload_clock)
    );

    always_ff @(posedge payload_clock or negedge rst_n) begin
      if (!rst_n) begin
        length_slot_q <= '0;
        start_slot_q <= 1'b0;
        end_slot_q <= 1'b0;
      end else if (a_mark && a_mark_slot[slot]) begin
        length_slot_q <= a_mark_length;
        start_slot_q <= a_mark_start;
        end_slot_q <= a_mark_end;
      end else begin
        length_slot_q <= b_mark_length;
        start_slot_q <= b_mark_start;
        end_slot_q <= b_mark_end;
      end
    end
  end

endmodule
