// Release of joined PDUs from the slot banks to the egress port.
module gd_release #(
  parameter int CARRIERS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  // scoreboard
  input  logic [CARRIERS-1:0] ready_vec,
  input  logic [CARRIERS-1:0] held_vec,
  input  logic [CARRIERS-1:0] pending_vec,
  output logic [4:0]          q_carrier,
  output logic                q_after_head,
  input  logic                q_releasable,
  input  logic                q_head_valid,
  input  logic [15:0]         q_head,
  input  logic [1:0]          q_head_state,
  input  logic [6:0]          q_head_length,
  input  logic                q_head_s,
  input  logic                q_head_e,
  input  logic [1:0]          q_next_state,
  input  logic [6:0]          q_next_length,
  input  logic                q_next_s,
  input  logic                q_next_e,
  output logic                adv_valid,
  output logic [4:0]          adv_carrier,
  output logic                open_valid,
  output logic [4:0]          open_carrier,
  input  logic                abort_valid,
  input  logic [4:0]          abort_carrier,
  // banks
  output logic                rd_valid_even,
  output logic [2:0]          rd_bank_even,
  output logic [8:0]          rd_row_even,
  input  logic                rd_grant_even,
  output logic                rd_valid_odd,
  output logic [2:0]          rd_bank_odd,
  output logic [8:0]          rd_row_odd,
  input  logic                rd_grant_odd,
  input  logic [63:0]         rdata_even,
  input  logic                rvalid_even,
  input  logic [63:0]         rdata_odd,
  input  logic                rvalid_odd,
  // egress
  output logic [63:0]         eg_data,
  output logic                eg_valid,
  input  logic                eg_ready,
  output logic                eg_sop,
  output logic                eg_eop,
  output logic [2:0]          eg_empty,
  output logic                eg_error
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam int WINDOW = 512 / CARRIERS;
  localparam int SLOT_BITS = $clog2(WINDOW);
  // Words stay counted for the three read stages and the cycle the room flag
  // lags, so a pair read in every cycle needs 2 * (3 + 1) credits.
  localparam int DEPTH = 8;                // aligner queue, in slot words

  logic        retarget;
  logic        opened;
  logic [1:0]  consumed;
  logic        arrive_valid;
  logic        arrive_pair;
  logic        arrive_odd;
  logic [3:0]  arrive_bytes;
  logic        arrive_eop;
  logic        arrive_more;
  logic        arrive_error;
  logic        arrive_crc;
  logic        stage_valid;
  logic        stage_ready;
  logic [63:0] stage_data;
  logic        stage_sop;
  logic        stage_eop;
  logic [2:0]  stage_empty;
  logic        stage_error;

  // The head counter is tracked by the reader from its low bits alone.
  logic unused_query;
  assign unused_query = ^{q_head_valid, q_head[15:SLOT_BITS]};

  // Registered flag of the queried carrier, for the reader's claim
  logic q_ready;
  assign q_ready = ready_vec[q_carrier[CARRIER_BITS-1:0]];

  // SCHEDULER
  gd_rel_scheduler #(
    .CARRIERS (CARRIERS)
  ) u_scheduler (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready_vec (ready_vec),
    .held_vec  (held_vec),
    .retarget  (retarget),
    .opened    (opened),
    .q_carrier (q_carrier)
  );

  // SLOT READER
  gd_rel_reader #(
    .CARRIERS (CARRIERS),
    .DEPTH    (DEPTH)
  ) u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier       (q_carrier),
    .q_after_head  (q_after_head),
    .q_releasable  (q_releasable),
    .q_ready       (q_ready),
    .q_head        (q_head[SLOT_BITS-1:0]),
    .q_head_state  (q_head_state),
    .q_head_length (q_head_length),
    .q_head_s      (q_head_s),
    .q_head_e      (q_head_e),
    .q_next_state  (q_next_state),
    .q_next_length (q_next_length),
    .q_next_s      (q_next_s),
    .q_next_e      (q_next_e),
    .adv_valid     (adv_valid),
    .adv_carrier   (adv_carrier),
    .open_valid    (open_valid),
    .open_carrier  (open_carrier),
    .abort_valid   (abort_valid),
    .abort_carrier (abort_carrier),
    .held_vec      (held_vec),
    .pending_vec   (pending_vec),
    .rd_valid_even (rd_valid_even),
    .rd_bank_even  (rd_bank_even),
    .rd_row_even   (rd_row_even),
    .rd_grant_even (rd_grant_even),
    .rd_valid_odd  (rd_valid_odd),
    .rd_bank_odd   (rd_bank_odd),
    .rd_row_odd    (rd_row_odd),
    .rd_grant_odd  (rd_grant_odd),
    .retarget      (retarget),
    .opened        (opened),
    .consumed      (consumed),
    .arrive_valid  (arrive_valid),
    .arrive_pair   (arrive_pair),
    .arrive_odd    (arrive_odd),
    .arrive_bytes  (arrive_bytes),
    .arrive_eop    (arrive_eop),
    .arrive_more   (arrive_more),
    .arrive_error  (arrive_error),
    .arrive_crc    (arrive_crc)
  );

  // ALIGNER AND CRC
  gd_rel_aligner #(
    .DEPTH (DEPTH)
  ) u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .rdata_even   (rdata_even),
    .rdata_odd    (rdata_odd),
    .arrive_valid (arrive_valid),
    .arrive_pair  (arrive_pair),
    .arrive_odd   (arrive_odd),
    .arrive_bytes (arrive_bytes),
    .arrive_eop   (arrive_eop),
    .arrive_more  (arrive_more),
    .arrive_error (arrive_error),
    .arrive_crc   (arrive_crc),
    .consumed     (consumed),
    .out_valid    (stage_valid),
    .out_ready    (stage_ready),
    .out_data     (stage_data),
    .out_sop      (stage_sop),
    .out_eop      (stage_eop),
    .out_empty    (stage_empty),
    .out_error    (stage_error)
  );

  // EGRESS
  gd_rel_skid u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (stage_valid),
    .in_ready (stage_ready),
    .in_data  (stage_data),
    .in_sop   (stage_sop),
    .in_eop   (stage_eop),
    .in_empty (stage_empty),
    .in_error (stage_error),
    .eg_data  (eg_data),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_sop   (eg_sop),
    .eg_eop   (eg_eop),
    .eg_empty (eg_empty),
    .eg_error (eg_error)
  );

  // CHECKS
  // Every word the tags expect must come back. The words of unused claims come
  // back as well, without a tag, and are dropped.
  read_data_even : assert property (@(posedge clk) disable iff (!rst_n)
    ((arrive_valid & (arrive_bytes != 0) & ~arrive_odd) | (arrive_pair & arrive_odd)) |-> rvalid_even);
  read_data_odd : assert property (@(posedge clk) disable iff (!rst_n)
    ((arrive_valid & (arrive_bytes != 0) & arrive_odd) | (arrive_pair & ~arrive_odd)) |-> rvalid_odd);

endmodule
