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
  logic [CARRIERS-1:0]     upper;
  logic [CARRIERS-1:0]     upper_group;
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

  // PICK
  // Carriers above the last one opened come first, so the last one opened comes last.
  always_comb begin
    urgent = ready_vec & held_vec;
    group = (|urgent) ? urgent : ready_vec;
    upper = {CARRIERS{1'b1}} << (pointer + 1);
    upper_group = group & upper;
    pick = (|upper_group) ? lowest(upper_group) : lowest(group);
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
