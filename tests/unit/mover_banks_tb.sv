// Unit testbench of both movers and the bank array with behavioural neighbours.
`timescale 1ns/1ps

module mover_banks_tb;
  localparam int CARRIERS = 32;
  localparam int WINDOW = 16;
  localparam int SLOT_BITS = 4;
  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] RETRY = 3'd5;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $fatal(1, "no end after %0d cycles, %0d errors", cycle, errors);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // PATH SIGNALS (0 is path A, 1 is path B)
  logic        abort [2];
  logic        unit_empty [2];
  logic [5:0]  unit_queued [2];
  logic        unit_pop [2];
  logic        look_empty [2];
  logic [30:0] look_descriptor [2];
  logic [4:0]  look_unit [2];
  logic        look_next [2];
  logic        look_rewind [2];
  logic        buf_rd_enable [2];
  logic [8:0]  buf_rd_addr [2];
  logic [31:0] buf_rd_data [2];
  logic        tst_valid [2];
  logic [4:0]  tst_carrier [2];
  logic [15:0] tst_counter [2];
  logic [2:0]  tst_result [2];
  logic        mrk_valid [2];
  logic [4:0]  mrk_carrier [2];
  logic [SLOT_BITS-1:0] mrk_slot [2];
  logic [6:0]  mrk_length [2];
  logic        mrk_s [2];
  logic        mrk_e [2];
  logic        mrk_drop [2];
  logic        cfg_valid [2];
  logic [7:0]  cfg_addr [2];
  logic [23:0] cfg_data [2];
  logic        wr_valid [2];
  logic [2:0]  wr_bank [2];
  logic [8:0]  wr_row [2];
  logic [63:0] wr_data [2];
  logic        wr_grant [2];
  logic        urgent [2];

  logic        rd_valid [2];  // index is the bus parity
  logic [2:0]  rd_bank [2];
  logic [8:0]  rd_row [2];
  logic        rd_grant [2];
  logic [63:0] rdata [2];
  logic        rvalid [2];

  // DESIGN
  gd_mover #(.CARRIERS(CARRIERS), .CONFIG_PATH(1'b1)) mover_a (
    .clk(clk), .rst_n(rst_n), .abort(abort[0]),
    .unit_empty(unit_empty[0]), .unit_queued(unit_queued[0]), .unit_pop(unit_pop[0]),
    .look_empty(look_empty[0]), .look_descriptor(look_descriptor[0]), .look_unit(look_unit[0]),
    .look_next(look_next[0]), .look_rewind(look_rewind[0]),
    .buf_rd_enable(buf_rd_enable[0]), .buf_rd_addr(buf_rd_addr[0]), .buf_rd_data(buf_rd_data[0]),
    .tst_valid(tst_valid[0]), .tst_carrier(tst_carrier[0]), .tst_counter(tst_counter[0]), .tst_result(tst_result[0]),
    .mrk_valid(mrk_valid[0]), .mrk_carrier(mrk_carrier[0]), .mrk_slot(mrk_slot[0]), .mrk_length(mrk_length[0]),
    .mrk_s(mrk_s[0]), .mrk_e(mrk_e[0]), .mrk_drop(mrk_drop[0]),
    .cfg_valid(cfg_valid[0]), .cfg_addr(cfg_addr[0]), .cfg_data(cfg_data[0]),
    .wr_valid(wr_valid[0]), .wr_bank(wr_bank[0]), .wr_row(wr_row[0]), .wr_data(wr_data[0]),
    .wr_grant(wr_grant[0]), .urgent(urgent[0]));

  gd_mover #(.CARRIERS(CARRIERS), .CONFIG_PATH(1'b0)) mover_b (
    .clk(clk), .rst_n(rst_n), .abort(abort[1]),
    .unit_empty(unit_empty[1]), .unit_queued(unit_queued[1]), .unit_pop(unit_pop[1]),
    .look_empty(look_empty[1]), .look_descriptor(look_descriptor[1]), .look_unit(look_unit[1]),
    .look_next(look_next[1]), .look_rewind(look_rewind[1]),
    .buf_rd_enable(buf_rd_enable[1]), .buf_rd_addr(buf_rd_addr[1]), .buf_rd_data(buf_rd_data[1]),
    .tst_valid(tst_valid[1]), .tst_carrier(tst_carrier[1]), .tst_counter(tst_counter[1]), .tst_result(tst_result[1]),
    .mrk_valid(mrk_valid[1]), .mrk_carrier(mrk_carrier[1]), .mrk_slot(mrk_slot[1]), .mrk_length(mrk_length[1]),
    .mrk_s(mrk_s[1]), .mrk_e(mrk_e[1]), .mrk_drop(mrk_drop[1]),
    .cfg_valid(cfg_valid[1]), .cfg_addr(cfg_addr[1]), .cfg_data(cfg_data[1]),
    .wr_valid(wr_valid[1]), .wr_bank(wr_bank[1]), .wr_row(wr_row[1]), .wr_data(wr_data[1]),
    .wr_grant(wr_grant[1]), .urgent(urgent[1]));

  gd_bank_array banks (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .a_wr_valid(wr_valid[0]), .a_wr_bank(wr_bank[0]), .a_wr_row(wr_row[0]), .a_wr_data(wr_data[0]),
    .a_wr_grant(wr_grant[0]), .a_urgent(urgent[0]),
    .b_wr_valid(wr_valid[1]), .b_wr_bank(wr_bank[1]), .b_wr_row(wr_row[1]), .b_wr_data(wr_data[1]),
    .b_wr_grant(wr_grant[1]), .b_urgent(urgent[1]),
    .rd_valid_even(rd_valid[0]), .rd_bank_even(rd_bank[0]), .rd_row_even(rd_row[0]), .rd_grant_even(rd_grant[0]),
    .rd_valid_odd(rd_valid[1]), .rd_bank_odd(rd_bank[1]), .rd_row_odd(rd_row[1]), .rd_grant_odd(rd_grant[1]),
    .rdata_even(rdata[0]), .rvalid_even(rvalid[0]), .rdata_odd(rdata[1]), .rvalid_odd(rvalid[1]));

  // FRAGMENT CONTENTS
  // A fragment is named by its key {carrier, counter}; its bytes follow from the key alone.
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    return x ^ (x >> 13);
  endfunction

  function automatic int key_of(input int carrier, input int counter);
    return carrier * 65536 + counter;
  endfunction

  // Counters from 4096 on carry fragments of one buffer word.
  function automatic logic [6:0] length_of(input int key);
    logic [31:0] roll;
    roll = mix(key + 32'h1000_0000);
    if (key % 65536 >= 4096) begin
      return 7'(roll[9:8] + 1);
    end
    if (roll[0]) begin
      return roll[1] ? 7'd62 : 7'd61;
    end
    return 7'(roll[15:8] % 62 + 1);
  endfunction

  function automatic int words_of(input int length);
    return (length + 3) / 4;
  endfunction

  bit corrupt = 1'b0;

  function automatic logic [31:0] buffer_word_of(input int key, input int word);
    return mix(key * 16 + word + 32'h2000_0000);
  endfunction

  function automatic logic [63:0] slot_word_of(input int key, input int word);
    int count;
    logic [31:0] low;
    count = words_of(length_of(key));
    low = 2 * word + 1 < count ? buffer_word_of(key, 2 * word + 1) : 32'd0;
    return {buffer_word_of(key, 2 * word), low};
  endfunction

  function automatic int slot_words_of(input int key);
    return (words_of(length_of(key)) + 1) / 2;
  endfunction

  function automatic logic [2:0] bank_of(input int key);
    return 3'((key / 65536 + key % 65536) % 8);
  endfunction

  function automatic logic [8:0] row_of(input int key, input int word);
    int carrier;
    int counter;
    carrier = key / 65536;
    counter = key % 65536;
    return {5'(carrier), 1'((counter / 8) % 2), 3'(word)};
  endfunction

  // UNIT FIFOS AND INGRESS BUFFERS
  typedef struct {
    bit config_frame;
    int key;
    int config_words;
  } item_t;

  item_t       pending [2][$];
  int          fifo_units [2][$];
  logic [30:0] unit_store [2][32];
  logic [31:0] buffer_store [2][512];
  int          units_written [2];
  int          look_count [2];  // units taken by the mover and not yet freed
  int          pushes [2];
  int          pops [2];
  logic [31:0] config_expected [$];
  logic [31:0] config_counter = 32'd0;

  task automatic push_fragment(input int path, input int key);
    item_t item;
    item.config_frame = 1'b0;
    item.key = key;
    item.config_words = 0;
    pending[path].push_back(item);
  endtask

  task automatic push_config(input int words);
    item_t item;
    item.config_frame = 1'b1;
    item.key = int'(config_counter);
    item.config_words = words;
    config_counter = config_counter + 1;
    pending[0].push_back(item);
  endtask

  function automatic logic [31:0] config_word_of(input int frame, input int word);
    return {8'(word + 1), mix(frame * 16 + word + 32'h3000_0000)[23:0]};
  endfunction

  always @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (!rst_n) begin
        unit_empty[path] <= 1'b1;
        unit_queued[path] <= 6'd0;
        look_empty[path] <= 1'b1;
        look_descriptor[path] <= '0;
        look_unit[path] <= '0;
        look_count[path] = 0;
      end else begin
        int unit;
        item_t item;

        // Reads only inside queued units
        if (buf_rd_enable[path]) begin
          bit owned;
          owned = 1'b0;
          for (int index = 0; index < fifo_units[path].size(); index++) begin
            if (fifo_units[path][index] == int'(buf_rd_addr[path][8:4])) begin
              owned = 1'b1;
            end
          end
          check(owned, $sformatf("path %0d reads unit %0d that it does not hold", path, buf_rd_addr[path][8:4]));
          buf_rd_data[path] <= buffer_store[path][buf_rd_addr[path]];
        end

        if (look_next[path] && !look_rewind[path]) begin
          check(look_count[path] < fifo_units[path].size(), $sformatf("path %0d takes a unit past the queue", path));
          look_count[path]++;
        end
        if (unit_pop[path]) begin
          check(fifo_units[path].size() != 0, $sformatf("path %0d pops an empty queue", path));
          check(look_count[path] != 0 || abort[path], $sformatf("path %0d frees a unit it has not taken", path));
          if (fifo_units[path].size() != 0) begin
            void'(fifo_units[path].pop_front());
            pops[path]++;
          end
          if (look_count[path] != 0) begin
            look_count[path]--;
          end
        end
        if (look_rewind[path]) begin
          look_count[path] = 0;
        end

        // One push a cycle while a unit is free
        if (pending[path].size() != 0 && fifo_units[path].size() < 32) begin
          item = pending[path].pop_front();
          unit = units_written[path] % 32;
          units_written[path]++;
          pushes[path]++;
          if (item.config_frame) begin
            unit_store[path][unit] = {1'b1, 5'd0, 16'(item.key), 1'b0, 1'b0, 7'(4 * item.config_words)};
            for (int word = 0; word < item.config_words; word++) begin
              buffer_store[path][unit * 16 + word] = config_word_of(item.key, word);
              config_expected.push_back(config_word_of(item.key, word));
            end
          end else begin
            logic [31:0] flags;
            flags = mix(item.key + 32'h4000_0000);
            unit_store[path][unit] = {1'b0, 5'(item.key / 65536), 16'(item.key % 65536),
                                      flags[0], flags[1], length_of(item.key)};
            for (int word = 0; word < 16; word++) begin
              buffer_store[path][unit * 16 + word] = word < words_of(length_of(item.key))
                                                   ? buffer_word_of(item.key, word) : mix(word);
            end
            if (corrupt && item.key == key_of(0, 0) && path == 0) begin
              buffer_store[path][unit * 16 + 1] = buffer_store[path][unit * 16 + 1] ^ 32'h0000_0100;
            end
          end
          fifo_units[path].push_back(unit);
        end

        unit_empty[path] <= fifo_units[path].size() == 0;
        unit_queued[path] <= 6'(fifo_units[path].size());
        look_empty[path] <= fifo_units[path].size() <= look_count[path];
        if (fifo_units[path].size() > look_count[path]) begin
          look_descriptor[path] <= unit_store[path][fifo_units[path][look_count[path]]];
          look_unit[path] <= 5'(fifo_units[path][look_count[path]]);
        end
      end
    end
  end

  // SCOREBOARD STUB
  logic [1:0]  slot_state [CARRIERS][WINDOW];
  logic [15:0] slot_counter [CARRIERS][WINDOW];
  logic        slot_path [CARRIERS][WINDOW];
  logic        retry_roll [2];
  logic [2:0]  drop_code [2];

  always_comb begin
    logic [SLOT_BITS-1:0] slot_a;
    logic [SLOT_BITS-1:0] slot_b;
    slot_a = tst_counter[0][SLOT_BITS-1:0];
    slot_b = tst_counter[1][SLOT_BITS-1:0];
    if (slot_state[tst_carrier[0]][slot_a] != EMPTY) begin
      tst_result[0] = drop_code[0];
    end else begin
      tst_result[0] = retry_roll[0] ? RETRY : ACCEPT;
    end
    if (slot_state[tst_carrier[1]][slot_b] != EMPTY) begin
      tst_result[1] = drop_code[1];
    end else if (tst_valid[0] && tst_result[0] == ACCEPT && tst_carrier[0] == tst_carrier[1] && slot_a == slot_b) begin
      tst_result[1] = drop_code[1];
    end else begin
      tst_result[1] = retry_roll[1] ? RETRY : ACCEPT;
    end
  end

  int retry_percent = 10;
  int accepted [2];
  int dropped [2];
  int marked [2];
  int released [2];
  int writes_done [int];
  int last_grant [int];
  logic [6:0] pushed_length [int];
  int present_keys [$];
  int present_by_bank [8][$];

  bit clear_slots = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || clear_slots) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        for (int slot = 0; slot < WINDOW; slot++) begin
          slot_state[carrier][slot] <= EMPTY;
        end
      end
      retry_roll[0] <= 1'b0;
      retry_roll[1] <= 1'b0;
      drop_code[0] <= 3'd1;
      drop_code[1] <= 3'd1;
    end else begin
      // Tests
      for (int path = 0; path < 2; path++) begin
        if (tst_valid[path]) begin
          check(!abort[path], $sformatf("path %0d tests during abort", path));
          if (tst_result[path] == ACCEPT) begin
            int key;
            key = key_of(tst_carrier[path], tst_counter[path]);
            slot_state[tst_carrier[path]][tst_counter[path][SLOT_BITS-1:0]] <= RESERVED;
            slot_counter[tst_carrier[path]][tst_counter[path][SLOT_BITS-1:0]] <= tst_counter[path];
            slot_path[tst_carrier[path]][tst_counter[path][SLOT_BITS-1:0]] <= 1'(path);
            writes_done[key] = 0;
            accepted[path]++;
          end else if (tst_result[path] != RETRY) begin
            dropped[path]++;
          end
        end
      end

      // Bank writes, in word order, each the right word of the right slot
      for (int path = 0; path < 2; path++) begin
        if (wr_valid[path] && wr_grant[path]) begin
          int carrier;
          int slot;
          int key;
          carrier = int'(wr_row[path][8:4]);
          slot = int'({wr_row[path][3], 3'(wr_bank[path] - 3'(carrier))});
          key = key_of(carrier, int'(slot_counter[carrier][slot]));
          check(slot_state[carrier][slot] == RESERVED && slot_path[carrier][slot] == 1'(path),
                $sformatf("path %0d writes bank %0d row %0d of a slot it has not reserved", path, wr_bank[path], wr_row[path]));
          check(int'(wr_row[path][2:0]) == writes_done[key],
                $sformatf("path %0d writes word %0d of %h out of order", path, wr_row[path][2:0], key));
          check(wr_data[path] == slot_word_of(key, int'(wr_row[path][2:0])),
                $sformatf("path %0d writes %h to word %0d of %h, expected %h", path, wr_data[path], wr_row[path][2:0],
                          key, slot_word_of(key, int'(wr_row[path][2:0]))));
          writes_done[key] = writes_done[key] + 1;
          last_grant[key] = cycle;
        end
      end

      // Marks
      for (int path = 0; path < 2; path++) begin
        if (mrk_valid[path]) begin
          int key;
          key = key_of(mrk_carrier[path], int'(slot_counter[mrk_carrier[path]][mrk_slot[path]]));
          check(slot_state[mrk_carrier[path]][mrk_slot[path]] == RESERVED && slot_path[mrk_carrier[path]][mrk_slot[path]] == 1'(path),
                $sformatf("path %0d marks carrier %0d slot %0d that it has not reserved", path, mrk_carrier[path], mrk_slot[path]));
          if (mrk_drop[path]) begin
            slot_state[mrk_carrier[path]][mrk_slot[path]] <= EMPTY;
            released[path]++;
          end else begin
            check(writes_done[key] == slot_words_of(key),
                  $sformatf("path %0d marks %h after %0d of %0d writes", path, key, writes_done[key], slot_words_of(key)));
            check(last_grant[key] == cycle - 1,
                  $sformatf("path %0d marks %h %0d cycles after its last write", path, key, cycle - last_grant[key]));
            check(mrk_length[path] == length_of(key) && mrk_s[path] == mix(key + 32'h4000_0000)[0]
                  && mrk_e[path] == mix(key + 32'h4000_0000)[1],
                  $sformatf("path %0d marks %h with length %0d", path, key, mrk_length[path]));
            slot_state[mrk_carrier[path]][mrk_slot[path]] <= PRESENT;
            present_keys.push_back(key);
            present_by_bank[bank_of(key)].push_back(key);
            marked[path]++;
          end
        end
      end

      retry_roll[0] <= ($urandom % 100) < retry_percent;
      retry_roll[1] <= ($urandom % 100) < retry_percent;
      drop_code[0] <= 3'($urandom % 4 + 1);
      drop_code[1] <= 3'($urandom % 4 + 1);
    end
  end

  // CONFIGURATION WRITES
  always @(posedge clk) begin
    if (rst_n) begin
      check(!cfg_valid[1], "path B writes configuration");
      if (cfg_valid[0]) begin
        check(config_expected.size() != 0 && {cfg_addr[0], cfg_data[0]} == config_expected[0],
              $sformatf("configuration write %h not expected", {cfg_addr[0], cfg_data[0]}));
        if (config_expected.size() != 0) begin
          void'(config_expected.pop_front());
        end
      end
    end
  end

  // ARBITRATION REFERENCE
  // Grants are recomputed from the rules and compared every cycle.
  bit b_turn [8];
  int ties = 0;
  int reads_first = 0;
  int urgent_first = 0;
  int urgent_ties = 0;
  logic [5:0] queued_before [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        b_turn[bank] = 1'b0;
      end
      queued_before[0] = 6'd0;
      queued_before[1] = 6'd0;
    end else begin
      bit conflict [2];
      bit eligible [2];
      bit expected [2];
      bit expected_read [2];
      bit tie;
      for (int path = 0; path < 2; path++) begin
        conflict[path] = rd_valid[wr_bank[path][0]] && rd_bank[wr_bank[path][0]] == wr_bank[path];
        eligible[path] = wr_valid[path] && (!conflict[path] || urgent[path]);
        if (wr_valid[path] && conflict[path]) begin
          if (urgent[path]) begin
            urgent_first++;
          end else begin
            reads_first++;
          end
        end
      end
      tie = eligible[0] && eligible[1] && wr_bank[0] == wr_bank[1];
      expected[0] = eligible[0] && !(tie && b_turn[wr_bank[0]]);
      expected[1] = eligible[1] && !(tie && !b_turn[wr_bank[0]]);
      for (int bus = 0; bus < 2; bus++) begin
        expected_read[bus] = rd_valid[bus]
                          && !(expected[0] && wr_bank[0] == rd_bank[bus])
                          && !(expected[1] && wr_bank[1] == rd_bank[bus]);
        check(rd_grant[bus] == expected_read[bus], $sformatf("read grant on bus %0d is %b", bus, rd_grant[bus]));
      end
      check(wr_grant[0] == expected[0] && wr_grant[1] == expected[1],
            $sformatf("write grants %b%b, expected %b%b", wr_grant[0], wr_grant[1], expected[0], expected[1]));
      if (tie) begin
        b_turn[wr_bank[0]] = expected[0];
        ties++;
        if (conflict[0]) begin
          urgent_ties++;
        end
      end
      for (int path = 0; path < 2; path++) begin
        check(urgent[path] == (queued_before[path] >= 6'd24), $sformatf("path %0d urgent is %b", path, urgent[path]));
        queued_before[path] = unit_queued[path];
      end
    end
  end

  // RELEASE STAND-IN
  typedef struct {
    bit valid;
    bit judged;
    logic [63:0] data;
  } read_t;

  int readback [$];        // key * 8 + word, still to read at the end
  int read_owner [2];      // key of the request on each bus, or -1
  int read_percent = 40;
  int aim_percent = 50;    // share of reads aimed at a bank that a mover is writing
  int reads_checked = 0;
  read_t read_pipe [2][3];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bus = 0; bus < 2; bus++) begin
        rd_valid[bus] <= 1'b0;
        for (int stage = 0; stage < 3; stage++) begin
          read_pipe[bus][stage].valid = 1'b0;
        end
      end
    end else begin
      for (int bus = 0; bus < 2; bus++) begin
        read_t issued;

        // Data exactly three cycles after the grant
        check(rvalid[bus] == read_pipe[bus][2].valid, $sformatf("bus %0d rvalid is %b", bus, rvalid[bus]));
        if (read_pipe[bus][2].valid && read_pipe[bus][2].judged) begin
          check(rdata[bus] == read_pipe[bus][2].data,
                $sformatf("bus %0d reads %h, expected %h", bus, rdata[bus], read_pipe[bus][2].data));
          reads_checked++;
        end
        if (!read_pipe[bus][2].valid) begin
          check(rdata[bus] == 64'd0, $sformatf("bus %0d carries %h while idle", bus, rdata[bus]));
        end
        read_pipe[bus][2] = read_pipe[bus][1];
        read_pipe[bus][1] = read_pipe[bus][0];
        issued.valid = rd_valid[bus] && rd_grant[bus];
        issued.judged = 1'b0;
        issued.data = '0;
        if (issued.valid) begin
          issued.judged = read_owner[bus] >= 0;
          if (issued.judged) begin
            issued.data = slot_word_of(read_owner[bus], int'(rd_row[bus][2:0]));
          end
        end
        read_pipe[bus][0] = issued;
      end

      // Next requests
      for (int bus = 0; bus < 2; bus++) begin
        if (rd_valid[bus] && !rd_grant[bus]) begin
          // a refused request stays, as the release would hold it
        end else if (readback.size() != 0 && bank_of(readback[0] / 8) % 2 == bus) begin
          int entry;
          entry = readback.pop_front();
          rd_valid[bus] <= 1'b1;
          rd_bank[bus] <= bank_of(entry / 8);
          rd_row[bus] <= row_of(entry / 8, entry % 8);
          read_owner[bus] <= entry / 8;
        end else if (readback.size() == 0 && ($urandom % 100) < read_percent) begin
          int bank;
          int key;
          bank = ($urandom % 4) * 2 + bus;
          if (($urandom % 100) < aim_percent) begin
            for (int path = 0; path < 2; path++) begin
              if (wr_valid[path] && wr_bank[path] % 2 == bus) begin
                bank = int'(wr_bank[path]);
              end
            end
          end
          rd_valid[bus] <= 1'b1;
          rd_bank[bus] <= 3'(bank);
          if (present_by_bank[bank].size() != 0) begin
            key = present_by_bank[bank][$urandom % present_by_bank[bank].size()];
            rd_row[bus] <= row_of(key, int'($urandom % slot_words_of(key)));
            read_owner[bus] <= key;
          end else begin
            rd_row[bus] <= 9'($urandom);
            read_owner[bus] <= -1;
          end
        end else begin
          rd_valid[bus] <= 1'b0;
        end
      end
    end
  end

  // TIMING FIGURES
  // A full-size fragment holds the read engine for its 16 reads, so the next
  // unit's first read comes no sooner; a dropped copy holds only the test.
  // Reads are sampled on the falling edge, before a freed unit is refilled.
  int full_fragment_best = 1000;
  int drop_best = 1000;
  int last_start_full [2];
  int last_start_cycle [2];
  int last_drop_cycle [2];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int path = 0; path < 2; path++) begin
        if (buf_rd_enable[path] && buf_rd_addr[path][3:0] == 4'd0) begin
          if (last_start_full[path] != 0) begin
            full_fragment_best = cycle - last_start_cycle[path] < full_fragment_best
                               ? cycle - last_start_cycle[path] : full_fragment_best;
          end
          last_start_cycle[path] = cycle;
          last_start_full[path] = words_of(int'(unit_store[path][buf_rd_addr[path][8:4]][6:0])) == 16;
        end
        if (abort[path]) begin
          last_start_full[path] = 0;
        end
        if (tst_valid[path] && tst_result[path] != ACCEPT && tst_result[path] != RETRY) begin
          if (last_drop_cycle[path] != 0) begin
            drop_best = cycle - last_drop_cycle[path] < drop_best ? cycle - last_drop_cycle[path] : drop_best;
          end
          last_drop_cycle[path] = cycle;
        end
      end
    end
  end

  // STREAM RATES
  // Cycles from the first to the last judged test of a phase, over the tests.
  bit  rate_armed = 1'b0;
  int  rate_first [2];
  int  rate_last [2];
  int  rate_tests [2];

  always @(posedge clk) begin
    if (rst_n && rate_armed) begin
      for (int path = 0; path < 2; path++) begin
        if (tst_valid[path] && tst_result[path] != RETRY) begin
          if (rate_tests[path] == 0) begin
            rate_first[path] = cycle;
          end
          rate_last[path] = cycle;
          rate_tests[path]++;
        end
      end
    end
  end

  task automatic rate_start();
    for (int path = 0; path < 2; path++) begin
      rate_tests[path] = 0;
      rate_first[path] = 0;
      rate_last[path] = 0;
    end
    rate_armed = 1'b1;
  endtask

  function automatic real rate_of(input int path);
    return rate_tests[path] > 1 ? real'(rate_last[path] - rate_first[path]) / real'(rate_tests[path] - 1) : 0.0;
  endfunction

  // ABORT CHECKS
  logic abort_before [2];

  always @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (rst_n && abort[path] && abort_before[path]) begin
        check(!wr_valid[path] && !buf_rd_enable[path], $sformatf("path %0d moves data during abort", path));
        check(!mrk_valid[path] || mrk_drop[path], $sformatf("path %0d marks present during abort", path));
      end
      abort_before[path] <= abort[path];
    end
  end

  // STIMULUS
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (pending[0].size() == 0 && pending[1].size() == 0 && fifo_units[0].size() == 0 && fifo_units[1].size() == 0
          && !wr_valid[0] && !wr_valid[1] && !mrk_valid[0] && !mrk_valid[1] && readback.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  function automatic bit reserved_anywhere();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (slot_state[carrier][slot] == RESERVED) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  int seed = 1;
  int order [2][$];
  int lost [$];
  int released_before;
  int most_released = 0;
  real kept_rate;
  int  config_written_once = 0;
  int  short_abort_lost = 0;
  real dropped_rate;
  real both_rate;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    abort[0] = 1'b0;
    abort[1] = 1'b0;
    read_owner[0] = -1;
    read_owner[1] = -1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Both movers write bank 0 at once
    push_fragment(0, key_of(0, 0));
    push_fragment(1, key_of(8, 0));

    // A backlog on path A makes it urgent, with configuration frames among its units
    for (int index = 1; index < 28; index++) begin
      push_fragment(0, key_of(index % 8, index / 8 + 1));
      if (index == 5 || index == 17) begin
        push_config(index % 16 + 1);
      end
    end
    // Path B also builds a backlog, of fresh fragments and copies in reverse order
    for (int index = 0; index < 6; index++) begin
      push_fragment(1, key_of(9 + index, 0));
    end
    for (int index = 27; index > 0; index--) begin
      push_fragment(1, key_of(index % 8, index / 8 + 1));
    end
    wait_idle();
    check(config_expected.size() == 0, "configuration words missing");

    // Random traffic over carriers 0 to 27, copies on one or both paths
    for (int carrier = 0; carrier < 28; carrier++) begin
      for (int counter = 0; counter < WINDOW; counter++) begin
        int key;
        int roll;
        key = key_of(carrier, counter);
        if (slot_state[carrier][counter] == EMPTY) begin
          roll = $urandom % 4;
          if (roll != 1) begin
            order[0].push_back(key);
          end
          if (roll != 0) begin
            order[1].push_back(key);
          end
        end
      end
    end
    for (int path = 0; path < 2; path++) begin
      order[path].shuffle();
      for (int index = 0; index < order[path].size(); index++) begin
        push_fragment(path, order[path][index]);
      end
    end

    // Aborts of one and two cycles while units are taken ahead of the freed
    // ones; the units behind the freed one are taken again
    repeat (150) @(posedge clk);
    abort[0] <= 1'b1;
    @(posedge clk);
    abort[0] <= 1'b0;
    repeat (120) @(posedge clk);
    abort[1] <= 1'b1;
    repeat (2) @(posedge clk);
    abort[1] <= 1'b0;
    wait_idle();
    for (int carrier = 0; carrier < 28; carrier++) begin
      for (int counter = 0; counter < WINDOW; counter++) begin
        if (slot_state[carrier][counter] == EMPTY) begin
          push_fragment(1, key_of(carrier, counter));
          short_abort_lost++;
        end
      end
    end
    wait_idle();

    // Path A aborts with units queued and slots reserved, three times at random points
    // Reads aimed at its bank hold its writes back, so reservations pile up
    read_percent = 100;
    aim_percent = 100;
    for (int round = 0; round < 3; round++) begin
      // Single-word fragments first, so that several are reserved before the writes stall
      for (int size = 1; size <= 8; size++) begin
        for (int carrier = 28; carrier < CARRIERS; carrier++) begin
          for (int counter = 0; counter < WINDOW; counter++) begin
            if (slot_state[carrier][counter] == EMPTY && slot_words_of(key_of(carrier, counter)) == size
                && pending[0].size() < 20) begin
              push_fragment(0, key_of(carrier, counter));
            end
          end
        end
      end
      repeat (20 + $urandom % 100) @(posedge clk);
      released_before = released[0];
      abort[0] <= 1'b1;
      pending[0].delete();
      repeat (40) @(posedge clk);
      check(fifo_units[0].size() == 0, "abort left units queued");
      abort[0] <= 1'b0;
      repeat (10) @(posedge clk);
      check(!reserved_anywhere(), "abort left slots reserved");
      $display("abort %0d released %0d reservations", round, released[0] - released_before);
      most_released = released[0] - released_before > most_released ? released[0] - released_before : most_released;
    end
    check(most_released > 2, "no abort released more than two reservations");
    read_percent = 40;
    aim_percent = 50;

    // Lost fragments come again on path B
    for (int carrier = 28; carrier < CARRIERS; carrier++) begin
      for (int counter = 0; counter < WINDOW; counter++) begin
        if (slot_state[carrier][counter] == EMPTY) begin
          push_fragment(1, key_of(carrier, counter));
          lost.push_back(key_of(carrier, counter));
        end
      end
    end
    wait_idle();

    // Every slot read back through both buses
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int counter = 0; counter < WINDOW; counter++) begin
        int key;
        key = key_of(carrier, counter);
        check(slot_state[carrier][counter] == PRESENT, $sformatf("fragment %h never present", key));
        for (int word = 0; word < slot_words_of(key); word++) begin
          readback.push_back(key * 8 + word);
        end
      end
    end
    wait_idle();
    repeat (5) @(posedge clk);

    // A configuration frame behind a long fragment and its dropped copies, cut by
    // short aborts once its first word is written: no word may be written twice
    for (int length = 2; length <= 10; length += 4) begin
      int key_full;
      clear_slots = 1'b1;
      @(posedge clk);
      clear_slots = 1'b0;
      key_full = -1;
      for (int counter = 0; counter < WINDOW; counter++) begin
        if (key_full < 0 && words_of(length_of(key_of(3, counter))) == 16) begin
          key_full = key_of(3, counter);
        end
      end
      retry_percent = 0;
      read_percent = 0;
      for (int copy = 0; copy < 6; copy++) begin
        push_fragment(0, key_full);
      end
      push_config(8);
      push_fragment(0, key_of(4, 0));
      wait (cfg_valid[0]);
      @(posedge clk);
      abort[0] <= 1'b1;
      repeat (length) @(posedge clk);
      abort[0] <= 1'b0;
      wait_idle();
      config_written_once++;
      config_expected.delete();
    end
    check(config_written_once == 3, "configuration cases not run");
    retry_percent = 10;
    read_percent = 40;

    // Streams of one-word fragments: kept on path A, then their copies on path B
    clear_slots = 1'b1;
    @(posedge clk);
    clear_slots = 1'b0;
    read_percent = 0;
    retry_percent = 0;
    @(posedge clk);
    rate_start();
    for (int index = 0; index < 96; index++) begin
      push_fragment(0, key_of(index % CARRIERS, 4096 + index / CARRIERS));
    end
    wait_idle();
    rate_armed = 1'b0;
    kept_rate = rate_of(0);
    check(rate_tests[0] == 96, $sformatf("%0d of 96 one-word fragments tested", rate_tests[0]));
    rate_start();
    for (int index = 0; index < 96; index++) begin
      push_fragment(1, key_of(index % CARRIERS, 4096 + index / CARRIERS));
    end
    wait_idle();
    rate_armed = 1'b0;
    dropped_rate = rate_of(1);
    check(rate_tests[1] == 96, $sformatf("%0d of 96 copies tested", rate_tests[1]));

    // Both paths at once, each with its own fresh one-word fragments
    clear_slots = 1'b1;
    @(posedge clk);
    clear_slots = 1'b0;
    @(posedge clk);
    rate_start();
    for (int index = 0; index < 96; index++) begin
      push_fragment(0, key_of(index % 16, 4096 + index / 16));
      push_fragment(1, key_of(16 + index % 16, 4096 + index / 16));
    end
    wait_idle();
    rate_armed = 1'b0;
    both_rate = (rate_of(0) + rate_of(1)) / 2.0;
    read_percent = 40;
    retry_percent = 10;
    $display("FIGURE cycles per kept one-word fragment %0.2f, per dropped copy %0.2f, both paths kept %0.2f",
             kept_rate, dropped_rate, both_rate);

    check(pushes[0] == pops[0] && pushes[1] == pops[1], "units pushed and popped differ");
    check(ties != 0, "no bank shared by both movers");
    check(reads_first != 0, "no read taken ahead of a write");
    check(urgent_first != 0, "no urgent write taken ahead of a read");
    $display("short aborts lost %0d fragments", short_abort_lost);
    check(short_abort_lost <= 3, "a short abort lost more than the units it freed");
    $display("units %0d/%0d, accepted %0d/%0d, dropped %0d/%0d, marked %0d/%0d, released %0d, lost by abort %0d",
             pushes[0], pushes[1], accepted[0], accepted[1], dropped[0], dropped[1], marked[0], marked[1],
             released[0], lost.size());
    $display("ties %0d (%0d of them beside a read), reads first %0d, urgent first %0d, reads checked %0d",
             ties, urgent_ties, reads_first, urgent_first, reads_checked);
    $display("read start after a full-size fragment %0d cycles, drop to drop %0d cycles", full_fragment_best, drop_best);
    check(full_fragment_best >= 16, "a unit was read before the full-size fragment ahead of it");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

endmodule
