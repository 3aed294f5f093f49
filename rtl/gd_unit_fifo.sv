// Queue of ingress units from the rx clock to the core clock.
module gd_unit_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [30:0] push_data,
  output logic        full,
  output logic [4:0]  wr_unit,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        pop,
  output logic        empty,
  input  logic        look_next,
  input  logic        look_rewind,
  output logic        look_empty,
  output logic [30:0] look_data,
  output logic [4:0]  look_unit,
  output logic [5:0]  queued
);

  function automatic logic [5:0] gray_of(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] binary_of(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE
  logic [5:0]  wr_binary;
  logic [5:0]  wr_binary_next;
  logic [5:0]  wr_gray;
  logic [5:0]  rd_gray_synced;
  logic [5:0]  rd_binary_synced;
  logic [30:0] descriptors [32];

  assign wr_binary_next = wr_binary + {5'd0, push};
  assign rd_binary_synced = binary_of(rd_gray_synced);
  assign wr_unit = wr_binary[4:0];

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 6'd0;
      wr_gray <= 6'd0;
      full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= gray_of(wr_binary_next);
      full <= wr_binary_next == {~rd_binary_synced[5], rd_binary_synced[4:0]};
    end
  end

  // DESCRIPTOR ENTRIES
  for (genvar unit = 0; unit < 32; unit++) begin : g_entry
    logic entry_clock;

    gd_clock_gate entry_gate (
      .clk       (wr_clk),
      .enable    (push && wr_binary[4:0] == 5'(unit)),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        descriptors[unit] <= 31'd0;
      end else begin
        descriptors[unit] <= push_data;
      end
    end
  end

  // POINTER CROSSINGS
  logic [5:0] rd_gray;
  logic [5:0] wr_gray_synced;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sync
    gd_sync2 rd_pointer_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[bit_index]),
      .q(rd_gray_synced[bit_index])
    );

    gd_sync2 wr_pointer_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[bit_index]),
      .q(wr_gray_synced[bit_index])
    );
  end

  // READ SIDE
  logic [5:0] rd_binary;
  logic [5:0] rd_binary_next;
  logic [5:0] wr_binary_synced;

  assign wr_binary_synced = binary_of(wr_gray_synced);
  assign rd_binary_next = rd_binary + {5'd0, pop & ~empty};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 6'd0;
      rd_gray <= 6'd0;
      empty <= 1'b1;
      queued <= 6'd0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= gray_of(rd_binary_next);
      empty <= rd_binary_next == wr_binary_synced;
      queued <= wr_binary_synced - rd_binary_next;
    end
  end

  // LOOK POINTER
  // Descriptors are taken at the look pointer, which runs ahead of the free
  // pointer while the units behind it are still being read.
  // The step arrives late in the cycle, so both outcomes of the empty compare
  // are prepared and the step selects.
  logic [5:0] look_binary;
  logic [5:0] look_binary_step;
  logic [5:0] look_binary_next;
  logic       look_step;
  logic       look_empty_held;
  logic       look_empty_stepped;
  logic       look_empty_rewound;

  assign look_step = look_next & ~look_empty;
  assign look_binary_step = look_binary + 6'd1;
  assign look_binary_next = look_rewind ? rd_binary_next : look_step ? look_binary_step : look_binary;
  assign look_empty_held = look_binary == wr_binary_synced;
  assign look_empty_stepped = look_binary_step == wr_binary_synced;
  assign look_empty_rewound = rd_binary_next == wr_binary_synced;
  assign look_unit = look_binary[4:0];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      look_binary <= 6'd0;
      look_empty <= 1'b1;
    end else begin
      look_binary <= look_binary_next;
      look_empty <= look_rewind ? look_empty_rewound : look_step ? look_empty_stepped : look_empty_held;
    end
  end

  // CROSSING CHECKS
  push_not_full : assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(push & full));
  write_gray_step : assert property (@(posedge wr_clk) disable iff (!wr_rst_n) $countones(wr_gray ^ gray_of(wr_binary_next)) <= 1);
  pop_not_empty : assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !(pop & empty));
  read_gray_step : assert property (@(posedge rd_clk) disable iff (!rd_rst_n) $countones(rd_gray ^ gray_of(rd_binary_next)) <= 1);
  look_not_empty : assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !(look_next & look_empty & !look_rewind));
  free_behind_look : assert property (@(posedge rd_clk) disable iff (!rd_rst_n) look_binary - rd_binary <= wr_binary_synced - rd_binary);

  // Descriptors are wr_clk flops, read only at units behind the synchronized write pointer.
  assign look_data = descriptors[look_binary[4:0]];

endmodule
