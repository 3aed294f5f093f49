// Rx stream driver that frames GSE fragments behind their tag word.
module gse_rx_driver (
  input  logic        clk,
  output logic [31:0] data,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  output logic [1:0]  empty
);

  typedef byte unsigned byte_queue_t[$];

  int frames_sent = 0;

  initial begin
    data = '0;
    valid = 1'b0;
    sop = 1'b0;
    eop = 1'b0;
    empty = '0;
  end

  // ONE FRAME
  // Fragments without S carry label type 3, because S, E and label type all zero
  // mark padding.
  task automatic send_fragment(input int carrier, input int counter, input bit s, input bit e,
                               input byte_queue_t field, input byte unsigned fragment_id = 8'h00);
    byte_queue_t frame;
    bit [11:0] gse_length;
    int words;

    gse_length = 12'(field.size() + ((s && e) ? 0 : 1));
    frame.push_back(8'(carrier << 3));
    frame.push_back(8'h00);
    frame.push_back(8'(counter >> 8));
    frame.push_back(8'(counter));
    frame.push_back({s, e, s ? 2'd0 : 2'd3, gse_length[11:8]});
    frame.push_back(gse_length[7:0]);
    if (!(s && e)) begin
      frame.push_back(fragment_id);
    end
    foreach (field[i]) begin
      frame.push_back(field[i]);
    end

    words = (frame.size() + 3) / 4;
    for (int word = 0; word < words; word++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        data[31 - 8 * lane -: 8] = 4 * word + lane < frame.size() ? frame[4 * word + lane] : 8'h00;
      end
      valid = 1'b1;
      sop = word == 0;
      eop = word == words - 1;
      empty = word == words - 1 ? 2'(4 * words - frame.size()) : 2'd0;
    end
    @(negedge clk);
    data = '0;
    valid = 1'b0;
    sop = 1'b0;
    eop = 1'b0;
    empty = '0;
    frames_sent++;
  endtask

  // CRC-32 of the GSE trailer, most significant bit first, no final inversion
  function automatic bit [31:0] crc32(input byte_queue_t bytes);
    bit [31:0] crc = '1;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 24'd0};
      repeat (8) begin
        crc = crc[31] ? (crc << 1) ^ 32'h04C1_1DB7 : crc << 1;
      end
    end
    return crc;
  endfunction

  // WHOLE PDU
  // lengths gives each fragment's data field. A fragmented PDU ends with its CRC-32, so
  // that the joined fields leave a zero remainder. Only fragments whose bit is set in
  // mask are sent, so two drivers can share one PDU.
  task automatic send_pdu(input int carrier, input int counter, input int lengths[$],
                          input int mask = -1, input byte unsigned seed = 8'h5A);
    byte_queue_t joined;
    byte_queue_t field;
    bit [31:0] crc;
    int total = 0;
    int position = 0;

    foreach (lengths[i]) begin
      total += lengths[i];
    end
    for (int i = 0; i < (lengths.size() > 1 ? total - 4 : total); i++) begin
      joined.push_back(8'(seed + 8'd37 * i));
    end
    if (lengths.size() > 1) begin
      crc = crc32(joined);
      for (int i = 3; i >= 0; i--) begin
        joined.push_back(crc[8 * i +: 8]);
      end
    end

    foreach (lengths[fragment]) begin
      field = joined[position : position + lengths[fragment] - 1];
      position += lengths[fragment];
      if (mask[fragment]) begin
        send_fragment(carrier, (counter + fragment) % 65536, fragment == 0, fragment == lengths.size() - 1,
                      field, seed);
      end
    end
  endtask

endmodule
