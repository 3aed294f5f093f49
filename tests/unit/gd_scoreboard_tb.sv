// Unit testbench of the scoreboard: tests, marks, release, skips and configuration.
module gd_scoreboard_tb #(
  parameter int CARRIERS = 32
);

  // The scoreboard is built with the limit that the top passes it.
`ifdef GSE_DEDUP_GAP_TIMEOUT_LIMIT
  localparam int GAP_TIMEOUT_LIMIT = `GSE_DEDUP_GAP_TIMEOUT_LIMIT;
`else
  localparam int GAP_TIMEOUT_LIMIT = 2303;
`endif

  localparam int WINDOW = 512 / CARRIERS;
  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] DUPLICATE = 3'd1;
  localparam logic [2:0] LATE = 3'd2;
  localparam logic [2:0] AHEAD = 3'd3;
  localparam logic [2:0] DISABLED = 3'd4;
  localparam logic [2:0] RETRY = 3'd5;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;
  localparam logic [1:0] STALE = 2'd3;

  logic                clk;
  logic                rst_n;
  logic                a_tst_valid;
  logic [4:0]          a_tst_carrier;
  logic [15:0]         a_tst_counter;
  logic [2:0]          a_tst_result;
  logic                a_mrk_valid;
  logic [4:0]          a_mrk_carrier;
  logic [SLOT_BITS-1:0] a_mrk_slot;
  logic [6:0]          a_mrk_length;
  logic                a_mrk_s;
  logic                a_mrk_e;
  logic                a_mrk_drop;
  logic                b_tst_valid;
  logic [4:0]          b_tst_carrier;
  logic [15:0]         b_tst_counter;
  logic [2:0]          b_tst_result;
  logic                b_mrk_valid;
  logic [4:0]          b_mrk_carrier;
  logic [SLOT_BITS-1:0] b_mrk_slot;
  logic [6:0]          b_mrk_length;
  logic                b_mrk_s;
  logic                b_mrk_e;
  logic                b_mrk_drop;
  logic                cfg_valid;
  logic [7:0]          cfg_addr;
  logic [23:0]         cfg_data;
  logic [CARRIERS-1:0] ready_vec;
  logic [CARRIERS-1:0] held_vec;
  logic [4:0]          q_carrier;
  logic                q_after_head = 1'b0;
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

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  gd_scoreboard #(
    .CARRIERS          (CARRIERS),
    .TIMEOUT_MAX       (GAP_TIMEOUT_LIMIT)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .a_tst_valid   (a_tst_valid),
    .a_tst_carrier (a_tst_carrier),
    .a_tst_counter (a_tst_counter),
    .a_tst_result  (a_tst_result),
    .a_mrk_valid   (a_mrk_valid),
    .a_mrk_carrier (a_mrk_carrier),
    .a_mrk_slot    (a_mrk_slot),
    .a_mrk_length  (a_mrk_length),
    .a_mrk_s       (a_mrk_s),
    .a_mrk_e       (a_mrk_e),
    .a_mrk_drop    (a_mrk_drop),
    .b_tst_valid   (b_tst_valid),
    .b_tst_carrier (b_tst_carrier),
    .b_tst_counter (b_tst_counter),
    .b_tst_result  (b_tst_result),
    .b_mrk_valid   (b_mrk_valid),
    .b_mrk_carrier (b_mrk_carrier),
    .b_mrk_slot    (b_mrk_slot),
    .b_mrk_length  (b_mrk_length),
    .b_mrk_s       (b_mrk_s),
    .b_mrk_e       (b_mrk_e),
    .b_mrk_drop    (b_mrk_drop),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ready_vec     (ready_vec),
    .held_vec      (held_vec),
    .q_carrier     (q_carrier),
    .q_after_head  (q_after_head),
    .q_releasable  (q_releasable),
    .q_head_valid  (q_head_valid),
    .q_head        (q_head),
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
    .abort_carrier (abort_carrier)
  );

  // DRIVERS
  task automatic quiet();
    a_tst_valid = 1'b0;
    a_tst_carrier = '0;
    a_tst_counter = '0;
    a_mrk_valid = 1'b0;
    a_mrk_carrier = '0;
    a_mrk_slot = '0;
    a_mrk_length = '0;
    a_mrk_s = 1'b0;
    a_mrk_e = 1'b0;
    a_mrk_drop = 1'b0;
    b_tst_valid = 1'b0;
    b_tst_carrier = '0;
    b_tst_counter = '0;
    b_mrk_valid = 1'b0;
    b_mrk_carrier = '0;
    b_mrk_slot = '0;
    b_mrk_length = '0;
    b_mrk_s = 1'b0;
    b_mrk_e = 1'b0;
    b_mrk_drop = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    adv_valid = 1'b0;
    adv_carrier = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    quiet();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic check(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      errors++;
      $display("FAIL %s: got %0d, want %0d (time %0t)", what, got, want, $time);
    end
  endtask

  // Test on path A alone, result checked before the clock edge.
  task automatic test_a(input int carrier, input int counter, input logic [2:0] want);
    a_tst_valid = 1'b1;
    a_tst_carrier = 5'(carrier);
    a_tst_counter = 16'(counter);
    #1;
    check($sformatf("A test %0d/%0d", carrier, counter), int'(a_tst_result), int'(want));
    step();
  endtask

  task automatic test_b(input int carrier, input int counter, input logic [2:0] want);
    b_tst_valid = 1'b1;
    b_tst_carrier = 5'(carrier);
    b_tst_counter = 16'(counter);
    #1;
    check($sformatf("B test %0d/%0d", carrier, counter), int'(b_tst_result), int'(want));
    step();
  endtask

  task automatic test_both(input int a_carrier, input int a_counter, input logic [2:0] a_want,
                           input int b_carrier, input int b_counter, input logic [2:0] b_want);
    a_tst_valid = 1'b1;
    a_tst_carrier = 5'(a_carrier);
    a_tst_counter = 16'(a_counter);
    b_tst_valid = 1'b1;
    b_tst_carrier = 5'(b_carrier);
    b_tst_counter = 16'(b_counter);
    #1;
    check($sformatf("A test %0d/%0d beside B", a_carrier, a_counter), int'(a_tst_result), int'(a_want));
    check($sformatf("B test %0d/%0d beside A", b_carrier, b_counter), int'(b_tst_result), int'(b_want));
    step();
  endtask

  task automatic mark_a(input int carrier, input int counter, input int length, input bit s, input bit e,
                        input bit drop);
    a_mrk_valid = 1'b1;
    a_mrk_carrier = 5'(carrier);
    a_mrk_slot = SLOT_BITS'(counter);
    a_mrk_length = 7'(length);
    a_mrk_s = s;
    a_mrk_e = e;
    a_mrk_drop = drop;
    step();
  endtask

  task automatic mark_b(input int carrier, input int counter, input int length, input bit s, input bit e,
                        input bit drop);
    b_mrk_valid = 1'b1;
    b_mrk_carrier = 5'(carrier);
    b_mrk_slot = SLOT_BITS'(counter);
    b_mrk_length = 7'(length);
    b_mrk_s = s;
    b_mrk_e = e;
    b_mrk_drop = drop;
    step();
  endtask

  // Reserve and fill one slot through path A.
  task automatic fill(input int carrier, input int counter, input int length, input bit s, input bit e);
    test_a(carrier, counter, ACCEPT);
    mark_a(carrier, counter, length, s, e, 1'b0);
  endtask

  task automatic configure(input int address, input int data);
    cfg_valid = 1'b1;
    cfg_addr = 8'(address);
    cfg_data = 24'(data);
    step();
  endtask

  task automatic advance(input int carrier);
    adv_valid = 1'b1;
    adv_carrier = 5'(carrier);
    step();
  endtask

  task automatic query(input int carrier);
    q_carrier = 5'(carrier);
    #1;
  endtask

  task automatic check_head(input int carrier, input bit valid, input int head, input logic [1:0] state);
    query(carrier);
    check($sformatf("carrier %0d head valid", carrier), int'(q_head_valid), int'(valid));
    if (valid) begin
      check($sformatf("carrier %0d head", carrier), int'(q_head), int'(head));
      check($sformatf("carrier %0d head state", carrier), int'(q_head_state), int'(state));
    end
  endtask

  task automatic wait_head(input int carrier, input int head, input int cycles);
    int waited;
    waited = 0;
    query(carrier);
    while ((!q_head_valid || q_head != 16'(head)) && waited < cycles) begin
      step();
      query(carrier);
      waited++;
    end
    check($sformatf("carrier %0d head reached", carrier), int'(q_head), int'(head));
  endtask

  // The ahead counter is read from the carrier's outputs because no port shows it.
  task automatic check_ahead(input int carrier, input bit valid, input int ahead);
    check($sformatf("carrier %0d ahead valid", carrier), int'(u_dut.ahead_live[carrier]), int'(valid));
    if (valid) begin
      check($sformatf("carrier %0d ahead", carrier), int'(u_dut.carrier_ahead[carrier]), ahead);
    end
  endtask

  // The gap timeout. The head is present without E and the counter after the missing one is reserved
  // in a cycle with the prescaler at 0. The timer is loaded at the next edge and takes its first tick 14
  // edges later, and the expiry, the skip's selection and the head's move take three edges more, so the
  // head moves 18 cycles after the reservation at one tick and 16 cycles later for each further tick.
  // The wait runs to the written value, so that a register that does not hold its limit shows the value
  // it took. A value above the limit is stored as the limit by its write, so the register is checked in
  // the cycle after the write and in the one after that.
  localparam int TIMEOUT_LIMIT = GAP_TIMEOUT_LIMIT;
  localparam int SKIP_CYCLES = 18;

  task automatic skip_timing(input int carrier, input int written);
    int stored;
    int cycles;
    int limit;
    int base;
    stored = written < 0 ? 'h100 : written > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : written;
    limit = SKIP_CYCLES + 16 * ((written < 0 ? 'h100 : written) + 2);
    if (written >= 0) begin
      configure('h01, written);
    end
    check($sformatf("gap timeout register after a write of %0d", written), int'(u_dut.gap_timeout_q), stored);
    step();
    check($sformatf("gap timeout register held after a write of %0d", written), int'(u_dut.gap_timeout_q), stored);
    stored = stored == 0 ? 1 : stored;
    base = 1000 * (carrier + 1);
    fill(carrier, base, 10, 1'b1, 1'b0);
    while (u_dut.prescale_q != 4'd0) begin
      step();
    end
    test_a(carrier, base + 2, ACCEPT);
    cycles = 0;
    query(carrier);
    while (q_head != 16'(base + 2) && cycles < limit) begin
      step();
      query(carrier);
      cycles++;
    end
    $display("gap timeout written %s: expected %0d ticks, measured %0d ticks (head moved after %0d cycles)",
             written < 0 ? "none (reset value 256)" : $sformatf("%0d", written), stored,
             (cycles - SKIP_CYCLES) / 16 + 1, cycles);
    check($sformatf("skip cycles with gap timeout written %0d", written), cycles, SKIP_CYCLES + 16 * (stored - 1));
  endtask

  // CASES
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    quiet();
    q_carrier = '0;
    open_valid = 1'b0;
    open_carrier = '0;
    #20;
    rst_n = 1'b1;
    idle(2);

    // First fragment takes the head, copies on either path are duplicates
    check_head(3, 0, 0, EMPTY);
    test_a(3, 100, ACCEPT);
    check_head(3, 1, 100, RESERVED);
    test_b(3, 100, DUPLICATE);
    test_b(3, 101, ACCEPT);
    test_both(3, 102, ACCEPT, 3, 102, DUPLICATE);
    test_both(3, 103, ACCEPT, 3, 104, ACCEPT);

    // Both paths on a carrier without head
    test_both(5, 200, ACCEPT, 5, 200, DUPLICATE);
    test_both(6, 300, ACCEPT, 6, 301, RETRY);
    check_head(6, 1, 300, RESERVED);
    test_b(6, 301, ACCEPT);

    // Window edges. The head slot is still reserved, so the carrier counts as
    // full and the first counter past the window is held.
    test_a(3, 100 + WINDOW - 1, ACCEPT);
    test_a(3, 100 + WINDOW, RETRY);
    test_a(3, 99, LATE);
    test_a(3, 100 + 32767, AHEAD);
    test_a(3, 100 + 32768, LATE);
    test_a(3, 100 - 1 + 65536, LATE);

    // Marks fill slots, query shows head and next slot
    mark_a(3, 100, 10, 1'b1, 1'b0, 1'b0);
    query(3);
    check("head present", int'(q_head_state), int'(PRESENT));
    check("head length", int'(q_head_length), int'(10));
    check("head S", int'(q_head_s), int'(1));
    check("head E", int'(q_head_e), int'(0));
    check("next reserved", int'(q_next_state), int'(RESERVED));
    check("not releasable", int'(q_releasable), int'(0));
    mark_b(3, 101, 20, 1'b0, 1'b1, 1'b0);
    query(3);
    check("next present", int'(q_next_state), int'(PRESENT));
    check("next length", int'(q_next_length), int'(20));
    check("next S", int'(q_next_s), int'(0));
    check("next E", int'(q_next_e), int'(1));
    check("releasable", int'(q_releasable), int'(1));
    step();
    check("ready flags", int'(ready_vec), 'h8);

    // A full carrier holds a fragment one window ahead
    test_a(3, 100 + WINDOW, RETRY);
    check("held flags", int'(held_vec), 'h8);
    test_a(3, 100 + 2 * WINDOW, AHEAD);

    // Release of the PDU: in the cycle of the advance a counter in the head slot
    // is retried, and any other is judged as against the new head
    open_valid = 1'b1;
    open_carrier = 5'd3;
    a_tst_valid = 1'b1;
    a_tst_carrier = 5'd3;
    a_tst_counter = 16'(100 + WINDOW);
    b_tst_valid = 1'b1;
    b_tst_carrier = 5'd3;
    b_tst_counter = 16'd105;
    adv_valid = 1'b1;
    adv_carrier = 5'd3;
    #1;
    check("retry in the head slot while head moves", int'(a_tst_result), int'(RETRY));
    check("accept beside the head while head moves", int'(b_tst_result), int'(ACCEPT));
    step();
    check("held flags cleared", int'(held_vec), int'(0));
    check_head(3, 1, 101, PRESENT);
    test_a(3, 101 + WINDOW, RETRY);
    check("held by the open PDU", int'(held_vec), 'h8);
    advance(3);
    open_valid = 1'b0;
    check_head(3, 1, 102, RESERVED);
    test_a(3, 101, LATE);
    test_a(3, 105, DUPLICATE);
    test_b(3, 102, DUPLICATE);

    // A stale slot after a resync is retried until its mark frees it
    configure('h04, 3);
    idle(2);
    check_head(3, 0, 0, EMPTY);
    test_a(3, 102, RETRY);
    mark_a(3, 102, 30, 1'b1, 1'b1, 1'b0);
    test_a(3, 102, ACCEPT);
    test_a(3, 103, RETRY);
    mark_b(3, 103, 30, 1'b1, 1'b1, 1'b1);
    test_a(3, 103, ACCEPT);
    check_head(3, 1, 102, RESERVED);

    // A dropped mark empties its slot
    test_a(8, 700, ACCEPT);
    mark_a(8, 700, 1, 1'b1, 1'b1, 1'b1);
    test_b(8, 700, ACCEPT);
    check_head(8, 1, 700, RESERVED);

    // Orphan tails at the head are freed one a cycle
    test_a(7, 500, ACCEPT);
    test_a(7, 501, ACCEPT);
    test_a(7, 502, ACCEPT);
    mark_a(7, 502, 42, 1'b1, 1'b1, 1'b0);
    mark_a(7, 501, 41, 1'b0, 1'b1, 1'b0);
    mark_b(7, 500, 40, 1'b0, 1'b1, 1'b0);
    wait_head(7, 502, 6);
    check_head(7, 1, 502, PRESENT);
    check("whole PDU releasable", int'(q_releasable), int'(1));

    // Asked past the head, the query answers for the slot after it
    q_after_head = 1'b1;
    query(7);
    check("empty slot after the head", int'(q_releasable), int'(0));
    q_after_head = 1'b0;
    idle(2);
    test_a(7, 503, ACCEPT);
    mark_a(7, 503, 5, 1'b1, 1'b1, 1'b0);
    q_after_head = 1'b1;
    query(7);
    check("whole PDU after the head", int'(q_releasable), int'(1));
    q_after_head = 1'b0;
    idle(1);
    test_a(7, 500, LATE);

    // Gap skip: the incomplete head PDU is dropped, the orphan after the gap freed
    configure('h01, 0);
    fill(9, 1000, 50, 1'b1, 1'b0);
    test_a(9, 1002, ACCEPT);
    mark_a(9, 1002, 51, 1'b0, 1'b1, 1'b0);
    test_a(9, 1004, ACCEPT);
    mark_a(9, 1004, 52, 1'b1, 1'b1, 1'b0);
    check_head(9, 1, 1000, PRESENT);
    wait_head(9, 1004, 80);
    check_head(9, 1, 1004, PRESENT);
    check("skipped carrier releasable", int'(q_releasable), int'(1));
    test_a(9, 1001, LATE);

    // A skip frees the present run, and a reservation it passes is lost at its mark
    fill(14, 7000, 90, 1'b1, 1'b0);
    test_a(14, 7001, ACCEPT);
    test_a(14, 7003, ACCEPT);
    mark_b(14, 7003, 93, 1'b1, 1'b1, 1'b0);
    wait_head(14, 7003, 80);
    check("skip left a releasable head", int'(q_releasable), int'(1));
    mark_a(14, 7001, 91, 1'b0, 1'b0, 1'b0);
    test_b(14, 7001, LATE);
    test_b(14, 7001 + WINDOW, ACCEPT);
    test_b(14, 7000 + WINDOW, ACCEPT);

    // Skip past the newest ahead counter; a passed reservation turns stale and
    // the other copy of the ahead counter is late
    test_a(10, 2000, ACCEPT);
    test_a(10, 2100, AHEAD);
    test_b(10, 2090, AHEAD);
    wait_head(10, 2101, 80);
    test_a(10, 2096, LATE);
    test_a(10, 2000 + WINDOW * ((101 + WINDOW - 1) / WINDOW), RETRY);
    mark_a(10, 2000, 60, 1'b1, 1'b1, 1'b0);
    test_a(10, 2000 + WINDOW * ((101 + WINDOW - 1) / WINDOW), ACCEPT);
    test_b(10, 2100, LATE);
    test_b(10, 2101, ACCEPT);
    test_a(10, 2101 + WINDOW, AHEAD);

    // Skip with a gap and an ahead counter: the head goes to the counter after
    // the ahead counter and every slot is passed, the filled slot after the gap
    // included. The ahead flag clears, so a reservation at the new head is not
    // skipped again.
    configure('h01, 4);
    begin
      int ahead;
      ahead = 800 + WINDOW + 9;
      fill(4, 800, 40, 1'b1, 1'b0);
      fill(4, 803, 43, 1'b1, 1'b1);
      test_a(4, 805, ACCEPT);
      test_both(4, 800 + WINDOW + 5, AHEAD, 4, ahead, AHEAD);
      check_head(4, 1, 800, PRESENT);
      wait_head(4, ahead + 1, 200);
      check_head(4, 1, ahead + 1, EMPTY);
      test_a(4, 803, LATE);
      test_b(4, ahead, LATE);
      test_b(4, ahead + 1, ACCEPT);
      idle(3 * 4 * 16);
      check_head(4, 1, ahead + 1, RESERVED);

      // freed and stale slots in the new window
      test_a(4, 800 + WINDOW * ((ahead + 1 - 800 + WINDOW - 1) / WINDOW), ACCEPT);
      test_a(4, 803 + WINDOW * ((ahead + 1 - 803 + WINDOW - 1) / WINDOW), ACCEPT);
      test_a(4, 805 + WINDOW * ((ahead + 1 - 805 + WINDOW - 1) / WINDOW), RETRY);
      mark_a(4, 805, 45, 1'b0, 1'b1, 1'b0);
      test_a(4, 805 + WINDOW * ((ahead + 1 - 805 + WINDOW - 1) / WINDOW), ACCEPT);
      configure('h04, 4);
    end

    // A copy of the ahead counter tested in every cycle meets the skip: it is
    // retried in the cycle the head moves and late in the next. The PDU after
    // the gap keeps the head PDU from being streamed.
    begin
      int ahead;
      int start_head;
      int tests;
      logic [2:0] result;
      ahead = 600 + WINDOW + 3;
      fill(2, 600, 30, 1'b1, 1'b0);
      fill(2, 602, 32, 1'b1, 1'b1);
      test_a(2, ahead, AHEAD);
      query(2);
      start_head = int'(q_head);
      tests = 0;
      result = RETRY;
      while (int'(q_head) == start_head && tests < 200) begin
        b_tst_valid = 1'b1;
        b_tst_carrier = 5'd2;
        b_tst_counter = 16'(ahead);
        #1;
        result = b_tst_result;
        if (result != AHEAD && result != RETRY) begin
          check("copy of the ahead counter before the skip", int'(result), int'(AHEAD));
        end
        step();
        query(2);
        tests++;
      end
      check("head after the skip met by a copy", int'(q_head), ahead + 1);
      check("copy tested in the cycle of the skip", int'(result), int'(RETRY));
      test_b(2, ahead, LATE);
      test_a(2, ahead + 1, ACCEPT);
    end
    configure('h01, 0);

    // A PDU open with its next slot missing is aborted
    for (int offset = 0; offset < WINDOW; offset++) begin
      fill(11, 3000 + offset, 61, offset == 0, 1'b0);
    end
    query(11);
    check("whole window releasable", int'(q_releasable), int'(1));
    open_valid = 1'b1;
    open_carrier = 5'd11;
    for (int offset = 0; offset < WINDOW; offset++) begin
      advance(11);
    end
    begin
      int waited;
      waited = 0;
      while (!abort_valid && waited < 40) begin
        step();
        waited++;
      end
      check("abort seen", int'(abort_valid), int'(1));
      check("abort carrier", int'(abort_carrier), int'(11));
    end
    step();
    open_valid = 1'b0;
    check_head(11, 1, 3000 + WINDOW, EMPTY);

    // Disable and enable: tests retry, then drop, then a fresh head
    configure('h01, 'h100);
    fill(12, 4000, 70, 1'b1, 1'b1);
    configure('h02, 'hEFFF);
    test_a(12, 4001, RETRY);
    test_a(12, 4001, DISABLED);
    check_head(12, 0, 0, EMPTY);
    configure('h02, 'hFFFF);
    idle(1);
    test_a(12, 4100, ACCEPT);
    check_head(12, 1, 4100, RESERVED);

    // A disable of the open carrier waits for the PDU to end. Path A retries on
    // the carrier meanwhile, and path B is judged against the old head.
    fill(13, 5000, 80, 1'b1, 1'b0);
    fill(13, 5001, 81, 1'b0, 1'b1);
    open_valid = 1'b1;
    open_carrier = 5'd13;
    configure('h02, 'hDFFF);
    idle(3);
    test_a(13, 5002, RETRY);
    test_b(13, 5002, ACCEPT);
    advance(13);
    check_head(13, 1, 5001, PRESENT);
    advance(13);
    open_valid = 1'b0;
    idle(1);
    test_a(13, 5003, RETRY);
    test_a(13, 5003, DISABLED);
    configure('h02, 'hFFFF);
    idle(1);
    test_a(13, 5002, RETRY);
    mark_a(13, 5002, 82, 1'b1, 1'b1, 1'b0);
    test_a(13, 5002, ACCEPT);

    // Upper carriers are enabled by their own register, which has no effect
    // at 16 carriers
    if (CARRIERS > 16) begin
      configure('h03, 'h7FFF);
      idle(1);
      test_a(31, 6000, DISABLED);
      test_a(16, 6000, ACCEPT);
      configure('h03, 'hFFFF);
      idle(1);
      test_a(31, 6000, ACCEPT);
    end else begin
      configure('h03, 'h0000);
      idle(1);
      test_a(15, 6000, ACCEPT);
      test_a(0, 6000, ACCEPT);
      configure('h03, 'hFFFF);
    end

    // Ahead counters under register gating, with a gap timeout of one tick so
    // that a wrong ahead flag shows as a skip
    configure('h01, 0);

    // Path A records an ahead counter of carrier 1 while carrier 5 advances,
    // which opens the ahead gate of carrier 5 for its own reason
    begin
      int ahead;
      int kept;
      ahead = 1100 + WINDOW + 3;
      mark_a(5, 200, 20, 1'b1, 1'b1, 1'b0);
      check_ahead(5, 0, 0);
      kept = int'(u_dut.carrier_ahead[5]);
      test_a(1, 1100, ACCEPT);
      test_a(1, ahead, AHEAD);
      adv_valid = 1'b1;
      adv_carrier = 5'd5;
      #1;
      check("carrier 1 ahead load beside the advance", int'(u_dut.ahead_load[1]), 1);
      step();
      check_ahead(1, 1, ahead);
      check_ahead(5, 0, 0);
      check("carrier 5 ahead kept", int'(u_dut.carrier_ahead[5]), kept);
      check_head(5, 1, 201, EMPTY);
      wait_head(1, ahead + 1, 200);
      idle(3 * 4 * 16);
      check_head(5, 1, 201, EMPTY);
    end

    // Orphan free of the head with the ahead counter at the window's edge and
    // nothing else on the ahead gate clears the flag, and no skip follows
    configure('h04, 5);
    idle(1);
    begin
      int ahead;
      ahead = 400 + WINDOW;
      test_a(5, 400, ACCEPT);
      test_a(5, ahead, AHEAD);
      mark_a(5, 400, 21, 1'b0, 1'b1, 1'b0);
      check_ahead(5, 1, ahead);
      check("orphan at the head", int'(u_dut.orphan[5]), 1);
      wait_head(5, 401, 6);
      check_ahead(5, 0, 0);
      idle(3 * 4 * 16);
      check_head(5, 1, 401, EMPTY);
    end

    // Resync of a carrier whose ahead flag is set, with no other event on its
    // ahead gate. The carrier is releasable, so no skip meets the clear.
    configure('h04, 5);
    idle(1);
    begin
      int ahead;
      ahead = 500 + 2 * WINDOW + 5;
      fill(5, 500, 22, 1'b1, 1'b1);
      test_a(5, ahead, AHEAD);
      idle(1);
      check_ahead(5, 1, ahead);
      configure('h04, 5);
      idle(1);
      check_ahead(5, 0, 0);
      check_head(5, 0, 0, EMPTY);
      test_a(5, 600, ACCEPT);
      idle(3 * 4 * 16);
      check_head(5, 1, 600, RESERVED);
    end

    // Gap timeout held to its limit, each value on a carrier of its own after a reset, from the last
    // carrier down. 2047 (0x7FF) has every bit under bit 11 set, and the limit's neighbours lie on both
    // sides of it.
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(2);
    begin
      int values[$];
      values = '{-1, 0, 1, 2, 2047, TIMEOUT_LIMIT - 1, TIMEOUT_LIMIT, TIMEOUT_LIMIT + 1, TIMEOUT_LIMIT + 2, 3072, 4095};
      foreach (values[i]) begin
        skip_timing(CARRIERS - 1 - i, values[i]);
      end
    end

    idle(4);
    if (errors == 0) begin
      $display("PASS gd_scoreboard_tb: %0d checks at %0d carriers", checks, CARRIERS);
    end else begin
      $display("FAIL gd_scoreboard_tb: %0d of %0d checks failed at %0d carriers", errors, checks, CARRIERS);
      $fatal(1, "gd_scoreboard_tb failed");
    end
    $finish;
  end

  initial begin
    #8000000;
    $fatal(1, "gd_scoreboard_tb timed out");
  end

endmodule
