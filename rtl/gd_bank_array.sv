// Eight slot banks with their arbitration, read registers and two read buses.
module gd_bank_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_wr_valid,
  input  logic [2:0]  a_wr_bank,
  input  logic [8:0]  a_wr_row,
  input  logic [63:0] a_wr_data,
  output logic        a_wr_grant,
  input  logic        a_urgent,
  input  logic        b_wr_valid,
  input  logic [2:0]  b_wr_bank,
  input  logic [8:0]  b_wr_row,
  input  logic [63:0] b_wr_data,
  output logic        b_wr_grant,
  input  logic        b_urgent,
  input  logic        rd_valid_even,
  input  logic [2:0]  rd_bank_even,
  input  logic [8:0]  rd_row_even,
  output logic        rd_grant_even,
  input  logic        rd_valid_odd,
  input  logic [2:0]  rd_bank_odd,
  input  logic [8:0]  rd_row_odd,
  output logic        rd_grant_odd,
  output logic [63:0] rdata_even,
  output logic        rvalid_even,
  output logic [63:0] rdata_odd,
  output logic        rvalid_odd
);

  localparam int BANKS = 8;

  // ARBITRATION
  // Each bank decides from its own requests, so the wide input flops need no grant.
  // A read request is the release's claim on the bus, which comes from flops.
  // A claim is read whether or not the release uses it.
  logic [BANKS-1:0] read_request;
  logic [BANKS-1:0] a_request;
  logic [BANKS-1:0] b_request;
  logic [BANKS-1:0] write_wins;
  logic [BANKS-1:0] a_selected;
  logic [BANKS-1:0] tie;
  logic [BANKS-1:0] b_turn;  // B goes first on the next tie at this bank

  for (genvar bank = 0; bank < BANKS; bank++) begin : arbiter
    if (bank % 2 == 0) begin : even_read
      assign read_request[bank] = rd_valid_even && rd_bank_even[2:1] == 2'(bank / 2);
    end else begin : odd_read
      assign read_request[bank] = rd_valid_odd && rd_bank_odd[2:1] == 2'(bank / 2);
    end

    assign a_request[bank] = a_wr_valid && a_wr_bank == 3'(bank);
    assign b_request[bank] = b_wr_valid && b_wr_bank == 3'(bank);

    // Release reads first unless the writing path is urgent
    assign write_wins[bank] = a_request[bank] && (!read_request[bank] || a_urgent)
                           || b_request[bank] && (!read_request[bank] || b_urgent);

    // Movers take turns on a shared bank
    assign tie[bank] = a_request[bank] && b_request[bank] && (!read_request[bank] || a_urgent && b_urgent);
    assign a_selected[bank] = a_request[bank]
                           && (!b_request[bank]
                               || (read_request[bank] ? a_urgent && (!b_urgent || !b_turn[bank]) : !b_turn[bank]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_turn[bank] <= 1'b0;
      end else if (tie[bank]) begin
        b_turn[bank] <= a_selected[bank];
      end
    end
  end

  assign a_wr_grant = |(write_wins & a_selected);
  assign b_wr_grant = |(write_wins & ~a_selected);
  assign rd_grant_even = |(read_request & ~write_wins & 8'b0101_0101);
  assign rd_grant_odd = |(read_request & ~write_wins & 8'b1010_1010);

  // BANKS
  logic [63:0]      read_gated [BANKS];
  logic [BANKS-1:0] read_valid;   // read register holds a fresh read

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    logic        access;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [8:0]  read_row;
    logic        bank_clock;
    logic [63:0] macro_data;
    logic        read_flag;     // macro output holds this bank's read
    logic        read_clock;
    logic [63:0] read_data;

    if (bank % 2 == 0) begin : even_row
      assign read_row = rd_row_even;
    end else begin : odd_row
      assign read_row = rd_row_odd;
    end

    // Input flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access <= 1'b0;
        write <= 1'b0;
      end else begin
        access <= write_wins[bank] || read_request[bank];
        write <= write_wins[bank];
      end
    end

    // Data is taken whenever a mover asks, and used only if it wins
    always_ff @(posedge clk) begin
      if (write_wins[bank]) begin
        address <= a_selected[bank] ? a_wr_row : b_wr_row;
      end else begin
        address <= read_row;
      end
      if (a_request[bank] || b_request[bank]) begin
        write_data <= a_selected[bank] ? a_wr_data : b_wr_data;
      end
    end

    // Macro on its own gated clock
    gd_clock_gate bank_gate (
      .clk       (clk),
      .enable    (access),
      .scan_en   (scan_en),
      .clk_gated (bank_clock)
    );

    gd_sram_1p bank_macro (
      .clk     (bank_clock),
      .enable  (access),
      .write   (write),
      .addr    (address),
      .wr_data (write_data),
      .rd_data (macro_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_flag <= 1'b0;
        read_valid[bank] <= 1'b0;
      end else begin
        read_flag <= access && !write;
        read_valid[bank] <= read_flag;
      end
    end

    // Read register is clock gated so that nothing sits between macro and flop
    gd_clock_gate read_gate (
      .clk       (clk),
      .enable    (read_flag),
      .scan_en   (scan_en),
      .clk_gated (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_data <= macro_data;
    end

    assign read_gated[bank] = read_data & {64{read_valid[bank]}};
  end

  // READ BUSES
  assign rdata_even = read_gated[0] | read_gated[2] | read_gated[4] | read_gated[6];
  assign rdata_odd = read_gated[1] | read_gated[3] | read_gated[5] | read_gated[7];
  assign rvalid_even = read_valid[0] | read_valid[2] | read_valid[4] | read_valid[6];
  assign rvalid_odd = read_valid[1] | read_valid[3] | read_valid[5] | read_valid[7];

  // CHECKS
  even_bus_bank : assert property (@(posedge clk) disable iff (!rst_n) rd_valid_even |-> !rd_bank_even[0]);
  odd_bus_bank : assert property (@(posedge clk) disable iff (!rst_n) rd_valid_odd |-> rd_bank_odd[0]);
  // A claim is refused only by an urgent write to its bank
  even_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    rd_grant_even == (rd_valid_even && !(a_wr_valid && a_urgent && a_wr_bank == rd_bank_even)
                                    && !(b_wr_valid && b_urgent && b_wr_bank == rd_bank_even)));
  odd_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    rd_grant_odd == (rd_valid_odd && !(a_wr_valid && a_urgent && a_wr_bank == rd_bank_odd)
                                  && !(b_wr_valid && b_urgent && b_wr_bank == rd_bank_odd)));

endmodule
