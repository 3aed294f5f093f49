// Register clock-gating checks, bound into the scoreboard carriers and unit FIFOs beside the sign-off testbench.
`timescale 1ns/1ps

// COUNTS OVER ALL BOUND CHECKERS
package gd_gating_tally;

  typedef enum int {PAYLOAD, STATES, AHEAD, DESCRIPTORS} group_t;

  // causes of a change, counted when one term alone is up
  typedef enum int {BY_CLEAR, BY_SKIP, BY_TEST, BY_MARK, BY_ADVANCE, BY_ORPHAN, BY_SEEN} cause_t;

  longint unsigned checked[4];
  longint unsigned closed[4];
  longint unsigned changed[4];
  longint unsigned alone[4][7];

endpackage

// SCOREBOARD CARRIER
// The previous cycle is kept in flops of the checker, because Verilator mixes
// up $past and $stable between the iterations of a generate loop.
module gd_carrier_gating_checks #(
  parameter int WINDOW = 32,
  parameter int SLICE = 8
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   a_test,
  input logic                   b_test,
  input logic [WINDOW-1:0]      a_reserve_slot,
  input logic [WINDOW-1:0]      b_reserve_slot,
  input logic                   a_mark,
  input logic [WINDOW-1:0]      a_mark_slot,
  input logic [6:0]             a_mark_length,
  input logic                   a_mark_start,
  input logic                   a_mark_end,
  input logic                   b_mark,
  input logic [WINDOW-1:0]      b_mark_slot,
  input logic [6:0]             b_mark_length,
  input logic                   b_mark_start,
  input logic                   b_mark_end,
  input logic                   advance,
  input logic                   orphan_free,
  input logic                   skip,
  input logic                   clear,
  input logic                   ahead_load,
  input logic                   ahead_seen,
  input logic [15:0]            ahead_value,
  input logic                   ahead_at_edge,
  input logic                   ahead_enable,
  input logic [15:0]            ahead_q,
  input logic                   ahead_valid_q,
  input logic [WINDOW-1:0]      head_slot,
  input logic [WINDOW-1:0]      mark_hit,
  input logic [WINDOW-1:0][1:0] state_q,
  input logic [WINDOW-1:0][1:0] state_next,
  input logic [WINDOW-1:0][6:0] length_q,
  input logic [WINDOW-1:0]      start_q,
  input logic [WINDOW-1:0]      end_q
);

  import gd_gating_tally::*;

  logic              started_q;  // one edge seen after reset
  logic [WINDOW-1:0] tested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  assign tested = (a_reserve_slot & {WINDOW{a_test}}) | (b_reserve_slot & {WINDOW{b_test}});

  // SLOT STATES, ONE GATE A SLICE
  // state_next of the carrier is the next-state function of release 1.1.
  for (genvar slice = 0; slice < WINDOW / SLICE; slice++) begin : g_state_check
    logic                  enable;
    logic [SLICE-1:0][1:0] present;
    logic [SLICE-1:0][1:0] loaded;
    logic [SLICE-1:0][1:0] present_q;
    logic [SLICE-1:0][1:0] loaded_q;
    logic                  closed_q;
    logic                  test_term;
    logic                  mark_term;
    logic                  advance_term;
    logic                  orphan_term;

    assign enable = g_slice[slice].state_gate.enable;
    assign present = state_q[slice*SLICE +: SLICE];
    assign loaded = state_next[slice*SLICE +: SLICE];
    assign test_term = |tested[slice*SLICE +: SLICE];
    assign mark_term = |mark_hit[slice*SLICE +: SLICE];
    assign advance_term = advance & (|head_slot[slice*SLICE +: SLICE]);
    assign orphan_term = orphan_free & (|head_slot[slice*SLICE +: SLICE]);

    always_ff @(posedge clk) begin
      present_q <= present;
      loaded_q <= loaded;
      closed_q <= !enable && !scan_en;
    end

    state_closed_holds: assert property (@(posedge clk) disable iff (!rst_n)
      !enable |-> loaded == present)
      else $error("slot states: gate closed, next state %h differs from %h", $sampled(loaded), $sampled(present));
    state_changes_open: assert property (@(posedge clk) disable iff (!rst_n)
      started_q && closed_q |-> present == present_q)
      else $error("slot states: %h changed from %h while the gate was closed", $sampled(present), $sampled(present_q));
    state_loads_next: assert property (@(posedge clk) disable iff (!rst_n)
      started_q |-> present == loaded_q)
      else $error("slot states: %h, not the next state %h", $sampled(present), $sampled(loaded_q));

    always @(posedge clk) begin
      if (rst_n) begin
        checked[STATES]++;
        if (!enable) closed[STATES]++;
        if (loaded != present) begin
          changed[STATES]++;
          if (clear && !skip && !test_term && !mark_term && !advance_term && !orphan_term) alone[STATES][BY_CLEAR]++;
          if (!clear && skip && !test_term && !mark_term && !advance_term && !orphan_term) alone[STATES][BY_SKIP]++;
          if (!clear && !skip && test_term && !mark_term && !advance_term && !orphan_term) alone[STATES][BY_TEST]++;
          if (!clear && !skip && !test_term && mark_term && !advance_term && !orphan_term) alone[STATES][BY_MARK]++;
          if (!clear && !skip && !test_term && !mark_term && advance_term && !orphan_term) alone[STATES][BY_ADVANCE]++;
          if (!clear && !skip && !test_term && !mark_term && !advance_term && orphan_term) alone[STATES][BY_ORPHAN]++;
        end
      end
    end
  end

  // SLOT PAYLOAD, ONE GATE A SLOT
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_payload_check
    logic       enable;
    logic       load_a;
    logic       load_b;
    logic [8:0] present;
    logic [8:0] loaded;
    logic [8:0] present_q;
    logic [8:0] loaded_q;
    logic       closed_q;

    assign enable = g_slot[slot].payload_gate.enable;
    assign load_a = a_mark && a_mark_slot[slot];
    assign load_b = b_mark && b_mark_slot[slot];
    assign present = {length_q[slot], start_q[slot], end_q[slot]};

    // next value as in release 1.1
    always_comb begin
      if (load_a) begin
        loaded = {a_mark_length, a_mark_start, a_mark_end};
      end else if (load_b) begin
        loaded = {b_mark_length, b_mark_start, b_mark_end};
      end else begin
        loaded = present;
      end
    end

    always_ff @(posedge clk) begin
      present_q <= present;
      loaded_q <= loaded;
      closed_q <= !enable && !scan_en;
    end

    payload_closed_holds: assert property (@(posedge clk) disable iff (!rst_n)
      !enable |-> !load_a && !load_b)
      else $error("slot payload: gate closed on a mark of the slot");
    payload_changes_open: assert property (@(posedge clk) disable iff (!rst_n)
      started_q && closed_q |-> present == present_q)
      else $error("slot payload: %h changed from %h while the gate was closed", $sampled(present), $sampled(present_q));
    payload_loads_next: assert property (@(posedge clk) disable iff (!rst_n)
      started_q |-> present == loaded_q)
      else $error("slot payload: %h, not the next value %h", $sampled(present), $sampled(loaded_q));

    always @(posedge clk) begin
      if (rst_n) begin
        checked[PAYLOAD]++;
        if (!enable) closed[PAYLOAD]++;
        if (loaded != present) changed[PAYLOAD]++;
      end
    end
  end

  // AHEAD COUNTER
  logic [16:0] ahead_present;
  logic [16:0] ahead_loaded;
  logic [16:0] ahead_present_q;
  logic [16:0] ahead_loaded_q;
  logic        ahead_closed_q;

  assign ahead_present = {ahead_q, ahead_valid_q};

  // next value as in release 1.1
  always_comb begin
    ahead_loaded = ahead_present;
    if (clear) begin
      ahead_loaded[0] = 1'b0;
    end else if (skip) begin
      ahead_loaded[0] = 1'b0;
    end else if (ahead_load) begin
      ahead_loaded = {ahead_value, 1'b1};
    end else if ((advance || orphan_free) && ahead_at_edge) begin
      ahead_loaded[0] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ahead_present_q <= ahead_present;
    ahead_loaded_q <= ahead_loaded;
    ahead_closed_q <= !ahead_enable && !scan_en;
  end

  ahead_closed_holds: assert property (@(posedge clk) disable iff (!rst_n)
    !ahead_enable |-> ahead_loaded == ahead_present)
    else $error("ahead counter: gate closed, next %h differs from %h", $sampled(ahead_loaded), $sampled(ahead_present));
  ahead_changes_open: assert property (@(posedge clk) disable iff (!rst_n)
    started_q && ahead_closed_q |-> ahead_present == ahead_present_q)
    else $error("ahead counter: %h changed from %h while the gate was closed",
      $sampled(ahead_present), $sampled(ahead_present_q));
  ahead_loads_next: assert property (@(posedge clk) disable iff (!rst_n)
    started_q |-> ahead_present == ahead_loaded_q)
    else $error("ahead counter: %h, not the next value %h", $sampled(ahead_present), $sampled(ahead_loaded_q));

  always @(posedge clk) begin
    if (rst_n) begin
      checked[AHEAD]++;
      if (!ahead_enable) closed[AHEAD]++;
      if (ahead_loaded != ahead_present) begin
        changed[AHEAD]++;
        if (clear && !skip && !ahead_seen && !advance && !orphan_free) alone[AHEAD][BY_CLEAR]++;
        if (!clear && skip && !ahead_seen && !advance && !orphan_free) alone[AHEAD][BY_SKIP]++;
        if (!clear && !skip && ahead_seen && !advance && !orphan_free) alone[AHEAD][BY_SEEN]++;
        if (!clear && !skip && !ahead_seen && advance && !orphan_free) alone[AHEAD][BY_ADVANCE]++;
        if (!clear && !skip && !ahead_seen && !advance && orphan_free) alone[AHEAD][BY_ORPHAN]++;
      end
    end
  end

endmodule

// UNIT FIFO DESCRIPTORS, ONE GATE AN ENTRY
module gd_fifo_gating_checks (
  input logic        wr_clk,
  input logic        wr_rst_n,
  input logic        scan_en,
  input logic        push,
  input logic [30:0] push_data,
  input logic [5:0]  wr_binary,
  input logic [30:0] descriptors [32]
);

  import gd_gating_tally::*;

  logic started_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  for (genvar unit = 0; unit < 32; unit++) begin : g_entry_check
    logic        enable;
    logic        load;
    logic [30:0] loaded;
    logic [30:0] present_q;
    logic [30:0] loaded_q;
    logic        closed_q;

    assign enable = g_entry[unit].entry_gate.enable;
    assign load = push && wr_binary[4:0] == 5'(unit);
    assign loaded = load ? push_data : descriptors[unit];

    always_ff @(posedge wr_clk) begin
      present_q <= descriptors[unit];
      loaded_q <= loaded;
      closed_q <= !enable && !scan_en;
    end

    entry_closed_holds: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
      !enable |-> !load)
      else $error("descriptor: gate closed on a push to the entry");
    entry_changes_open: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
      started_q && closed_q |-> descriptors[unit] == present_q)
      else $error("descriptor: %h changed from %h while the gate was closed",
        $sampled(descriptors[unit]), $sampled(present_q));
    entry_loads_next: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
      started_q |-> descriptors[unit] == loaded_q)
      else $error("descriptor: %h, not the next value %h", $sampled(descriptors[unit]), $sampled(loaded_q));

    always @(posedge wr_clk) begin
      if (wr_rst_n) begin
        checked[DESCRIPTORS]++;
        if (!enable) closed[DESCRIPTORS]++;
        if (loaded != descriptors[unit]) changed[DESCRIPTORS]++;
      end
    end
  end

endmodule

// SUMMARY
// It is bound into the one scoreboard, so that it prints once a run and a
// flat netlist, which has none of the checked modules, prints nothing.
module gd_gating_summary;

  import gd_gating_tally::*;

  final begin
    $display("GATING slot payload: %0d slot edges checked, gate closed at %0d, %0d changes",
      checked[PAYLOAD], closed[PAYLOAD], changed[PAYLOAD]);
    $display("GATING slot states: %0d slice edges checked, gate closed at %0d, %0d changes",
      checked[STATES], closed[STATES], changed[STATES]);
    $display("GATING slot states: changes with one term up: clear %0d, skip %0d, test %0d, mark %0d, advance %0d, orphan %0d",
      alone[STATES][BY_CLEAR], alone[STATES][BY_SKIP], alone[STATES][BY_TEST], alone[STATES][BY_MARK],
      alone[STATES][BY_ADVANCE], alone[STATES][BY_ORPHAN]);
    $display("GATING ahead counter: %0d carrier edges checked, gate closed at %0d, %0d changes",
      checked[AHEAD], closed[AHEAD], changed[AHEAD]);
    $display("GATING ahead counter: changes with one term up: clear %0d, skip %0d, ahead test %0d, advance %0d, orphan %0d",
      alone[AHEAD][BY_CLEAR], alone[AHEAD][BY_SKIP], alone[AHEAD][BY_SEEN], alone[AHEAD][BY_ADVANCE],
      alone[AHEAD][BY_ORPHAN]);
    $display("GATING unit descriptors: %0d entry edges checked, gate closed at %0d, %0d changes",
      checked[DESCRIPTORS], closed[DESCRIPTORS], changed[DESCRIPTORS]);

    // A group without an edge after reset was never checked.
    for (int group = 0; group < 4; group++) begin
      if (checked[group] == 0) $error("GATING group %0d was never checked", group);
    end
  end

endmodule

// BINDS
bind gd_sb_carrier gd_carrier_gating_checks #(.WINDOW(WINDOW), .SLICE(SLICE)) gating_checks (.*);
bind gd_unit_fifo gd_fifo_gating_checks gating_checks (.*);
bind gd_scoreboard gd_gating_summary gating_summary ();
