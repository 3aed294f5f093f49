// Netlist patch of the gap skip of release 1.1, placed at the inputs of the changed registers.
module gd_skip_patch #(
  parameter  int CARRIERS = 16,
  localparam int CARRIER_BITS = $clog2(CARRIERS)
) (
  // scoreboard registers
  input  logic [CARRIERS-1:0]       skip_select_q,
  input  logic [CARRIERS-1:0]       touched_q,
  input  logic [CARRIERS-1:0]       open_moved_q,
  input  logic [CARRIERS-1:0]       clear_pending_q,
  input  logic                      open_valid_q,
  input  logic [4:0]                open_carrier_q,
  input  logic [CARRIER_BITS-1:0]   skip_index_q,
  input  logic [CARRIERS-1:0]       ahead_valid_q,
  input  logic [CARRIERS-1:0][15:0] ahead_q,
  // next states as release 1.0 computes them
  input  logic [CARRIERS-1:0][15:0] head_next_old,
  input  logic [CARRIERS-1:0]       ahead_valid_next_old,
  // to the slot logic of the skip and the changed registers
  output logic                      ahead_chosen,
  output logic [CARRIERS-1:0][15:0] head_next,
  output logic [CARRIERS-1:0]       ahead_valid_next
);

  // CHOSEN CARRIER
  // The skip passes every slot when the chosen carrier has an ahead counter,
  // which the passed and freed slot masks of 1.0 take from ahead_chosen.
  logic [15:0] ahead_after;

  assign ahead_chosen = ahead_valid_q[skip_index_q];
  assign ahead_after = ahead_q[skip_index_q] + 16'd1;

  // SKIP OF EACH CARRIER
  logic [CARRIERS-1:0] open_before;
  logic [CARRIERS-1:0] clear_now;
  logic [CARRIERS-1:0] skip_now;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      open_before[carrier] = open_valid_q & (open_carrier_q == 5'(carrier));
      clear_now[carrier] = clear_pending_q[carrier] & ~open_before[carrier];
      skip_now[carrier] = skip_select_q[carrier] & ~touched_q[carrier] & ~clear_now[carrier] & ~open_moved_q[carrier];
      head_next[carrier] = skip_now[carrier] & ahead_chosen ? ahead_after : head_next_old[carrier];
      ahead_valid_next[carrier] = ahead_valid_next_old[carrier] & ~skip_now[carrier];
    end
  end

endmodule
