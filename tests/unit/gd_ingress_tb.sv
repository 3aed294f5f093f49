// Unit testbench for the ingress parser, its unit queue and its buffer.
`timescale 1ns/1ps

module gd_ingress_tb #(
  parameter int CARRIERS = 32,
  parameter bit CONFIG_PATH = 1'b1
);

  typedef logic [7:0] byte_list_t[$];

  typedef struct {
    logic [30:0]  descriptor;
    logic [511:0] data;
  } unit_t;

  // CLOCKS AND RESETS
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic block_rst_n = 1'b1;
  logic path_rst_n = 1'b1;
  logic rx_block_rst_n;
  logic path_reset;
  logic core_rst_n;
  bit   rx_clock_on = 1'b1;

  always #5.0 begin
    if (rx_clock_on) begin
      rx_clk = ~rx_clk;
    end
  end
  always #3.75 core_clk = ~core_clk;

  gd_reset_sync block_reset_sync (
    .clk(rx_clk),
    .arst_n(block_rst_n),
    .scan_mode(1'b0),
    .scan_rst_n(block_rst_n),
    .rst_n_out(rx_block_rst_n)
  );

  gd_sync2 path_request_sync (
    .clk(rx_clk),
    .rst_n(rx_block_rst_n),
    .d(~path_rst_n),
    .q(path_reset)
  );

  gd_reset_sync core_reset_sync (
    .clk(core_clk),
    .arst_n(block_rst_n),
    .scan_mode(1'b0),
    .scan_rst_n(block_rst_n),
    .rst_n_out(core_rst_n)
  );

  // DESIGN
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sop = 1'b0;
  logic        rx_eop = 1'b0;
  logic [1:0]  rx_empty = '0;
  logic        unit_full;
  logic [4:0]  unit_index;
  logic        unit_push;
  logic [30:0] push_descriptor;
  logic        buf_wr_enable;
  logic [8:0]  buf_wr_addr;
  logic [31:0] buf_wr_data;
  logic        pop = 1'b0;
  logic        unit_empty;
  logic        look_empty;
  logic [30:0] head_data;
  logic [4:0]  head_unit;
  logic [5:0]  queued;
  logic        rd_enable = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;

  gd_ingress #(
    .CARRIERS(CARRIERS),
    .CONFIG_PATH(CONFIG_PATH)
  ) ingress (
    .clk(rx_clk),
    .rst_n(rx_block_rst_n),
    .path_reset(path_reset),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_empty(rx_empty),
    .unit_full(unit_full),
    .unit_index(unit_index),
    .unit_push(unit_push),
    .unit_descriptor(push_descriptor),
    .buf_wr_enable(buf_wr_enable),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data)
  );

  gd_unit_fifo unit_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_block_rst_n),
    .scan_en(1'b0),
    .push(unit_push),
    .push_data(push_descriptor),
    .full(unit_full),
    .wr_unit(unit_index),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .pop(pop),
    .empty(unit_empty),
    .look_next(pop),
    .look_rewind(1'b0),
    .look_empty(look_empty),
    .look_data(head_data),
    .look_unit(head_unit),
    .queued(queued)
  );

  gd_sram_2p buffer (
    .wr_clk(rx_clk),
    .wr_enable(buf_wr_enable),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data),
    .rd_clk(core_clk),
    .rd_enable(rd_enable),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // SCORE
  unit_t expected[$];
  int    passed = 0;
  int    failed = 0;
  int    pushes = 0;
  bit    reader_on = 1'b1;

  function automatic void fail(input string what);
    failed++;
    $display("FAIL %0t: %s", $time, what);
  endfunction

  // Every buffer write must land in the unit being filled.
  always @(posedge rx_clk) begin
    if (buf_wr_enable && (unit_full || buf_wr_addr[8:4] != unit_index)) begin
      fail($sformatf("write to %h while unit %0d is filled, full %0b", buf_wr_addr, unit_index, unit_full));
    end
    if (unit_push) begin
      pushes++;
    end
  end

  // MODEL
  // Outcome of one frame, from the frame rules of the specification.
  function automatic bit frame_kept(input byte_list_t frame, output unit_t unit);
    int          total;
    logic [31:0] tag;
    logic        s;
    logic        e;
    logic [1:0]  label_type;
    int          gse_length;
    int          offset;
    int          field;

    total = frame.size();
    unit.data = '0;
    unit.descriptor = '0;
    if (total < 5) begin
      return 1'b0;
    end
    tag = {frame[0], frame[1], frame[2], frame[3]};
    if (tag[26]) begin
      if (!CONFIG_PATH || total % 4 != 0 || total > 68) begin
        return 1'b0;
      end
      for (int k = 4; k < total; k++) begin
        unit.data[511 - 8 * (k - 4) -: 8] = frame[k];
      end
      unit.descriptor = {1'b1, tag[31:27], tag[15:0], 2'b00, 7'(total - 4)};
      return 1'b1;
    end
    if (total < 6) begin
      return 1'b0;
    end
    s = frame[4][7];
    e = frame[4][6];
    label_type = frame[4][5:4];
    gse_length = {frame[4][3:0], frame[5]};
    offset = (s && e) ? 6 : 7;
    field = total - offset;
    if (!s && !e && label_type == 2'd0) begin
      return 1'b0;
    end
    if (total != 6 + gse_length || gse_length > 62 || field < 1) begin
      return 1'b0;
    end
    if (int'(tag[31:27]) >= CARRIERS) begin
      return 1'b0;
    end
    for (int k = 0; k < field; k++) begin
      unit.data[511 - 8 * k -: 8] = frame[offset + k];
    end
    unit.descriptor = {1'b0, tag[31:27], tag[15:0], s, e, 7'(field)};
    return 1'b1;
  endfunction

  // STIMULUS
  task automatic put(input logic [31:0] data, input bit valid, input bit sop, input bit eop, input logic [1:0] empty);
    @(negedge rx_clk);
    rx_data = data;
    rx_valid = valid;
    rx_sop = sop;
    rx_eop = eop;
    rx_empty = empty;
  endtask

  // Idle cycles carry junk on every stream signal but valid.
  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      put($urandom, 1'b0, 1'($urandom), 1'($urandom), 2'($urandom));
    end
  endtask

  // Sends the bytes as one frame; gaps > 0 puts random idle cycles between words.
  task automatic send(input byte_list_t frame, input int gaps, input bit expect_full);
    unit_t       unit;
    int          words;
    int          empty;
    logic [31:0] word;

    while (reader_on && expected.size() > 24) begin
      @(negedge rx_clk);
    end
    if (frame_kept(frame, unit) && !expect_full) begin
      expected.push_back(unit);
    end
    words = (frame.size() + 3) / 4;
    empty = 4 * words - frame.size();
    for (int w = 0; w < words; w++) begin
      if (gaps > 0 && w > 0) begin
        idle($urandom_range(gaps));
      end
      for (int b = 0; b < 4; b++) begin
        word[31 - 8 * b -: 8] = (4 * w + b < frame.size()) ? frame[4 * w + b] : 8'($urandom);
      end
      put(word, 1'b1, w == 0, w == words - 1, (w == words - 1) ? 2'(empty) : 2'd0);
    end
  endtask

  function automatic byte_list_t tag_bytes(input int carrier, input bit config_frame, input int counter);
    logic [31:0] tag;
    tag = {5'(carrier), config_frame, 10'd0, 16'(counter)};
    return '{tag[31:24], tag[23:16], tag[15:8], tag[7:0]};
  endfunction

  // A data frame; length_adjust is added to the GSE length field only.
  function automatic byte_list_t data_frame(input int carrier, input int counter, input bit s, input bit e,
                                            input int label_type, input int field, input int length_adjust);
    byte_list_t frame;
    int         gse_length;

    frame = tag_bytes(carrier, 1'b0, counter);
    gse_length = field + ((s && e) ? 0 : 1) + length_adjust;
    frame.push_back({s, e, 2'(label_type), 4'(gse_length >> 8)});
    frame.push_back(8'(gse_length));
    if (!(s && e)) begin
      frame.push_back(8'($urandom));
    end
    for (int k = 0; k < field; k++) begin
      frame.push_back(8'($urandom));
    end
    return frame;
  endfunction

  function automatic byte_list_t config_frame(input int words);
    byte_list_t frame;
    frame = tag_bytes($urandom_range(31), 1'b1, $urandom);
    for (int k = 0; k < 4 * words; k++) begin
      frame.push_back(8'($urandom));
    end
    return frame;
  endfunction

  function automatic byte_list_t good_frame();
    int  field;
    bit  s;
    bit  e;
    int  label_type;
    field = $urandom_range(61, 1);
    s = 1'($urandom);
    e = 1'($urandom);
    label_type = (s || e) ? $urandom_range(3) : $urandom_range(3, 1);
    return data_frame($urandom_range(CARRIERS - 1), $urandom, s, e, label_type, field, 0);
  endfunction

  // READER
  // Plays the core side: takes each unit, reads its words on port B, checks and frees it.
  task automatic read_unit();
    logic [30:0]  descriptor;
    logic [4:0]   unit;
    logic [511:0] data;
    unit_t        want;
    int           length;
    int           words;

    descriptor = head_data;
    unit = head_unit;
    length = int'(descriptor[6:0]);
    words = (length + 3) / 4;
    data = '0;
    for (int w = 0; w < words && w < 16; w++) begin
      rd_enable = 1'b1;
      rd_addr = {unit, 4'(w)};
      @(negedge core_clk);
      data[511 - 32 * w -: 32] = rd_data;
    end
    rd_enable = 1'b0;
    pop = 1'b1;
    @(negedge core_clk);
    pop = 1'b0;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected unit %h", descriptor));
      return;
    end
    want = expected.pop_front();
    if (want.descriptor[30]) begin
      if (descriptor[30] != 1'b1 || descriptor[6:0] != want.descriptor[6:0]) begin
        fail($sformatf("config descriptor %h, want %h", descriptor, want.descriptor));
        return;
      end
    end else if (descriptor != want.descriptor) begin
      fail($sformatf("descriptor %h, want %h", descriptor, want.descriptor));
      return;
    end
    for (int k = 0; k < length; k++) begin
      if (data[511 - 8 * k -: 8] != want.data[511 - 8 * k -: 8]) begin
        fail($sformatf("descriptor %h byte %0d is %h, want %h", descriptor, k,
                       data[511 - 8 * k -: 8], want.data[511 - 8 * k -: 8]));
        return;
      end
    end
    passed++;
  endtask

  initial begin : reader
    forever begin
      @(negedge core_clk);
      while (reader_on && core_rst_n && !unit_empty) begin
        read_unit();
      end
    end
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !unit_empty) && waited < 20000) begin
      @(negedge rx_clk);
      waited++;
    end
    idle(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d units never arrived", expected.size()));
      expected.delete();
    end
  endtask

  // SEQUENCE
  initial begin : sequence_run
    byte_list_t frame;
    int         pushes_before;

    #1;
    block_rst_n = 1'b0;
    idle(5);
    block_rst_n = 1'b1;
    idle(10);

    // every data-field length, back to back
    for (int field = 1; field <= 62; field++) begin
      send(data_frame($urandom_range(CARRIERS - 1), field, 1'b1, 1'b1, $urandom_range(3), field, 0), 0, 1'b0);
    end
    for (int field = 1; field <= 61; field++) begin
      send(data_frame($urandom_range(CARRIERS - 1), field, 1'b1, 1'b0, 0, field, 0), 0, 1'b0);
      send(data_frame($urandom_range(CARRIERS - 1), field, 1'b0, 1'b1, 0, field, 0), 0, 1'b0);
      send(data_frame($urandom_range(CARRIERS - 1), field, 1'b0, 1'b0, 2, field, 0), 0, 1'b0);
    end
    drain();
    $display("lengths done: %0d passed, %0d failed", passed, failed);

    // gaps inside frames
    for (int k = 0; k < 40; k++) begin
      send(good_frame(), 3, 1'b0);
    end
    drain();

    // bad frames, each followed by a good one
    send(data_frame(1, 1, 1'b1, 1'b1, 0, 20, 1), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 2, 1'b1, 1'b0, 0, 20, -1), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 3, 1'b1, 1'b1, 0, 20, 4), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 4, 1'b1, 1'b1, 0, 63, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 5, 1'b0, 1'b1, 0, 62, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 6, 1'b1, 1'b1, 0, 0, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 7, 1'b1, 1'b0, 0, 0, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 8, 1'b0, 1'b0, 0, 30, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(1, 9, 1'b1, 1'b1, 0, 1000, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    frame = data_frame(1, 9, 1'b1, 1'b1, 0, 20, 0);
    frame[4][3:0] = 4'h1;
    send(frame, 0, 1'b0);
    frame = data_frame(1, 9, 1'b1, 1'b0, 0, 20, 0);
    frame[5] = frame[5] + 8'd128;
    send(frame, 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    send(data_frame(31, 10, 1'b1, 1'b1, 0, 8, 0), 0, 1'b0);
    send(data_frame(16, 11, 1'b1, 1'b1, 0, 8, 0), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    frame = tag_bytes(2, 1'b0, 12);
    send(frame, 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    drain();

    // configuration frames
    for (int words = 1; words <= 17; words++) begin
      send(config_frame(words), 0, 1'b0);
    end
    frame = config_frame(0);
    send(frame, 0, 1'b0);
    frame = config_frame(3);
    void'(frame.pop_back());
    send(frame, 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    drain();

    // stream faults: words without sop, a cut frame, an overlong frame
    put(32'h1234_5678, 1'b1, 1'b0, 1'b0, 2'd0);
    put(32'h1234_5678, 1'b1, 1'b0, 1'b1, 2'd1);
    send(good_frame(), 0, 1'b0);
    frame = data_frame(3, 13, 1'b1, 1'b1, 0, 40, 0);
    for (int k = 0; k < 5; k++) begin
      put({frame[4 * k], frame[4 * k + 1], frame[4 * k + 2], frame[4 * k + 3]}, 1'b1, k == 0, 1'b0, 2'd0);
    end
    send(good_frame(), 0, 1'b0);
    for (int k = 0; k < 20; k++) begin
      put($urandom, 1'b1, k == 0, k == 19, 2'd0);
    end
    send(good_frame(), 0, 1'b0);
    drain();
    $display("faults done: %0d passed, %0d failed", passed, failed);

    // full buffer: the frames after 32 units are dropped whole
    reader_on = 1'b0;
    pushes_before = pushes;
    for (int k = 0; k < 32; k++) begin
      send(data_frame(4, 100 + k, 1'b1, 1'b1, 0, 2, 0), 0, 1'b0);
    end
    for (int k = 0; k < 3; k++) begin
      send(data_frame(4, 200 + k, 1'b1, 1'b1, 0, 2, 0), 0, 1'b1);
    end
    idle(30);
    if (!unit_full || queued != 6'd32 || pushes != pushes_before + 32) begin
      fail($sformatf("full buffer: full %0b queued %0d, %0d pushes", unit_full, queued, pushes - pushes_before));
    end
    reader_on = 1'b1;
    send(good_frame(), 0, 1'b0);
    drain();
    $display("full done: %0d passed, %0d failed", passed, failed);

    // path reset in mid-frame, then a sop in the first cycle after release
    frame = data_frame(5, 14, 1'b1, 1'b1, 0, 50, 0);
    for (int k = 0; k < 6; k++) begin
      put({frame[4 * k], frame[4 * k + 1], frame[4 * k + 2], frame[4 * k + 3]}, 1'b1, k == 0, 1'b0, 2'd0);
    end
    #2.5;
    path_rst_n = 1'b0;
    idle(4);
    path_rst_n = 1'b1;
    rx_valid = 1'b0;
    @(negedge path_reset);
    send(good_frame(), 0, 1'b0);
    send(good_frame(), 0, 1'b0);
    drain();

    // path reset in mid-frame with the rx clock stopped: the parser holds until
    // the clock runs and is cleared on the third rising edge
    frame = data_frame(6, 15, 1'b1, 1'b1, 0, 50, 0);
    for (int k = 0; k < 6; k++) begin
      put({frame[4 * k], frame[4 * k + 1], frame[4 * k + 2], frame[4 * k + 3]}, 1'b1, k == 0, 1'b0, 2'd0);
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_clock_on = 1'b0;
    pushes_before = pushes;
    path_rst_n = 1'b0;
    #100.0;
    if (!ingress.in_frame || !ingress.port_valid || path_reset) begin
      fail($sformatf("clock stopped: in_frame %0b port_valid %0b path_reset %0b", ingress.in_frame,
                     ingress.port_valid, path_reset));
    end
    rx_clock_on = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge rx_clk);
      if (ingress.in_frame != (edge_count < 3)) begin
        fail($sformatf("path reset: in_frame %0b after rx edge %0d", ingress.in_frame, edge_count));
      end
    end
    idle(4);
    path_rst_n = 1'b1;
    @(negedge path_reset);
    send(good_frame(), 0, 1'b0);
    drain();
    if (pushes != pushes_before + 1) begin
      fail($sformatf("%0d pushes across the stopped-clock reset, want 1", pushes - pushes_before));
    end
    $display("path reset done: %0d passed, %0d failed", passed, failed);

    // random mix
    for (int k = 0; k < 400; k++) begin
      case ($urandom_range(9))
        0: send(data_frame($urandom_range(31), k, 1'b1, 1'b1, 0, $urandom_range(62, 1), $urandom_range(2) - 1), 0, 1'b0);
        1: send(config_frame($urandom_range(17)), $urandom_range(1), 1'b0);
        2: send(data_frame($urandom_range(31), k, 1'($urandom), 1'($urandom), $urandom_range(3),
                           $urandom_range(63), 0), $urandom_range(2), 1'b0);
        default: send(good_frame(), ($urandom_range(3) == 0) ? 2 : 0, 1'b0);
      endcase
    end
    drain();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 300) begin
      $error("gd_ingress_tb failed");
    end else begin
      $display("UNIT PASS gd_ingress_tb");
    end
    $finish;
  end

  initial begin : watchdog
    #5ms;
    $error("gd_ingress_tb timed out");
    $finish;
  end

endmodule
