// Unit testbench of the release against a behavioural scoreboard and bank stub.
module gd_release_tb #(
  parameter int CARRIERS = 32
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 512 / CARRIERS;
  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PRESENT = 2'd2;
  localparam logic [1:0] STALE = 2'd3;
  localparam int TIMEOUT = 120;            // gap timer of the stub, in cycles
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.75 clk = ~clk;

  // DEVICE
  logic [CARRIERS-1:0] ready_vec;
  logic [CARRIERS-1:0] held_vec;
  logic [CARRIERS-1:0] pending_vec = '0;  // no change held in this bench
  logic [4:0]  q_carrier;
  logic        q_after_head;
  logic        q_releasable;
  logic        q_head_valid;
  logic [15:0] q_head;
  logic [1:0]  q_head_state;
  logic [6:0]  q_head_length;
  logic        q_head_s;
  logic        q_head_e;
  logic [1:0]  q_next_state;
  logic [6:0]  q_next_length;
  logic        q_next_s;
  logic        q_next_e;
  logic        adv_valid;
  logic [4:0]  adv_carrier;
  logic        open_valid;
  logic [4:0]  open_carrier;
  logic        abort_valid;
  logic [4:0]  abort_carrier;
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
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_ready;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;

  gd_release #(.CARRIERS(CARRIERS)) dut (.*);

  // STUB STATE
  logic         open_before = 1'b0;
  logic [4:0]   carrier_before = '0;
  typedef struct packed {
    logic [15:0]  counter;
    logic [6:0]   length;
    logic         s;
    logic         e;
    logic         lost;        // never delivered
    logic [15:0]  gap;         // cycles after the carrier's previous delivery
    logic [511:0] data;        // byte 0 in bits 511:504
  } fragment_t;

  logic [1:0]   slot_state [CARRIERS][WINDOW];
  logic [6:0]   slot_length [CARRIERS][WINDOW];
  logic         slot_s [CARRIERS][WINDOW];
  logic         slot_e [CARRIERS][WINDOW];
  logic [15:0]  head_counter [CARRIERS];
  logic [63:0]  bank [8][512];
  fragment_t    pending [CARRIERS][$];
  logic [15:0]  next_counter [CARRIERS];
  int           last_delivery [CARRIERS];
  int           gap_timer [CARRIERS];
  bit           skip_after_abort;

  // expected PDUs per carrier, in order
  byte unsigned expect_bytes [CARRIERS][$];
  int           expect_length [CARRIERS][$];
  int           expect_reason [CARRIERS][$];   // 0 good, 1 CRC fails, 2 ended early
  int           open_order [$];

  // CONTROLS AND FIGURES
  int  cycle = 0;
  int  errors = 0;
  int  grant_percent = 100;
  int  ready_percent = 100;
  int  stall_length = 0;
  int  stall_left = 0;
  bit  corrupt_bank = 1'b0;
  int  pdus_checked = 0;
  int  words_moved = 0;
  int  first_word_cycle = -1;
  int  last_word_cycle = -1;
  bit  latency_armed = 1'b0;
  int  latency_mark_cycle = -1;
  int  latency_seen = -1;
  int  opens_seen = 0;
  int  open_log [$];
  int  seen_reason [3] = '{0, 0, 0};
  int  seen_pairs = 0;
  int  seen_refusals = 0;
  int  seen_stalls = 0;
  int  seen_aborts = 0;
  int  seen_markers = 0;
  int  seen_wait_cycles = 0;
  int  seen_deferred = 0;
  int  seen_stale = 0;
  int  seen_unused = 0;

  // REFERENCE CRC
  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned value);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (crc[31] ^ value[bit_index]) begin
        crc = {crc[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // RELEASABLE RULE
  function automatic bit releasable(int carrier);
    int slot;
    slot = int'(head_counter[carrier][SLOT_BITS-1:0]);
    if (slot_state[carrier][slot] != PRESENT || !slot_s[carrier][slot]) begin
      return 1'b0;
    end
    for (int offset = 0; offset < WINDOW; offset++) begin
      slot = (int'(head_counter[carrier]) + offset) % WINDOW;
      if (slot_state[carrier][slot] != PRESENT) begin
        return 1'b0;
      end
      if (offset > 0 && slot_s[carrier][slot]) begin
        return 1'b1;
      end
      if (slot_e[carrier][slot] || offset + 1 >= WINDOW / 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PDU BUILDERS
  // A fragmented PDU carries its CRC in its last four bytes; a bad one has a
  // payload byte changed after the CRC was taken.
  task automatic queue_pdu(int carrier, int sizes[$], bit bad_crc = 1'b0, int lost_index = -1,
                           bit cut = 1'b0, int slow_from = -1, int slow_gap = 0);
    byte unsigned payload [$];
    int total;
    bit fragmented;
    logic [31:0] crc;
    int position;
    int expected_count;
    fragment_t fragment;

    total = 0;
    foreach (sizes[index]) begin
      total += sizes[index];
    end
    fragmented = (sizes.size() > 1) || cut;
    for (int index = 0; index < total; index++) begin
      payload.push_back(byte'($urandom_range(0, 255)));
    end
    if (fragmented && !cut) begin
      crc = 32'hFFFF_FFFF;
      for (int index = 0; index < total - 4; index++) begin
        crc = crc_step(crc, payload[index]);
      end
      payload[total - 4] = crc[31:24];
      payload[total - 3] = crc[23:16];
      payload[total - 2] = crc[15:8];
      payload[total - 1] = crc[7:0];
      if (bad_crc) begin
        payload[0] = payload[0] ^ 8'h5A;
      end
    end

    position = 0;
    expected_count = 0;
    foreach (sizes[index]) begin
      fragment = '0;
      fragment.counter = next_counter[carrier];
      next_counter[carrier] = next_counter[carrier] + 16'd1;
      fragment.length = 7'(sizes[index]);
      fragment.s = (index == 0);
      fragment.e = (index == sizes.size() - 1) && !cut;
      fragment.lost = (index == lost_index);
      fragment.gap = (slow_from >= 0 && index >= slow_from) ? 16'(slow_gap) : 16'd0;
      for (int offset = 0; offset < 64; offset++) begin
        fragment.data[511 - 8 * offset -: 8] = (offset < sizes[index]) ? payload[position + offset]
                                                                         : byte'($urandom_range(0, 255));
      end
      if (lost_index < 0 || index < lost_index) begin
        expected_count += sizes[index];
      end
      position += sizes[index];
      pending[carrier].push_back(fragment);
    end

    // A loss inside the first WINDOW/2 fragments drops the PDU unseen, a later
    // one ends it early once the PDU is streaming.
    if (lost_index >= 0 && lost_index < WINDOW / 2) begin
      return;
    end
    for (int index = 0; index < expected_count; index++) begin
      expect_bytes[carrier].push_back(payload[index]);
    end
    expect_length[carrier].push_back(expected_count);
    expect_reason[carrier].push_back((cut || lost_index >= 0) ? 2 : (fragmented && bad_crc) ? 1 : 0);
  endtask

  task automatic queue_random_pdu(int carrier);
    int count;
    int sizes [$];
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 4) begin
      sizes.push_back($urandom_range(1, 62));
      queue_pdu(carrier, sizes);
    end else begin
      count = $urandom_range(2, 6);
      for (int index = 0; index < count; index++) begin
        sizes.push_back($urandom_range(index == count - 1 ? 5 : 1, 61));
      end
      queue_pdu(carrier, sizes, kind == 9);
    end
  endtask

  function automatic bit all_done();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (pending[carrier].size() != 0 || expect_length[carrier].size() != 0) begin
        return 1'b0;
      end
    end
    return !eg_valid && !open_valid;
  endfunction

  task automatic wait_done(string phase, int limit);
    int start;
    start = cycle;
    while (!all_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("%s: not finished after %0d cycles", phase, limit);
        errors++;
        $finish;
      end
    end
    repeat (20) @(posedge clk);
    $display("phase %s done at cycle %0d, %0d PDUs checked so far", phase, cycle, pdus_checked);
  endtask

  // BANK MAP
  function automatic logic [2:0] bank_of(int carrier, logic [15:0] counter);
    return 3'(counter) + 3'(carrier);
  endfunction

  function automatic logic [8:0] row_of(int carrier, logic [15:0] counter, int word);
    return 9'((carrier << SLOT_BITS) | (int'(counter[SLOT_BITS-1:3]) << 3) | word);
  endfunction

  // BANK READS
  // Every granted claim reads its bank, as the bank array does, so a word the
  // reader did not take reaches the aligner on an untagged cycle and must be
  // left there. Only the words the reader takes must be present head words.
  logic [63:0] read_data_even [3];
  logic [63:0] read_data_odd [3];
  logic [2:0]  read_flag_even;
  logic [2:0]  read_flag_odd;

  assign rdata_even = read_flag_even[2] ? read_data_even[2] : 64'hDEAD_BEEF_DEAD_BEEF;
  assign rdata_odd = read_flag_odd[2] ? read_data_odd[2] : 64'hDEAD_BEEF_DEAD_BEEF;
  assign rvalid_even = read_flag_even[2];
  assign rvalid_odd = read_flag_odd[2];

  task automatic check_read(logic [2:0] bank_index, logic [8:0] row, bit odd_bus);
    int carrier;
    int slot;
    int word;
    int offset;
    carrier = int'(row) >> SLOT_BITS;
    slot = ((int'(row) >> 3) % (WINDOW / 8)) * 8 + int'(3'(bank_index - 3'(carrier)));
    word = int'(row[2:0]);
    offset = (slot - int'(head_counter[carrier][SLOT_BITS-1:0]) + WINDOW) % WINDOW;
    if (bank_index[0] != odd_bus) begin
      $error("read of bank %0d on the wrong bus", bank_index);
      errors++;
    end
    if (!open_valid || carrier != int'(open_carrier)) begin
      $error("read of carrier %0d while carrier %0d is open (%0b)", carrier, open_carrier, open_valid);
      errors++;
    end
    if (slot_state[carrier][slot] != PRESENT || offset > 1
        || word > (int'(slot_length[carrier][slot]) - 1) / 8) begin
      $error("read of carrier %0d slot %0d word %0d is not a present head word", carrier, slot, word);
      errors++;
    end
  endtask

  // STUB CYCLE
  // Outputs of the stub change after the clock edge (registered) or at the
  // falling edge (the same-cycle query answers), so the device samples them
  // settled.
  always @(posedge clk) begin
    int ending;
    bit release_now [CARRIERS];
    bit taken_even;
    bit taken_odd;
    ending = cycle;
    cycle++;
    if (rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        release_now[carrier] = releasable(carrier);
        ready_vec[carrier] <= release_now[carrier];
      end

      // opens
      if (dut.opened) begin
        opens_seen++;
        if (!release_now[int'(q_carrier)]) begin
          $error("carrier %0d opened while not releasable", q_carrier);
          errors++;
        end
        open_order.push_back(int'(q_carrier));
        open_log.push_back(int'(q_carrier));
      end

      open_before <= open_valid;
      carrier_before <= open_carrier;

      // coverage
      seen_pairs += int'(dut.u_reader.pair_grant);
      seen_refusals += int'((rd_valid_even && !rd_grant_even) || (rd_valid_odd && !rd_grant_odd));
      seen_stalls += int'(eg_valid && !eg_ready);
      seen_aborts += int'(abort_valid);
      seen_markers += int'(dut.u_reader.term_push);
      seen_wait_cycles += int'(dut.u_reader.waiting);
      seen_deferred += int'(dut.u_reader.deferred);

      // reads
      taken_even = (dut.u_reader.primary_grant && !dut.u_reader.primary_odd)
                   || (dut.u_reader.pair_grant && dut.u_reader.primary_odd);
      taken_odd = (dut.u_reader.primary_grant && dut.u_reader.primary_odd)
                  || (dut.u_reader.pair_grant && !dut.u_reader.primary_odd);
      if ((taken_even && !(rd_valid_even && rd_grant_even)) || (taken_odd && !(rd_valid_odd && rd_grant_odd))) begin
        $error("word taken without a granted claim on its bus");
        errors++;
      end
      seen_unused += int'(rd_valid_even && rd_grant_even && !taken_even)
                     + int'(rd_valid_odd && rd_grant_odd && !taken_odd);
      read_flag_even <= {read_flag_even[1:0], rd_valid_even & rd_grant_even};
      read_flag_odd <= {read_flag_odd[1:0], rd_valid_odd & rd_grant_odd};
      read_data_even[1] <= read_data_even[0];
      read_data_even[2] <= read_data_even[1];
      read_data_odd[1] <= read_data_odd[0];
      read_data_odd[2] <= read_data_odd[1];
      if (taken_even) begin
        check_read(rd_bank_even, rd_row_even, 1'b0);
      end
      if (taken_odd) begin
        check_read(rd_bank_odd, rd_row_odd, 1'b1);
      end
      if (rd_valid_even && rd_grant_even) begin
        read_data_even[0] <= bank[rd_bank_even][rd_row_even];
      end
      if (rd_valid_odd && rd_grant_odd) begin
        read_data_odd[0] <= bank[rd_bank_odd][rd_row_odd];
      end

      // advances, of the open carrier or of the one open in the cycle before
      if (adv_valid) begin
        int slot;
        slot = int'(head_counter[adv_carrier][SLOT_BITS-1:0]);
        if (!((open_valid && adv_carrier == open_carrier) || (open_before && adv_carrier == carrier_before))
            || slot_state[adv_carrier][slot] != PRESENT) begin
          $error("advance of carrier %0d without an open present head", adv_carrier);
          errors++;
        end
        slot_state[adv_carrier][slot] = EMPTY;
        head_counter[adv_carrier] = head_counter[adv_carrier] + 16'd1;
        gap_timer[adv_carrier] = 0;
      end

      // gap timer: an open PDU waiting for its head slot is ended, the gap skipped
      if (skip_after_abort) begin
        int carrier;
        carrier = int'(abort_carrier);
        for (int offset = 1; offset < WINDOW; offset++) begin
          if (slot_state[carrier][(int'(head_counter[carrier]) + offset) % WINDOW] == PRESENT) begin
            head_counter[carrier] = head_counter[carrier] + 16'(offset);
            break;
          end
        end
        gap_timer[carrier] = 0;
      end
      skip_after_abort = abort_valid;
      abort_valid <= 1'b0;
      if (open_valid && !abort_valid) begin
        int carrier;
        carrier = int'(open_carrier);
        if (slot_state[carrier][int'(head_counter[carrier][SLOT_BITS-1:0])] != PRESENT && !adv_valid) begin
          gap_timer[carrier]++;
          if (gap_timer[carrier] == TIMEOUT) begin
            abort_valid <= 1'b1;
            abort_carrier <= open_carrier;
          end
        end else begin
          gap_timer[carrier] = 0;
        end
      end

      // orphan tails are freed while no PDU is open on their carrier
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        int slot;
        slot = int'(head_counter[carrier][SLOT_BITS-1:0]);
        if (!(open_valid && int'(open_carrier) == carrier) && slot_state[carrier][slot] == PRESENT
            && !slot_s[carrier][slot]) begin
          slot_state[carrier][slot] = EMPTY;
          head_counter[carrier] = head_counter[carrier] + 16'd1;
        end
      end

      // deliveries (the mover's last write and its mark)
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        fragment_t fragment;
        int slot;
        logic [15:0] distance;
        if (pending[carrier].size() != 0) begin
          fragment = pending[carrier][0];
          slot = int'(fragment.counter[SLOT_BITS-1:0]);
          distance = fragment.counter - head_counter[carrier];
          // a slow fragment's slot is first held by a stale reservation
          if (distance < 16'(WINDOW) && fragment.gap != 0 && slot_state[carrier][slot] == EMPTY
              && ending - last_delivery[carrier] == int'(fragment.gap) / 2) begin
            slot_state[carrier][slot] = STALE;
            seen_stale++;
          end
          if (distance < 16'(WINDOW) && slot_state[carrier][slot] inside {EMPTY, STALE}
              && ending - last_delivery[carrier] >= int'(fragment.gap)) begin
            void'(pending[carrier].pop_front());
            last_delivery[carrier] = ending;
            if (!fragment.lost) begin
              for (int word = 0; word < 8; word++) begin
                logic [2:0] bank_index;
                logic [8:0] row;
                bank_index = bank_of(carrier, fragment.counter);
                row = row_of(carrier, fragment.counter, word);
                bank[bank_index][row] = fragment.data[511 - 64 * word -: 64];
              end
              if (corrupt_bank && fragment.length > 7'd20) begin
                bank[bank_of(carrier, fragment.counter)][row_of(carrier, fragment.counter, 1)][7] ^= 1'b1;
                corrupt_bank = 1'b0;
              end
              slot_state[carrier][slot] = PRESENT;
              slot_length[carrier][slot] = fragment.length;
              slot_s[carrier][slot] = fragment.s;
              slot_e[carrier][slot] = fragment.e;
              if (latency_armed) begin
                latency_mark_cycle = ending;
              end
            end
          end
        end
      end
    end
  end

  // QUERY ANSWERS AND GRANTS
  always @(negedge clk) begin
    int carrier;
    int head_slot;
    int next_slot;
    carrier = int'(q_carrier);
    head_slot = int'(head_counter[carrier][SLOT_BITS-1:0]);
    next_slot = (head_slot + 1) % WINDOW;
    q_releasable = rst_n && (q_after_head ? slot_state[carrier][next_slot] == PRESENT && slot_s[carrier][next_slot]
                                            && slot_e[carrier][next_slot]
                                          : releasable(carrier));
    q_head_valid = 1'b1;
    q_head = head_counter[carrier];
    q_head_state = slot_state[carrier][head_slot];
    q_head_length = slot_length[carrier][head_slot];
    q_head_s = slot_s[carrier][head_slot];
    q_head_e = slot_e[carrier][head_slot];
    q_next_state = slot_state[carrier][next_slot];
    q_next_length = slot_length[carrier][next_slot];
    q_next_s = slot_s[carrier][next_slot];
    q_next_e = slot_e[carrier][next_slot];
    rd_grant_even = ($urandom_range(1, 100) <= grant_percent);
    rd_grant_odd = ($urandom_range(1, 100) <= grant_percent);
    if (stall_left > 0) begin
      stall_left--;
      eg_ready = 1'b0;
    end else if (stall_length > 0 && $urandom_range(1, 200) == 1) begin
      stall_left = stall_length;
      eg_ready = 1'b0;
    end else begin
      eg_ready = ($urandom_range(1, 100) <= ready_percent);
    end
  end

  // EGRESS CHECK
  byte unsigned received [$];
  bit           in_pdu = 1'b0;
  logic [63:0]  last_data;
  logic [5:0]   last_flags;
  bit           last_stalled = 1'b0;

  int egress_cycle = 0;

  always @(posedge clk) begin
    int ending;
    ending = egress_cycle;
    egress_cycle++;
    if (rst_n) begin
      if (last_stalled && (!eg_valid || eg_data != last_data
                           || {eg_sop, eg_eop, eg_empty, eg_error} != last_flags)) begin
        $error("egress word changed while stalled");
        errors++;
      end
      last_stalled = eg_valid && !eg_ready;
      last_data = eg_data;
      last_flags = {eg_sop, eg_eop, eg_empty, eg_error};
      if (latency_armed && eg_valid && eg_sop && latency_seen < 0) begin
        latency_seen = ending - latency_mark_cycle;
      end
      if (eg_valid && eg_ready) begin
        int count;
        words_moved++;
        if (first_word_cycle < 0) begin
          first_word_cycle = ending;
        end
        last_word_cycle = ending;
        if (eg_sop == in_pdu) begin
          $error("sop %0b inside a PDU %0b", eg_sop, in_pdu);
          errors++;
        end
        if (!eg_eop && (eg_empty != 0 || eg_error)) begin
          $error("empty or error on a word that is not eop");
          errors++;
        end
        in_pdu = !eg_eop;
        count = eg_eop ? 8 - int'(eg_empty) : 8;
        for (int index = 0; index < count; index++) begin
          received.push_back(eg_data[63 - 8 * index -: 8]);
        end
        if (eg_eop) begin
          int carrier;
          if (open_order.size() == 0) begin
            $error("PDU on egress with no open");
            errors++;
            $finish;
          end
          carrier = open_order.pop_front();
          if (expect_length[carrier].size() == 0) begin
            $error("carrier %0d sent a PDU that was not expected", carrier);
            errors++;
            $finish;
          end
          if (received.size() != expect_length[carrier][0]) begin
            $error("carrier %0d PDU of %0d bytes, %0d expected", carrier, received.size(),
                   expect_length[carrier][0]);
            errors++;
          end
          for (int index = 0; index < expect_length[carrier][0]; index++) begin
            if (index < received.size() && received[index] != expect_bytes[carrier][index]) begin
              $error("carrier %0d PDU byte %0d is %02x, %02x expected", carrier, index, received[index],
                     expect_bytes[carrier][index]);
              errors++;
              break;
            end
          end
          if (eg_error != (expect_reason[carrier][0] != 0)) begin
            $error("carrier %0d PDU error %0b, reason %0d expected", carrier, eg_error,
                   expect_reason[carrier][0]);
            errors++;
          end
          seen_reason[expect_reason[carrier][0]]++;
          for (int index = 0; index < expect_length[carrier][0]; index++) begin
            void'(expect_bytes[carrier].pop_front());
          end
          void'(expect_length[carrier].pop_front());
          void'(expect_reason[carrier].pop_front());
          received.delete();
          pdus_checked++;
        end
      end
    end
  end

  // CRC STEP AGAINST THE BIT-SERIAL REFERENCE
  logic [31:0] step_crc_in;
  logic [63:0] step_data;
  logic [3:0]  step_bytes;
  logic [31:0] step_crc_out;

  gd_crc32 u_crc_step (
    .crc_in  (step_crc_in),
    .data    (step_data),
    .bytes   (step_bytes),
    .crc_out (step_crc_out)
  );

  task automatic check_crc_step();
    logic [31:0] expected;
    for (int trial = 0; trial < 400; trial++) begin
      step_crc_in = $urandom();
      step_data = {$urandom(), $urandom()};
      step_bytes = 4'(trial % 8 + 1);
      #1;
      expected = step_crc_in;
      for (int index = 0; index < int'(step_bytes); index++) begin
        expected = crc_step(expected, step_data[63 - 8 * index -: 8]);
      end
      if (step_crc_out != expected) begin
        $error("CRC step over %0d bytes gives %08x, %08x expected", step_bytes, step_crc_out, expected);
        errors++;
      end
    end
  endtask

  // PHASES
  initial begin
    int sizes [$];
    int words_before;
    int held_start;
    int rate_words;
    int rate_cycles;
    int latency_single;
    int latency_fragmented;
    int latency_short;
    int spread_words;
    int spread_cycles;
    int single_words;
    int single_cycles;

    if ($test$plusargs("corrupt")) begin
      corrupt_bank = 1'b1;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      head_counter[carrier] = 16'(carrier * 2047 + 65530);
      next_counter[carrier] = head_counter[carrier];
      last_delivery[carrier] = 0;
      gap_timer[carrier] = 0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        slot_state[carrier][slot] = EMPTY;
        slot_length[carrier][slot] = 7'd0;
        slot_s[carrier][slot] = 1'b0;
        slot_e[carrier][slot] = 1'b0;
      end
    end
    ready_vec = '0;
    held_vec = '0;
    abort_valid = 1'b0;
    abort_carrier = '0;
    skip_after_abort = 1'b0;
    read_flag_even = '0;
    read_flag_odd = '0;
    check_crc_step();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // latency, with the release idle and the banks free
    sizes = '{40};
    latency_armed = 1'b1;
    queue_pdu(3, sizes);
    wait_done("latency single", 200);
    latency_single = latency_seen;
    latency_armed = 1'b0;

    // basic mix with refused grants and a slow egress
    grant_percent = 70;
    ready_percent = 60;
    for (int round = 0; round < 12; round++) begin
      for (int carrier = 0; carrier < CARRIERS; carrier += 3) begin
        queue_random_pdu(carrier);
      end
    end
    wait_done("mixed", 20000);

    // early ends: a later S while the PDU is complete, and while it streams
    grant_percent = 100;
    ready_percent = 100;
    sizes = '{20, 61, 33};
    queue_pdu(4, sizes, 1'b0, -1, 1'b1);
    sizes = '{12, 15};
    queue_pdu(4, sizes);
    // the bytes before the wait fill whole words, so one word must be held back
    sizes.delete();
    for (int index = 0; index < WINDOW / 2; index++) begin
      sizes.push_back(61);
    end
    sizes.push_back(56);
    queue_pdu(5, sizes, 1'b0, -1, 1'b1);
    sizes = '{44};
    queue_pdu(5, sizes, 1'b0, -1, 1'b0, 0, WINDOW * 4 + 70);
    wait_done("early end", 5000);

    // a long streamed PDU, one that waits for slow fragments, one cut by a loss
    sizes.delete();
    for (int index = 0; index < WINDOW + 9; index++) begin
      sizes.push_back(index == WINDOW + 8 ? 37 : 61);
    end
    queue_pdu(9, sizes);
    queue_pdu(10, sizes, 1'b0, -1, 1'b0, 10, 40);
    sizes[WINDOW / 2 + 3] = 57;
    queue_pdu(11, sizes, 1'b0, WINDOW / 2 + 4);
    sizes = '{9, 50};
    queue_pdu(11, sizes);
    wait_done("streamed", 20000);

    // backpressure with long stalls
    grant_percent = 85;
    ready_percent = 80;
    stall_length = 60;
    for (int round = 0; round < 8; round++) begin
      for (int carrier = 1; carrier < CARRIERS; carrier += 4) begin
        queue_random_pdu(carrier);
      end
    end
    wait_done("backpressure", 40000);
    stall_length = 0;

    // held carriers go first
    grant_percent = 100;
    ready_percent = 100;
    sizes = '{61, 61, 61, 61, 61, 61, 61, 40};
    queue_pdu(1, sizes);
    repeat (12) @(posedge clk);
    sizes = '{20};
    queue_pdu(5, sizes);
    queue_pdu(9, sizes);
    queue_pdu(14, sizes);
    held_vec[14] = 1'b1;
    held_start = open_log.size();
    wait_done("held", 2000);
    held_vec = '0;
    if (open_log.size() != held_start + 3 || open_log[held_start] != 14) begin
      $error("held carrier 14 was not served first");
      errors++;
    end

    // rate over 61- and 62-byte fragments
    words_before = words_moved;
    first_word_cycle = -1;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int round = 0; round < 3; round++) begin
        sizes = '{61, 61, 61, 61};
        queue_pdu(carrier, sizes);
        sizes = '{62};
        queue_pdu(carrier, sizes);
      end
    end
    wait_done("rate", 20000);
    rate_words = words_moved - words_before;
    rate_cycles = last_word_cycle - first_word_cycle + 1;

    // one-word PDUs back to back, spread over every carrier and then on one carrier
    words_before = words_moved;
    first_word_cycle = -1;
    for (int round = 0; round < 8; round++) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        sizes = '{$urandom_range(1, 8)};
        queue_pdu(carrier, sizes);
      end
    end
    wait_done("one-word spread", 5000);
    spread_words = words_moved - words_before;
    spread_cycles = last_word_cycle - first_word_cycle + 1;
    words_before = words_moved;
    first_word_cycle = -1;
    for (int round = 0; round < 96; round++) begin
      sizes = '{$urandom_range(1, 8)};
      queue_pdu(6, sizes);
    end
    wait_done("one-word single carrier", 5000);
    single_words = words_moved - words_before;
    single_cycles = last_word_cycle - first_word_cycle + 1;

    // the same with refused reads and a slow egress, on two carriers and on all
    grant_percent = 70;
    ready_percent = 70;
    for (int round = 0; round < 48; round++) begin
      sizes = '{$urandom_range(1, 12)};
      queue_pdu(round % 2 == 0 ? 6 : 7, sizes);
      sizes = '{$urandom_range(1, 8)};
      queue_pdu(round % CARRIERS, sizes);
    end
    wait_done("one-word refused", 5000);
    grant_percent = 100;
    ready_percent = 100;

    // latency of a fragmented PDU, made releasable by its last mark, and of a one-word PDU
    sizes = '{25, 30};
    queue_pdu(12, sizes);
    pending[12][1].gap = 16'd40;
    latency_seen = -1;
    latency_armed = 1'b1;
    wait_done("latency fragmented", 300);
    latency_fragmented = latency_seen;
    sizes = '{6};
    latency_seen = -1;
    queue_pdu(13, sizes);
    wait_done("latency short", 300);
    latency_short = latency_seen;
    latency_armed = 1'b0;

    // At 32 carriers a held carrier at the top of the vector goes first, and the round robin then
    // wraps from it to the lowest ready carrier
    if (CARRIERS > 16) begin
      sizes = '{61, 61, 61, 61, 61, 61, 61, 40};
      queue_pdu(16, sizes);
      repeat (12) @(posedge clk);
      sizes = '{20};
      queue_pdu(17, sizes);
      queue_pdu(24, sizes);
      queue_pdu(CARRIERS - 1, sizes);
      held_vec[CARRIERS - 1] = 1'b1;
      held_start = open_log.size();
      wait_done("held upper carrier", 2000);
      held_vec = '0;
      if (open_log.size() != held_start + 3 || open_log[held_start] != CARRIERS - 1
          || open_log[held_start + 1] != 17 || open_log[held_start + 2] != 24) begin
        $error("held carrier %0d was not served first, or the round robin did not wrap to 17 and 24",
               CARRIERS - 1);
        errors++;
      end
    end

    $display("FIGURE egress_words_per_cycle %0d/%0d = %0.4f", rate_words, rate_cycles,
             real'(rate_words) / real'(rate_cycles));
    $display("FIGURE one_word_pdus_per_cycle spread %0d/%0d = %0.4f single_carrier %0d/%0d = %0.4f",
             spread_words, spread_cycles, real'(spread_words) / real'(spread_cycles),
             single_words, single_cycles, real'(single_words) / real'(single_cycles));
    $display("FIGURE first_word_latency_from_mark single %0d fragmented %0d one_word %0d cycles",
             latency_single, latency_fragmented, latency_short);
    if (rate_words != rate_cycles) begin
      $error("egress rate below one word a cycle");
      errors++;
    end
    if (latency_single > 8 || latency_fragmented > 8) begin
      $error("first word later than 8 cycles after the mark");
      errors++;
    end
    $display("COVERAGE good %0d crc_fail %0d early_end %0d pairs %0d refusals %0d stalls %0d aborts %0d markers %0d wait_cycles %0d deferred %0d stale %0d unused_claims %0d",
             seen_reason[0], seen_reason[1], seen_reason[2], seen_pairs, seen_refusals, seen_stalls,
             seen_aborts, seen_markers, seen_wait_cycles, seen_deferred, seen_stale, seen_unused);
    if (seen_reason[0] == 0 || seen_reason[1] == 0 || seen_reason[2] == 0 || seen_pairs == 0
        || seen_refusals == 0 || seen_stalls == 0 || seen_aborts == 0 || seen_markers < 2
        || seen_wait_cycles == 0 || seen_deferred == 0 || seen_stale == 0 || seen_unused == 0) begin
      $error("a case was not covered");
      errors++;
    end
    if (opens_seen != pdus_checked) begin
      $error("%0d opens for %0d PDUs", opens_seen, pdus_checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d PDUs checked", errors, pdus_checked);
    end
    $display("PASS: %0d PDUs checked, %0d words", pdus_checked, words_moved);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(7.50 * 400000);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
