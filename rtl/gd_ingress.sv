// Rx frame parser that writes each fragment's data field into an ingress unit.
module gd_ingress #(
  parameter int CARRIERS = 16,
  parameter bit CONFIG_PATH = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_reset,                // synchronized path reset request
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [1:0]  rx_empty,
  input  logic        unit_full,
  input  logic [4:0]  unit_index,
  output logic        unit_push,
  output logic [30:0] unit_descriptor,
  output logic        buf_wr_enable,
  output logic [8:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data
);

  // PORT FLOPS
  // The path reset clears the parser on rx edges only, because the parser's outputs
  // feed the unit FIFO's entry gates and write pointer, which stay on the block reset.
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_sop;
  logic        port_eop;
  logic [1:0]  port_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
      port_eop <= 1'b0;
      port_empty <= 2'd0;
    end else if (path_reset) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
      port_eop <= 1'b0;
      port_empty <= 2'd0;
    end else begin
      port_valid <= rx_valid;
      port_sop <= rx_sop;
      port_eop <= rx_eop;
      port_empty <= rx_empty;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rx_data;
  end

  // WORD CLASS
  logic in_frame;
  logic start;
  logic follow;
  logic finish;

  assign start = port_valid & port_sop;
  assign follow = port_valid & ~port_sop & in_frame;
  assign finish = port_eop & (start | follow);

  // FRAME STATE
  logic [4:0]  word_index;                    // last word taken, tag is 0
  logic        overrun;                       // more than 17 words
  logic        too_long;
  logic        config_frame;
  logic [4:0]  carrier;
  logic [15:0] counter;
  logic        header_s;
  logic        header_e;
  logic [1:0]  label_type;
  logic [11:0] gse_length;

  assign too_long = overrun | (word_index == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_index <= 5'd0;
      overrun <= 1'b0;
      config_frame <= 1'b0;
      carrier <= 5'd0;
      counter <= 16'd0;
      header_s <= 1'b0;
      header_e <= 1'b0;
      label_type <= 2'd0;
      gse_length <= 12'd0;
    end else if (path_reset) begin
      in_frame <= 1'b0;
      word_index <= 5'd0;
      overrun <= 1'b0;
      config_frame <= 1'b0;
      carrier <= 5'd0;
      counter <= 16'd0;
      header_s <= 1'b0;
      header_e <= 1'b0;
      label_type <= 2'd0;
      gse_length <= 12'd0;
    end else if (start) begin
      in_frame <= ~port_eop;
      word_index <= 5'd0;
      overrun <= 1'b0;
      config_frame <= port_data[26];
      carrier <= port_data[31:27];
      counter <= port_data[15:0];
    end else if (follow) begin
      in_frame <= ~port_eop;
      word_index <= word_index + 5'd1;
      overrun <= too_long;
      if (word_index == 5'd0) begin
        header_s <= port_data[31];
        header_e <= port_data[30];
        label_type <= port_data[29:28];
        gse_length <= port_data[27:16];
      end
    end
  end

  // UNIT GRANT
  // The full flag is sampled two cycles after the tag, when the previous frame's push has
  // reached the write pointer. No write of the frame comes earlier.
  logic [1:0] age;
  logic       accept_held;
  logic       accept;

  assign accept = (age == 2'd2) ? ~unit_full : accept_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 2'd3;
      accept_held <= 1'b0;
    end else if (path_reset) begin
      age <= 2'd3;
      accept_held <= 1'b0;
    end else begin
      if (start) begin
        age <= 2'd1;
      end else if (age != 2'd3) begin
        age <= age + 2'd1;
      end
      if (age == 2'd2) begin
        accept_held <= ~unit_full;
      end
    end
  end

  // REALIGN
  // Word n of the unit is written while word n + 2 of the frame is in the port flops. The
  // cycle after eop flushes the rest of the last frame word.
  logic [31:0] held_word;
  logic        flush;
  logic [23:0] next_word;
  logic        write;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (start | follow) begin
      held_word <= port_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (path_reset) begin
      flush <= 1'b0;
    end else begin
      flush <= finish & follow & ~too_long;
    end
  end

  assign next_word = flush ? 24'd0 : port_data[31:8];
  assign write = accept & (flush | (follow & (word_index != 5'd0) & ~too_long));

  always_comb begin
    if (config_frame) begin
      write_data = held_word;
    end else if (header_s & header_e) begin
      write_data = {held_word[15:0], next_word[23:8]};
    end else begin
      write_data = {held_word[7:0], next_word};
    end
  end

  // BUFFER PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_enable <= 1'b0;
    end else if (path_reset) begin
      buf_wr_enable <= 1'b0;
    end else begin
      buf_wr_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      buf_wr_addr <= {unit_index, word_index[3:0] - 4'd1};
      buf_wr_data <= write_data;
    end
  end

  // FRAME CHECK
  // Runs in the cycle after eop, on flops only.
  logic       frame_end;
  logic [1:0] end_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      end_empty <= 2'd0;
    end else if (path_reset) begin
      frame_end <= 1'b0;
      end_empty <= 2'd0;
    end else begin
      frame_end <= finish;
      if (finish) begin
        end_empty <= port_empty;
      end
    end
  end

  logic       whole_packet;
  logic [6:0] frame_bytes;                    // after the tag
  logic [6:0] field_length;
  logic       length_ok;
  logic       field_ok;
  logic       padding;
  logic       carrier_ok;
  logic       data_ok;
  logic       config_ok;
  logic       good;

  assign whole_packet = header_s & header_e;
  assign frame_bytes = {word_index, 2'b00} - {5'd0, end_empty};
  assign field_length = whole_packet ? gse_length[6:0] : gse_length[6:0] - 7'd1;
  assign length_ok = (gse_length <= 12'd62) & (frame_bytes == gse_length[6:0] + 7'd2);
  assign field_ok = whole_packet ? (gse_length != 12'd0) : (gse_length > 12'd1);
  assign padding = ~header_s & ~header_e & (label_type == 2'd0);
  assign carrier_ok = int'(carrier) < CARRIERS;
  assign data_ok = ~config_frame & length_ok & field_ok & ~padding & carrier_ok;
  assign config_ok = CONFIG_PATH & config_frame & (end_empty == 2'd0);
  assign good = frame_end & accept & (word_index != 5'd0) & ~overrun & (data_ok | config_ok);

  // DESCRIPTOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_push <= 1'b0;
      unit_descriptor <= 31'd0;
    end else if (path_reset) begin
      unit_push <= 1'b0;
      unit_descriptor <= 31'd0;
    end else begin
      unit_push <= good;
      if (good & config_frame) begin
        unit_descriptor <= {1'b1, carrier, counter, 2'b00, frame_bytes};
      end else if (good) begin
        unit_descriptor <= {1'b0, carrier, counter, header_s, header_e, field_length};
      end
    end
  end

endmodule
