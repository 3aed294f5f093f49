// Moves each fragment of one path from its ingress unit into its slot bank.
module gd_mover #(
  parameter int CARRIERS = 16,
  parameter bit CONFIG_PATH = 1'b1,
  localparam int SLOT_BITS = $clog2(512 / CARRIERS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                 abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic                 unit_empty,
  input  logic [5:0]           unit_queued,
  output logic                 unit_pop,
  input  logic                 look_empty,
  input  logic [30:0]          look_descriptor,
  input  logic [4:0]           look_unit,
  output logic                 look_next,
  output logic                 look_rewind,
  output logic                 buf_rd_enable,
  output logic [8:0]           buf_rd_addr,
  input  logic [31:0]          buf_rd_data,
  output logic                 tst_valid,
  output logic [4:0]           tst_carrier,
  output logic [15:0]          tst_counter,
  input  logic [2:0]           tst_result,
  output logic                 mrk_valid,
  output logic [4:0]           mrk_carrier,
  output logic [SLOT_BITS-1:0] mrk_slot,
  output logic [6:0]           mrk_length,
  output logic                 mrk_s,
  output logic                 mrk_e,
  output logic                 mrk_drop,
  output logic                 cfg_valid,
  output logic [7:0]           cfg_addr,
  output logic [23:0]          cfg_data,
  output logic                 wr_valid,
  output logic [2:0]           wr_bank,
  output logic [8:0]           wr_row,
  output logic [63:0]          wr_data,
  input  logic                 wr_grant,
  output logic                 urgent
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam int BASE_BITS = CARRIER_BITS + SLOT_BITS - 3;
  localparam int DEPTH = 4;  // write queue entries and held reservations
  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] RETRY = 3'd5;

  // ABORT AND FLUSH
  logic flush;
  logic stop;
  logic reserve_any;

  assign stop = abort | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      urgent <= 1'b0;
    end else begin
      flush <= abort | (flush & reserve_any);
      urgent <= unit_queued >= 6'd24;
    end
  end

  // DESCRIPTOR STAGE
  // One descriptor is held and tested here while the read engine works on the
  // one before, so a dropped copy leaves in the cycle of its test.
  logic                 descriptor_valid;
  logic                 descriptor_accepted;  // slot reserved, read engine busy
  logic [4:0]           descriptor_unit;
  logic                 descriptor_config;
  logic [4:0]           descriptor_carrier;
  logic [15:0]          descriptor_counter;
  logic                 descriptor_s;
  logic                 descriptor_e;
  logic [6:0]           descriptor_length;
  logic [3:0]           descriptor_last;
  logic [2:0]           descriptor_bank;
  logic [BASE_BITS-1:0] descriptor_base;
  logic                 descriptor_load;
  logic                 descriptor_done;
  logic                 reserve_space;
  logic                 config_busy;
  logic                 accept_now;
  logic                 drop_now;
  logic                 job_ready;
  logic                 take_job;
  logic                 read_free;
  logic                 read_active;
  logic                 units_clear;

  // The test result is late, so it only steers these loads and a few flags.
  assign descriptor_load = !look_empty && !stop && (!descriptor_valid || descriptor_done);
  assign look_next = descriptor_load;
  assign look_rewind = stop;

  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      descriptor_unit <= look_unit;
      descriptor_config <= CONFIG_PATH & look_descriptor[30];
      descriptor_carrier <= look_descriptor[29:25];
      descriptor_counter <= look_descriptor[24:9];
      descriptor_s <= look_descriptor[8];
      descriptor_e <= look_descriptor[7];
      descriptor_length <= look_descriptor[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_accepted <= 1'b0;
    end else if (stop) begin
      descriptor_valid <= 1'b0;
      descriptor_accepted <= 1'b0;
    end else begin
      descriptor_valid <= descriptor_load | (descriptor_valid & !descriptor_done);
      descriptor_accepted <= descriptor_valid & !descriptor_done & (descriptor_accepted | accept_now);
    end
  end

  assign descriptor_last = 4'((descriptor_length - 7'd1) >> 2);
  assign descriptor_bank = descriptor_carrier[2:0] + descriptor_counter[2:0];
  assign descriptor_base = {descriptor_carrier[CARRIER_BITS-1:0], descriptor_counter[SLOT_BITS-1:3]};

  // SCOREBOARD TEST
  // Nothing is tested while configuration words are on their way, so a frame
  // behind a configuration frame sees its writes.
  assign tst_valid = descriptor_valid && !descriptor_accepted && !descriptor_config && reserve_space
                  && !config_busy && !stop;
  assign tst_carrier = descriptor_carrier;
  assign tst_counter = descriptor_counter;

  assign accept_now = tst_valid && tst_result == ACCEPT;
  assign drop_now = tst_valid && tst_result != ACCEPT && tst_result != RETRY;
  // A configuration frame starts only as the oldest unit not yet freed, so that
  // an abort frees it before its first write can land and it is never read twice.
  assign job_ready = descriptor_valid && !stop
                  && (descriptor_accepted || (descriptor_config && !read_active && units_clear));
  assign take_job = read_free && (job_ready || accept_now);
  assign descriptor_done = drop_now | take_job;

  // READ ENGINE
  logic [4:0]           job_unit;
  logic [3:0]           job_index;
  logic [3:0]           job_last;
  logic                 job_config;
  logic [2:0]           job_bank;
  logic [BASE_BITS-1:0] job_base;
  logic                 word_needs_entry;
  logic                 word_final;
  logic                 entry_free;
  logic                 issue;
  logic                 read_finish;
  logic                 read_holds;

  assign word_needs_entry = !job_config && !job_index[0];
  assign word_final = job_index == job_last;
  assign issue = read_active && (!word_needs_entry || entry_free) && !stop;
  assign read_finish = issue && word_final;
  assign read_free = !read_active || read_finish;
  assign read_holds = read_active && !read_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      buf_rd_enable <= 1'b0;
    end else begin
      read_active <= !stop && (take_job || read_holds);
      buf_rd_enable <= issue;
    end
  end

  // Job fields follow the descriptor whenever the engine is free; only
  // read_active waits for the test.
  always_ff @(posedge clk) begin
    if (read_free) begin
      job_unit <= descriptor_unit;
      job_last <= descriptor_last;
      job_config <= descriptor_config;
      job_bank <= descriptor_bank;
      job_base <= descriptor_base;
      job_index <= 4'd0;
    end else if (issue) begin
      job_index <= job_index + 4'd1;
    end
    buf_rd_addr <= {job_unit, job_index};
  end

  // UNIT FREE
  // Units are freed in queue order, one a cycle, from a flop. A unit dropped
  // while the engine still reads an older one waits in units_behind until that
  // read is issued, because a pop frees the oldest unit. A drop is counted a
  // cycle late, from a flop, to keep the test result off the counters; the
  // engine cannot take a job in a drop cycle, so it holds the same unit then.
  logic [5:0] units_owed;
  logic [5:0] units_behind;
  logic       dropped;
  logic       pop_owed;

  assign pop_owed = units_owed != 6'd0;
  assign units_clear = units_owed == 6'd0 && units_behind == 6'd0 && !dropped;
  assign unit_pop = pop_owed | (abort & !unit_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_owed <= 6'd0;
      units_behind <= 6'd0;
      dropped <= 1'b0;
    end else if (stop) begin
      units_owed <= 6'd0;
      units_behind <= 6'd0;
      dropped <= 1'b0;
    end else begin
      dropped <= drop_now;
      if (read_holds) begin
        units_owed <= units_owed - 6'(pop_owed);
        units_behind <= units_behind + 6'(dropped);
      end else begin
        units_owed <= units_owed + 6'(read_finish) + units_behind + 6'(dropped) - 6'(pop_owed);
        units_behind <= 6'd0;
      end
    end
  end

  // READ PIPELINE TAGS
  logic        request_valid;
  logic        request_config;
  logic        request_odd;
  logic        request_final;
  logic [2:0]  request_bank;
  logic [8:0]  request_row;
  logic        macro_valid;
  logic        macro_config;
  logic        macro_odd;
  logic        macro_final;
  logic [2:0]  macro_bank;
  logic [8:0]  macro_row;
  logic        arrival_valid;
  logic        arrival_config;
  logic        arrival_odd;
  logic        arrival_final;
  logic [2:0]  arrival_bank;
  logic [8:0]  arrival_row;
  logic [31:0] buffer_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      macro_valid <= request_valid && !stop;
      arrival_valid <= macro_valid && !stop;
    end
  end

  always_ff @(posedge clk) begin
    request_config <= job_config;
    request_odd <= job_index[0];
    request_final <= word_final;
    request_bank <= job_bank;
    request_row <= {job_base, job_index[3:1]};
    macro_config <= request_config;
    macro_odd <= request_odd;
    macro_final <= request_final;
    macro_bank <= request_bank;
    macro_row <= request_row;
    arrival_config <= macro_config;
    arrival_odd <= macro_odd;
    arrival_final <= macro_final;
    arrival_bank <= macro_bank;
    arrival_row <= macro_row;
  end

  assign config_busy = (read_active && job_config) || (request_valid && request_config)
                    || (macro_valid && macro_config) || (arrival_valid && arrival_config);

  // Buffer read data is taken straight off the macro, every cycle, with no enable.
  always_ff @(posedge clk) begin
    buffer_word <= buf_rd_data;
  end

  // CONFIGURATION WRITES
  if (CONFIG_PATH) begin : config_writes
    assign cfg_valid = arrival_valid && arrival_config && !stop;
    assign cfg_addr = buffer_word[31:24];
    assign cfg_data = buffer_word[23:0];
  end else begin : config_tied
    assign cfg_valid = 1'b0;
    assign cfg_addr = 8'd0;
    assign cfg_data = 24'd0;
  end

  // WRITE QUEUE
  logic [63:0] queue_data [DEPTH];
  logic [2:0]  queue_bank [DEPTH];
  logic [8:0]  queue_row [DEPTH];
  logic        queue_final [DEPTH];
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic        queue_partial;  // high half written, low half due
  logic        queue_write;
  logic        queue_push;

  assign queue_write = arrival_valid && !arrival_config && !stop;
  assign queue_push = queue_write && (arrival_odd || arrival_final);

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_bank[queue_write_pointer[1:0]] <= arrival_bank;
      queue_row[queue_write_pointer[1:0]] <= arrival_row;
      queue_final[queue_write_pointer[1:0]] <= arrival_final;
      if (arrival_odd) begin
        queue_data[queue_write_pointer[1:0]][31:0] <= buffer_word;
      end else begin
        queue_data[queue_write_pointer[1:0]] <= {buffer_word, 32'd0};
      end
    end
  end

  // BANK WRITE PORT
  logic       head_valid;
  logic       take;
  logic [2:0] queue_count;
  logic [2:0] count_after_push;
  logic [1:0] head_index;
  logic [1:0] next_index;
  logic [2:0] head_bank;
  logic [2:0] next_bank;
  logic [2:0] entries_used;
  logic       mark_now;

  assign queue_count = queue_write_pointer - queue_read_pointer;
  assign count_after_push = queue_count + 3'(queue_push);

  // Valid and bank of the queue head are kept in flops of their own, because the
  // bank grant returns in the same cycle and must not wait for the read pointer.
  // A write granted in the first abort cycle still completes, and its mark is a drop.
  assign wr_valid = head_valid;
  assign take = wr_valid && wr_grant;
  assign mark_now = take && queue_final[queue_read_pointer[1:0]];

  assign head_index = queue_read_pointer[1:0];
  assign next_index = head_index + 2'd1;
  assign head_bank = queue_write && queue_write_pointer[1:0] == head_index ? arrival_bank : queue_bank[head_index];
  assign next_bank = queue_write && queue_write_pointer[1:0] == next_index ? arrival_bank : queue_bank[next_index];

  assign wr_row = queue_row[head_index];
  assign wr_data = queue_data[head_index];

  always_ff @(posedge clk) begin
    wr_bank <= take ? next_bank : head_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_partial <= 1'b0;
      head_valid <= 1'b0;
    end else if (stop) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_partial <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 3'(queue_push);
      queue_read_pointer <= queue_read_pointer + 3'(take);
      queue_partial <= queue_write ? !queue_push : queue_partial;
      head_valid <= take ? count_after_push > 3'd1 : count_after_push != 3'd0;
    end
  end

  // Entries are counted from flops alone, so a grant frees its entry a cycle late.
  assign entries_used = queue_count + 3'(queue_partial)
                      + 3'(request_valid && !request_config && !request_odd)
                      + 3'(macro_valid && !macro_config && !macro_odd)
                      + 3'(arrival_valid && !arrival_config && !arrival_odd);
  assign entry_free = entries_used < 3'(DEPTH);

  // RESERVATIONS
  logic [4:0]           reserve_carrier [DEPTH];
  logic [SLOT_BITS-1:0] reserve_slot [DEPTH];
  logic [6:0]           reserve_length [DEPTH];
  logic                 reserve_s [DEPTH];
  logic                 reserve_e [DEPTH];
  logic [2:0]           reserve_write_pointer;
  logic [2:0]           reserve_read_pointer;
  logic                 release_now;
  logic                 reserve_pop;

  assign reserve_any = reserve_write_pointer != reserve_read_pointer;
  assign reserve_space = reserve_write_pointer - reserve_read_pointer != 3'(DEPTH);
  assign release_now = stop && reserve_any;
  assign reserve_pop = mark_now | release_now;

  // The entry under the write pointer is rewritten on every test and kept only on accept.
  always_ff @(posedge clk) begin
    if (tst_valid) begin
      reserve_carrier[reserve_write_pointer[1:0]] <= descriptor_carrier;
      reserve_slot[reserve_write_pointer[1:0]] <= descriptor_counter[SLOT_BITS-1:0];
      reserve_length[reserve_write_pointer[1:0]] <= descriptor_length;
      reserve_s[reserve_write_pointer[1:0]] <= descriptor_s;
      reserve_e[reserve_write_pointer[1:0]] <= descriptor_e;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_write_pointer <= 3'd0;
      reserve_read_pointer <= 3'd0;
    end else begin
      reserve_write_pointer <= reserve_write_pointer + 3'(accept_now);
      reserve_read_pointer <= reserve_read_pointer + 3'(reserve_pop);
    end
  end

  // SLOT MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrk_valid <= 1'b0;
      mrk_drop <= 1'b0;
    end else begin
      mrk_valid <= reserve_pop;
      mrk_drop <= release_now;
    end
  end

  // Fields follow the oldest reservation every cycle and matter only after a pop.
  always_ff @(posedge clk) begin
    mrk_carrier <= reserve_carrier[reserve_read_pointer[1:0]];
    mrk_slot <= reserve_slot[reserve_read_pointer[1:0]];
    mrk_length <= reserve_length[reserve_read_pointer[1:0]];
    mrk_s <= reserve_s[reserve_read_pointer[1:0]];
    mrk_e <= reserve_e[reserve_read_pointer[1:0]];
  end

  // CHECKS
  pop_has_unit : assert property (@(posedge clk) disable iff (!rst_n) unit_pop |-> !unit_empty);
  accepted_when_held : assert property (@(posedge clk) disable iff (!rst_n) descriptor_accepted |-> descriptor_valid);
  no_test_while_reading_config : assert property (@(posedge clk) disable iff (!rst_n) tst_valid |-> !(read_active && job_config));

endmodule
