// Scoreboard at 16 carriers, gated or not, behind the same ports.
module gating_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // path A
  input  logic        a_tst_valid,
  input  logic [4:0]  a_tst_carrier,
  input  logic [15:0] a_tst_counter,
  output logic [2:0]  a_tst_result,
  input  logic        a_mrk_valid,
  input  logic [4:0]  a_mrk_carrier,
  input  logic [4:0]  a_mrk_slot,
  input  logic [6:0]  a_mrk_length,
  input  logic        a_mrk_s,
  input  logic        a_mrk_e,
  input  logic        a_mrk_drop,
  // path B
  input  logic        b_tst_valid,
  input  logic [4:0]  b_tst_carrier,
  input  logic [15:0] b_tst_counter,
  output logic [2:0]  b_tst_result,
  input  logic        b_mrk_valid,
  input  logic [4:0]  b_mrk_carrier,
  input  logic [4:0]  b_mrk_slot,
  input  logic [6:0]  b_mrk_length,
  input  logic        b_mrk_s,
  input  logic        b_mrk_e,
  input  logic        b_mrk_drop,
  // configuration
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  // release
  output logic [15:0] ready_vec,
  output logic [15:0] held_vec,
  input  logic [4:0]  q_carrier,
  input  logic        q_after_head,
  output logic        q_releasable,
  output logic        q_head_valid,
  output logic [15:0] q_head,
  output logic [1:0]  q_head_state,
  output logic [6:0]  q_head_length,
  output logic        q_head_s,
  output logic        q_head_e,
  output logic [1:0]  q_next_state,
  output logic [6:0]  q_next_length,
  output logic        q_next_s,
  output logic        q_next_e,
  input  logic        adv_valid,
  input  logic [4:0]  adv_carrier,
  input  logic        open_valid,
  input  logic [4:0]  open_carrier,
  output logic        abort_valid,
  output logic [4:0]  abort_carrier
);

  // Release 1.1's scoreboard has no scan_en, which then stays unread here.
  gd_scoreboard #(.CARRIERS(16)) scoreboard (.*);

endmodule
