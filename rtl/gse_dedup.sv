// Return-link GSE deduplicator and resequencer for two gateway paths.
`ifndef GSE_DEDUP_CARRIERS
`define GSE_DEDUP_CARRIERS 16
`endif
`ifndef GSE_DEDUP_GAP_TIMEOUT_LIMIT
`define GSE_DEDUP_GAP_TIMEOUT_LIMIT 2303
`endif
module gse_dedup #(
  parameter int CARRIERS = `GSE_DEDUP_CARRIERS,
  parameter int GAP_TIMEOUT_LIMIT = `GSE_DEDUP_GAP_TIMEOUT_LIMIT  // 4095 takes any value
) (
  input  logic        rx_a_clk,
  input  logic        rx_a_rst_n,
  input  logic [31:0] rx_a_data,
  input  logic        rx_a_valid,
  input  logic        rx_a_sop,
  input  logic        rx_a_eop,
  input  logic [1:0]  rx_a_empty,
  input  logic        rx_b_clk,
  input  logic        rx_b_rst_n,
  input  logic [31:0] rx_b_data,
  input  logic        rx_b_valid,
  input  logic        rx_b_sop,
  input  logic        rx_b_eop,
  input  logic [1:0]  rx_b_empty,
  output logic [63:0] eg_data,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [2:0]  eg_empty,
  output logic        eg_error,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SLOT_BITS = $clog2(512 / CARRIERS);

  // SCAN
  // Chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 16'd0;

  // CLOCKS
  logic core_clock;
  logic rx_a_clock;
  logic rx_b_clock;

  gd_clock_mux core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  gd_clock_mux rx_a_clock_mux (
    .clk_func(rx_a_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(rx_a_clock)
  );

  gd_clock_mux rx_b_clock_mux (
    .clk_func(rx_b_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(rx_b_clock)
  );

  // RESETS
  logic core_rst_n;
  logic rx_a_block_rst_n;
  logic rx_b_block_rst_n;
  logic rx_a_path_reset;
  logic rx_b_path_reset;
  logic abort_a;
  logic abort_b;

  gd_reset_sync core_reset_sync (
    .clk(core_clock),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  gd_reset_sync rx_a_block_reset_sync (
    .clk(rx_a_clock),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_rst_n(rst_n),
    .rst_n_out(rx_a_block_rst_n)
  );

  gd_reset_sync rx_b_block_reset_sync (
    .clk(rx_b_clock),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_rst_n(rst_n),
    .rst_n_out(rx_b_block_rst_n)
  );

  // The parsers are cleared synchronously, so the path reset requests are
  // taken through their rx clocks first.
  gd_sync2 rx_a_path_request_sync (
    .clk(rx_a_clock),
    .rst_n(rx_a_block_rst_n),
    .d(~(rx_a_rst_n | scan_mode)),
    .q(rx_a_path_reset)
  );

  gd_sync2 rx_b_path_request_sync (
    .clk(rx_b_clock),
    .rst_n(rx_b_block_rst_n),
    .d(~(rx_b_rst_n | scan_mode)),
    .q(rx_b_path_reset)
  );

  gd_sync2 abort_a_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .d(~(rx_a_rst_n | scan_mode)),
    .q(abort_a)
  );

  gd_sync2 abort_b_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .d(~(rx_b_rst_n | scan_mode)),
    .q(abort_b)
  );

  // PATH A INGRESS
  logic        a_unit_full;
  logic [4:0]  a_unit_index;
  logic        a_unit_push;
  logic [30:0] a_push_descriptor;
  logic        a_buf_wr_enable;
  logic [8:0]  a_buf_wr_addr;
  logic [31:0] a_buf_wr_data;

  gd_ingress #(
    .CARRIERS(CARRIERS),
    .CONFIG_PATH(1'b1)
  ) ingress_a (
    .clk(rx_a_clock),
    .rst_n(rx_a_block_rst_n),
    .path_reset(rx_a_path_reset),
    .rx_data(rx_a_data),
    .rx_valid(rx_a_valid),
    .rx_sop(rx_a_sop),
    .rx_eop(rx_a_eop),
    .rx_empty(rx_a_empty),
    .unit_full(a_unit_full),
    .unit_index(a_unit_index),
    .unit_push(a_unit_push),
    .unit_descriptor(a_push_descriptor),
    .buf_wr_enable(a_buf_wr_enable),
    .buf_wr_addr(a_buf_wr_addr),
    .buf_wr_data(a_buf_wr_data)
  );

  // PATH B INGRESS
  logic        b_unit_full;
  logic [4:0]  b_unit_index;
  logic        b_unit_push;
  logic [30:0] b_push_descriptor;
  logic        b_buf_wr_enable;
  logic [8:0]  b_buf_wr_addr;
  logic [31:0] b_buf_wr_data;

  gd_ingress #(
    .CARRIERS(CARRIERS),
    .CONFIG_PATH(1'b0)
  ) ingress_b (
    .clk(rx_b_clock),
    .rst_n(rx_b_block_rst_n),
    .path_reset(rx_b_path_reset),
    .rx_data(rx_b_data),
    .rx_valid(rx_b_valid),
    .rx_sop(rx_b_sop),
    .rx_eop(rx_b_eop),
    .rx_empty(rx_b_empty),
    .unit_full(b_unit_full),
    .unit_index(b_unit_index),
    .unit_push(b_unit_push),
    .unit_descriptor(b_push_descriptor),
    .buf_wr_enable(b_buf_wr_enable),
    .buf_wr_addr(b_buf_wr_addr),
    .buf_wr_data(b_buf_wr_data)
  );

  // UNIT QUEUES
  logic        a_unit_empty;
  logic        a_look_empty;
  logic [30:0] a_look_descriptor;
  logic [4:0]  a_look_unit;
  logic        a_look_next;
  logic        a_look_rewind;
  logic [5:0]  a_unit_queued;
  logic        a_unit_pop;
  logic        b_unit_empty;
  logic        b_look_empty;
  logic [30:0] b_look_descriptor;
  logic [4:0]  b_look_unit;
  logic        b_look_next;
  logic        b_look_rewind;
  logic [5:0]  b_unit_queued;
  logic        b_unit_pop;

  gd_unit_fifo unit_fifo_a (
    .wr_clk(rx_a_clock),
    .wr_rst_n(rx_a_block_rst_n),
    .scan_en(scan_en),
    .push(a_unit_push),
    .push_data(a_push_descriptor),
    .full(a_unit_full),
    .wr_unit(a_unit_index),
    .rd_clk(core_clock),
    .rd_rst_n(core_rst_n),
    .pop(a_unit_pop),
    .empty(a_unit_empty),
    .look_next(a_look_next),
    .look_rewind(a_look_rewind),
    .look_empty(a_look_empty),
    .look_data(a_look_descriptor),
    .look_unit(a_look_unit),
    .queued(a_unit_queued)
  );

  gd_unit_fifo unit_fifo_b (
    .wr_clk(rx_b_clock),
    .wr_rst_n(rx_b_block_rst_n),
    .scan_en(scan_en),
    .push(b_unit_push),
    .push_data(b_push_descriptor),
    .full(b_unit_full),
    .wr_unit(b_unit_index),
    .rd_clk(core_clock),
    .rd_rst_n(core_rst_n),
    .pop(b_unit_pop),
    .empty(b_unit_empty),
    .look_next(b_look_next),
    .look_rewind(b_look_rewind),
    .look_empty(b_look_empty),
    .look_data(b_look_descriptor),
    .look_unit(b_look_unit),
    .queued(b_unit_queued)
  );

  // INGRESS BUFFERS
  logic        a_buf_rd_enable;
  logic [8:0]  a_buf_rd_addr;
  logic [31:0] a_buf_rd_data;
  logic        b_buf_rd_enable;
  logic [8:0]  b_buf_rd_addr;
  logic [31:0] b_buf_rd_data;

  gd_sram_2p buffer_a (
    .wr_clk(rx_a_clock),
    .wr_enable(a_buf_wr_enable),
    .wr_addr(a_buf_wr_addr),
    .wr_data(a_buf_wr_data),
    .rd_clk(core_clock),
    .rd_enable(a_buf_rd_enable),
    .rd_addr(a_buf_rd_addr),
    .rd_data(a_buf_rd_data)
  );

  gd_sram_2p buffer_b (
    .wr_clk(rx_b_clock),
    .wr_enable(b_buf_wr_enable),
    .wr_addr(b_buf_wr_addr),
    .wr_data(b_buf_wr_data),
    .rd_clk(core_clock),
    .rd_enable(b_buf_rd_enable),
    .rd_addr(b_buf_rd_addr),
    .rd_data(b_buf_rd_data)
  );

  // MOVERS
  logic                 a_tst_valid;
  logic [4:0]           a_tst_carrier;
  logic [15:0]          a_tst_counter;
  logic [2:0]           a_tst_result;
  logic                 a_mrk_valid;
  logic [4:0]           a_mrk_carrier;
  logic [SLOT_BITS-1:0] a_mrk_slot;
  logic [6:0]           a_mrk_length;
  logic                 a_mrk_s;
  logic                 a_mrk_e;
  logic                 a_mrk_drop;
  logic                 a_wr_valid;
  logic [2:0]           a_wr_bank;
  logic [8:0]           a_wr_row;
  logic [63:0]          a_wr_data;
  logic                 a_wr_grant;
  logic                 a_urgent;
  logic                 cfg_valid;
  logic [7:0]           cfg_addr;
  logic [23:0]          cfg_data;

  gd_mover #(
    .CARRIERS(CARRIERS),
    .CONFIG_PATH(1'b1)
  ) mover_a (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .abort(abort_a),
    .unit_empty(a_unit_empty),
    .unit_queued(a_unit_queued),
    .unit_pop(a_unit_pop),
    .look_empty(a_look_empty),
    .look_descriptor(a_look_descriptor),
    .look_unit(a_look_unit),
    .look_next(a_look_next),
    .look_rewind(a_look_rewind),
    .buf_rd_enable(a_buf_rd_enable),
    .buf_rd_addr(a_buf_rd_addr),
    .buf_rd_data(a_buf_rd_data),
    .tst_valid(a_tst_valid),
    .tst_carrier(a_tst_carrier),
    .tst_counter(a_tst_counter),
    .tst_result(a_tst_result),
    .mrk_valid(a_mrk_valid),
    .mrk_carrier(a_mrk_carrier),
    .mrk_slot(a_mrk_slot),
    .mrk_length(a_mrk_length),
    .mrk_s(a_mrk_s),
    .mrk_e(a_mrk_e),
    .mrk_drop(a_mrk_drop),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .wr_valid(a_wr_valid),
    .wr_bank(a_wr_bank),
    .wr_row(a_wr_row),
    .wr_data(a_wr_data),
    .wr_grant(a_wr_grant),
    .urgent(a_urgent)
  );

  logic                 b_tst_valid;
  logic [4:0]           b_tst_carrier;
  logic [15:0]          b_tst_counter;
  logic [2:0]           b_tst_result;
  logic                 b_mrk_valid;
  logic [4:0]           b_mrk_carrier;
  logic [SLOT_BITS-1:0] b_mrk_slot;
  logic [6:0]           b_mrk_length;
  logic                 b_mrk_s;
  logic                 b_mrk_e;
  logic                 b_mrk_drop;
  logic                 b_wr_valid;
  logic [2:0]           b_wr_bank;
  logic [8:0]           b_wr_row;
  logic [63:0]          b_wr_data;
  logic                 b_wr_grant;
  logic                 b_urgent;
  logic                 unused_b_cfg_valid;
  logic [7:0]           unused_b_cfg_addr;
  logic [23:0]          unused_b_cfg_data;

  gd_mover #(
    .CARRIERS(CARRIERS),
    .CONFIG_PATH(1'b0)
  ) mover_b (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .abort(abort_b),
    .unit_empty(b_unit_empty),
    .unit_queued(b_unit_queued),
    .unit_pop(b_unit_pop),
    .look_empty(b_look_empty),
    .look_descriptor(b_look_descriptor),
    .look_unit(b_look_unit),
    .look_next(b_look_next),
    .look_rewind(b_look_rewind),
    .buf_rd_enable(b_buf_rd_enable),
    .buf_rd_addr(b_buf_rd_addr),
    .buf_rd_data(b_buf_rd_data),
    .tst_valid(b_tst_valid),
    .tst_carrier(b_tst_carrier),
    .tst_counter(b_tst_counter),
    .tst_result(b_tst_result),
    .mrk_valid(b_mrk_valid),
    .mrk_carrier(b_mrk_carrier),
    .mrk_slot(b_mrk_slot),
    .mrk_length(b_mrk_length),
    .mrk_s(b_mrk_s),
    .mrk_e(b_mrk_e),
    .mrk_drop(b_mrk_drop),
    .cfg_valid(unused_b_cfg_valid),
    .cfg_addr(unused_b_cfg_addr),
    .cfg_data(unused_b_cfg_data),
    .wr_valid(b_wr_valid),
    .wr_bank(b_wr_bank),
    .wr_row(b_wr_row),
    .wr_data(b_wr_data),
    .wr_grant(b_wr_grant),
    .urgent(b_urgent)
  );

  // SCOREBOARD
  logic [CARRIERS-1:0] ready_vec;
  logic [CARRIERS-1:0] held_vec;
  logic [CARRIERS-1:0] pending_vec;
  logic [4:0]          q_carrier;
  logic                q_after_head;
  logic                q_releasable;
  logic                q_head_valid;
  logic [15:0]         q_head;
  logic [1:0]          q_head_state;
  logic [6:0]          q_head_length;
  logic                q_head_s;
  logic                q_head_e;
  logic [1:0]          q_next_state;
  logic [6:0]          q_next_length;
  logic                q_next_s;
  logic                q_next_e;
  logic                adv_valid;
  logic [4:0]          adv_carrier;
  logic                open_valid;
  logic [4:0]          open_carrier;
  logic                abort_valid;
  logic [4:0]          abort_carrier;

  gd_scoreboard #(
    .CARRIERS(CARRIERS),
    .TIMEOUT_MAX(GAP_TIMEOUT_LIMIT)
  ) scoreboard (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .a_tst_valid(a_tst_valid),
    .a_tst_carrier(a_tst_carrier),
    .a_tst_counter(a_tst_counter),
    .a_tst_result(a_tst_result),
    .a_mrk_valid(a_mrk_valid),
    .a_mrk_carrier(a_mrk_carrier),
    .a_mrk_slot(a_mrk_slot),
    .a_mrk_length(a_mrk_length),
    .a_mrk_s(a_mrk_s),
    .a_mrk_e(a_mrk_e),
    .a_mrk_drop(a_mrk_drop),
    .b_tst_valid(b_tst_valid),
    .b_tst_carrier(b_tst_carrier),
    .b_tst_counter(b_tst_counter),
    .b_tst_result(b_tst_result),
    .b_mrk_valid(b_mrk_valid),
    .b_mrk_carrier(b_mrk_carrier),
    .b_mrk_slot(b_mrk_slot),
    .b_mrk_length(b_mrk_length),
    .b_mrk_s(b_mrk_s),
    .b_mrk_e(b_mrk_e),
    .b_mrk_drop(b_mrk_drop),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .ready_vec(ready_vec),
    .held_vec(held_vec),
    .pending_vec(pending_vec),
    .q_carrier(q_carrier),
    .q_after_head(q_after_head),
    .q_releasable(q_releasable),
    .q_head_valid(q_head_valid),
    .q_head(q_head),
    .q_head_state(q_head_state),
    .q_head_length(q_head_length),
    .q_head_s(q_head_s),
    .q_head_e(q_head_e),
    .q_next_state(q_next_state),
    .q_next_length(q_next_length),
    .q_next_s(q_next_s),
    .q_next_e(q_next_e),
    .adv_valid(adv_valid),
    .adv_carrier(adv_carrier),
    .open_valid(open_valid),
    .open_carrier(open_carrier),
    .abort_valid(abort_valid),
    .abort_carrier(abort_carrier)
  );

  // BANKS
  logic        rd_valid_even;
  logic [2:0]  rd_bank_even;
  logic [8:0]  rd_row_even;
  logic        rd_grant_even;
  logic        rd_valid_odd;
  logic [2:0]  rd_bank_odd;
  logic [8:0]  rd_row_odd;
  logic        rd_grant_odd;
  logic [63:0] rdata_even;
  logic        rvalid_even;
  logic [63:0] rdata_odd;
  logic        rvalid_odd;

  gd_bank_array bank_array (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .a_wr_valid(a_wr_valid),
    .a_wr_bank(a_wr_bank),
    .a_wr_row(a_wr_row),
    .a_wr_data(a_wr_data),
    .a_wr_grant(a_wr_grant),
    .a_urgent(a_urgent),
    .b_wr_valid(b_wr_valid),
    .b_wr_bank(b_wr_bank),
    .b_wr_row(b_wr_row),
    .b_wr_data(b_wr_data),
    .b_wr_grant(b_wr_grant),
    .b_urgent(b_urgent),
    .rd_valid_even(rd_valid_even),
    .rd_bank_even(rd_bank_even),
    .rd_row_even(rd_row_even),
    .rd_grant_even(rd_grant_even),
    .rd_valid_odd(rd_valid_odd),
    .rd_bank_odd(rd_bank_odd),
    .rd_row_odd(rd_row_odd),
    .rd_grant_odd(rd_grant_odd),
    .rdata_even(rdata_even),
    .rvalid_even(rvalid_even),
    .rdata_odd(rdata_odd),
    .rvalid_odd(rvalid_odd)
  );

  // RELEASE
  gd_release #(
    .CARRIERS(CARRIERS)
  ) release_unit (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .ready_vec(ready_vec),
    .held_vec(held_vec),
    .pending_vec(pending_vec),
    .q_carrier(q_carrier),
    .q_after_head(q_after_head),
    .q_releasable(q_releasable),
    .q_head_valid(q_head_valid),
    .q_head(q_head),
    .q_head_state(q_head_state),
    .q_head_length(q_head_length),
    .q_head_s(q_head_s),
    .q_head_e(q_head_e),
    .q_next_state(q_next_state),
    .q_next_length(q_next_length),
    .q_next_s(q_next_s),
    .q_next_e(q_next_e),
    .adv_valid(adv_valid),
    .adv_carrier(adv_carrier),
    .open_valid(open_valid),
    .open_carrier(open_carrier),
    .abort_valid(abort_valid),
    .abort_carrier(abort_carrier),
    .rd_valid_even(rd_valid_even),
    .rd_bank_even(rd_bank_even),
    .rd_row_even(rd_row_even),
    .rd_grant_even(rd_grant_even),
    .rd_valid_odd(rd_valid_odd),
    .rd_bank_odd(rd_bank_odd),
    .rd_row_odd(rd_row_odd),
    .rd_grant_odd(rd_grant_odd),
    .rdata_even(rdata_even),
    .rvalid_even(rvalid_even),
    .rdata_odd(rdata_odd),
    .rvalid_odd(rvalid_odd),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_empty(eg_empty),
    .eg_error(eg_error)
  );

endmodule
