// One test port of the scoreboard: judges a counter against its carrier's window.
module gd_sb_test #(
  parameter  int CARRIERS = 16,
  localparam int CARRIER_BITS = $clog2(CARRIERS),
  localparam int WINDOW = 512 / CARRIERS,
  localparam int SLOT_BITS = $clog2(WINDOW)
) (
  input  logic [4:0]                           carrier,
  input  logic [15:0]                          counter,
  input  logic [CARRIERS-1:0][15:0]            head,
  input  logic [CARRIERS-1:0]                  head_valid,
  input  logic [CARRIERS-1:0]                  enable,
  input  logic [CARRIERS-1:0]                  moving,
  input  logic [CARRIERS-1:0]                  pending,
  input  logic [CARRIERS-1:0]                  full,
  input  logic [CARRIERS-1:0][WINDOW-1:0][1:0] slot_state,
  input  logic                                 adv_valid,
  input  logic [4:0]                           adv_carrier,
  output logic [2:0]                           result,
  output logic                                 held,
  output logic                                 headless,
  output logic                                 first
);

  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] DUPLICATE = 3'd1;
  localparam logic [2:0] LATE = 3'd2;
  localparam logic [2:0] AHEAD = 3'd3;
  localparam logic [2:0] DISABLED = 3'd4;
  localparam logic [2:0] RETRY = 3'd5;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] STALE = 2'd3;

  // Unsigned a < b on 15 bits, by a tree of pairs rather than a ripple.
  function automatic logic lower(input logic [14:0] a, input logic [14:0] b);
    logic [4:0][15:0] less;
    logic [4:0][15:0] equal;
    less = '0;
    equal = '0;
    less[0] = {1'b0, ~a & b};
    equal[0] = {1'b1, ~(a ^ b)};
    for (int level = 0; level < 4; level++) begin
      for (int pair = 0; pair < (8 >> level); pair++) begin
        less[level+1][pair] = less[level][2*pair+1] | (equal[level][2*pair+1] & less[level][2*pair]);
        equal[level+1][pair] = equal[level][2*pair+1] & equal[level][2*pair];
      end
    end
    return less[4][0];
  endfunction

  // CARRIER FACTS
  logic [CARRIER_BITS-1:0]  index;
  logic [15:0]              head_selected;
  logic [CARRIERS-1:0][1:0] slot_of_carrier;
  logic [1:0]               slot;
  logic                     advancing;
  logic                     head_slot_hit;

  always_comb begin
    for (int number = 0; number < CARRIERS; number++) begin
      slot_of_carrier[number] = slot_state[number][counter[SLOT_BITS-1:0]];
    end
  end

  assign index = carrier[CARRIER_BITS-1:0];
  assign head_selected = head[index];
  assign slot = slot_of_carrier[index];
  assign advancing = adv_valid & (adv_carrier == carrier);
  assign head_slot_hit = counter[SLOT_BITS-1:0] == head_selected[SLOT_BITS-1:0];
  assign headless = ~head_valid[index];

  // DISTANCE FROM THE HEAD
  logic [15:SLOT_BITS] counter_high;
  logic [15:SLOT_BITS] counter_high_less;
  logic [15:SLOT_BITS] counter_high_least;
  logic                below;
  logic                same_high;
  logic                next_high;
  logic                after_high;
  logic                in_window;
  logic                in_reach;
  logic                behind;

  assign counter_high = counter[15:SLOT_BITS];

  // Each borrow of these decrements is its own reduction, not a ripple.
  for (genvar bit_index = SLOT_BITS; bit_index < 16; bit_index++) begin : g_less
    if (bit_index == SLOT_BITS) begin : g_low
      assign counter_high_less[bit_index] = ~counter[bit_index];
      assign counter_high_least[bit_index] = counter[bit_index];
    end else if (bit_index == SLOT_BITS + 1) begin : g_second
      assign counter_high_less[bit_index] = counter[bit_index] ^ ~counter[SLOT_BITS];
      assign counter_high_least[bit_index] = ~counter[bit_index];
    end else begin : g_high
      assign counter_high_less[bit_index] = counter[bit_index] ^ ~|counter[bit_index-1:SLOT_BITS];
      assign counter_high_least[bit_index] = counter[bit_index] ^ ~|counter[bit_index-1:SLOT_BITS+1];
    end
  end

  assign below = counter[SLOT_BITS-1:0] < head_selected[SLOT_BITS-1:0];
  assign same_high = counter_high == head_selected[15:SLOT_BITS];
  assign next_high = counter_high_less == head_selected[15:SLOT_BITS];
  assign after_high = counter_high_least == head_selected[15:SLOT_BITS];
  assign in_window = below ? next_high : same_high;
  assign in_reach = below ? after_high : next_high;
  assign behind = counter[15] ^ head_selected[15] ^ lower(counter[14:0], head_selected[14:0]);

  // OUTCOME
  // Every counter of a carrier with a held change waits for the change, since
  // the old head would judge it and the change then frees what it reserved.
  logic [2:0] outcome;
  logic       held_back;
  logic       behind_change;

  assign held_back = in_reach & full[index];
  assign behind_change = pending[index];

  always_comb begin
    if (moving[index]) begin
      outcome = RETRY;
    end else if (!enable[index]) begin
      outcome = DISABLED;
    end else if (behind_change) begin
      outcome = RETRY;
    end else if (headless) begin
      outcome = slot == STALE ? RETRY : ACCEPT;
    end else if (in_window) begin
      if (slot == EMPTY) begin
        outcome = ACCEPT;
      end else if (slot == STALE) begin
        outcome = RETRY;
      end else begin
        outcome = DUPLICATE;
      end
    end else if (held_back) begin
      outcome = RETRY;
    end else if (!behind) begin
      outcome = AHEAD;
    end else begin
      outcome = LATE;
    end
  end

  // An advance steps the head by one slot. Every class boundary of the distance
  // (0, WINDOW, 2*WINDOW, 32768) falls on the head slot, so only a counter in
  // that slot can be judged differently against the new head, and only it
  // retries.
  logic stepping;

  assign stepping = advancing & head_slot_hit;
  assign result = stepping ? RETRY : outcome;
  assign first = ~advancing & ~moving[index] & enable[index] & ~pending[index] & headless & (slot != STALE);
  assign held = ~stepping & ~moving[index] & enable[index] & ~headless & ~in_window & held_back;

endmodule
