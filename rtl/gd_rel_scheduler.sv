// Round-robin choice of the next releasable carrier, held carriers first.
module gd_rel_scheduler #(
  parameter int CARRIERS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CARRIERS-1:0] ready_vec,
  input  logic [CARRIERS-1:0] held_vec,
  input  logic                retarget,   // q_carrier may move on this cycle
  input  logic                opened,     // the carrier on q_carrier was opened
  output logic [4:0]          q_carrier
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);

  logic [CARRIER_BITS-1:0] pointer;
  logic [CARRIERS-1:0]     urgent;
  logic [CARRIERS-1:0]     group;
  logic [CARRIER_BITS-1:0] pick_after_pointer;
  logic [CARRIER_BITS-1:0] pick_after_query;
  logic [CARRIER_BITS-1:0] pick;
  logic                    pick_valid;

  function automatic logic [CARRIER_BITS-1:0] lowest(input logic [CARRIERS-1:0] request);
    lowest = '0;
    for (int index = CARRIERS - 1; index >= 0; index--) begin
      if (request[index]) begin
        lowest = CARRIER_BITS'(index);
      end
    end
  endfunction

  function automatic logic [CARRIER_BITS-1:0] next_after(input logic [CARRIERS-1:0] request,
                                                         input logic [CARRIER_BITS-1:0] last);
    logic [CARRIERS-1:0] upper;
    upper = request & ({CARRIERS{1'b1}} << (last + 1));
    return (|upper) ? lowest(upper) : lowest(request);
  endfunction

  // PICK
  // Carriers above the last one opened come first, so the last one opened comes
  // last. In a cycle that opens the queried carrier, that carrier counts as the
  // last one opened; both picks come from flops and the open selects.
  always_comb begin
    urgent = ready_vec & held_vec;
    group = (|urgent) ? urgent : ready_vec;
    pick_after_pointer = next_after(group, pointer);
    pick_after_query = next_after(group, q_carrier[CARRIER_BITS-1:0]);
    pick = opened ? pick_after_query : pick_after_pointer;
    pick_valid = |group;
  end

  // QUERY CARRIER
  // Without a pick the query stays on its carrier, so the same carrier can be
  // reopened in the cycle after its PDU closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_carrier <= '0;
      pointer <= '0;
    end else begin
      if (retarget && pick_valid) begin
        q_carrier <= 5'(pick);
      end
      if (opened) begin
        pointer <= q_carrier[CARRIER_BITS-1:0];
      end
    end
  end

endmodule
