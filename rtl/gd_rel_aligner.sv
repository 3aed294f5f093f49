// Byte aligner that joins slot words into egress words and checks the PDU CRC.
module gd_rel_aligner #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // bank read data and the tags that travel with it
  input  logic [63:0] rdata_even,
  input  logic [63:0] rdata_odd,
  input  logic        arrive_valid,
  input  logic        arrive_pair,
  input  logic        arrive_odd,
  input  logic [3:0]  arrive_bytes,
  input  logic        arrive_eop,
  input  logic        arrive_more,
  input  logic        arrive_error,
  input  logic        arrive_crc,
  output logic [1:0]  consumed,
  // to the skid buffer
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_sop,
  output logic        out_eop,
  output logic [2:0]  out_empty,
  output logic        out_error
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer,
                                                   input logic [1:0] count);
    logic [POINTER_BITS:0] sum;
    sum = (POINTER_BITS+1)'(pointer) + (POINTER_BITS+1)'(count);
    step = (sum >= (POINTER_BITS+1)'(DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS+1)'(DEPTH))
                                             : POINTER_BITS'(sum);
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;   // data-field bytes from bit 63 down, 0 for an end marker
    logic        eop;     // last word of the PDU
    logic        more;    // the PDU is known to go on after this word
    logic        error;     // PDU ended early
    logic        crc;     // fragmented PDU, CRC applies
  } piece_t;

  // ARRIVALS
  piece_t arrival_first;
  piece_t arrival_second;
  logic   first_valid;
  logic   second_valid;

  always_comb begin
    arrival_first.data = arrive_odd ? rdata_odd : rdata_even;
    arrival_first.bytes = arrive_bytes;
    arrival_first.eop = arrive_eop;
    arrival_first.more = arrive_more;
    arrival_first.error = arrive_error;
    arrival_first.crc = arrive_crc;
    arrival_second.data = arrive_odd ? rdata_even : rdata_odd;
    arrival_second.bytes = 4'd8;
    arrival_second.eop = 1'b0;
    arrival_second.more = 1'b1;
    arrival_second.error = 1'b0;
    arrival_second.crc = arrive_crc;
    first_valid = arrive_valid;
    second_valid = arrive_valid & arrive_pair;
  end

  // QUEUE VIEW
  // Arrivals join the queue at its tail, but the aligner may take them in the
  // cycle they arrive when the queue holds fewer than two words.
  piece_t                  queue [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   queue_count;
  piece_t                  head_first;
  piece_t                  head_second;
  logic [POINTER_BITS+1:0] available;

  always_comb begin
    head_first = (queue_count != 0) ? queue[read_pointer] : arrival_first;
    if (queue_count > 1) begin
      head_second = queue[step(read_pointer, 2'd1)];
    end else if (queue_count == 1) begin
      head_second = arrival_first;
    end else begin
      head_second = arrival_second;
    end
    available = (POINTER_BITS+2)'(queue_count) + (POINTER_BITS+2)'(first_valid)
                + (POINTER_BITS+2)'(second_valid);
  end

  // JOIN
  logic [3:0]   held_count;       // bytes waiting, 0 to 8
  logic [63:0]  held_data;        // waiting bytes from bit 63 down, zero below
  logic         held_more;
  logic         held_eop;         // the waiting bytes end the PDU
  logic         held_error;
  logic         held_crc;
  logic         start_pending;    // next word out opens a PDU
  logic         stage_valid;
  logic         go;
  logic         flush;
  logic         take_first;
  logic         take_second;
  logic [4:0]   first_total;
  logic [4:0]   total;
  logic         last_eop;
  logic         last_more;
  logic         last_error;
  logic         last_crc;
  logic [63:0]  first_part;
  logic [63:0]  second_part;
  logic [127:0] window;
  logic         emit;
  logic         emit_eop;
  logic [3:0]   emit_bytes;
  logic         keep_rest;        // bytes past the word out stay held

  function automatic logic [63:0] leading_bytes(input logic [63:0] data, input logic [3:0] bytes);
    leading_bytes = data & ~({64{1'b1}} >> (8 * bytes));
  endfunction

  always_comb begin
    go = ~stage_valid | out_ready;
    flush = held_eop;
    take_first = go & ~flush & (available != 0);
    first_total = 5'(held_count) + 5'(head_first.bytes);
    take_second = take_first & (available > 1) & ~head_first.eop & (first_total < 5'd8);
    total = take_second ? first_total + 5'(head_second.bytes) : take_first ? first_total : 5'(held_count);

    if (take_second) begin
      last_eop = head_second.eop;
      last_more = head_second.more;
      last_error = head_second.error;
      last_crc = head_second.crc;
    end else if (take_first) begin
      last_eop = head_first.eop;
      last_more = head_first.more;
      last_error = head_first.error;
      last_crc = head_first.crc;
    end else begin
      last_eop = held_eop;
      last_more = held_more;
      last_error = held_error;
      last_crc = held_crc;
    end

    first_part = take_first ? leading_bytes(head_first.data, head_first.bytes) : 64'd0;
    second_part = take_second ? leading_bytes(head_second.data, head_second.bytes) : 64'd0;
    window = {held_data, 64'd0} | ({first_part, 64'd0} >> (8 * held_count))
             | ({second_part, 64'd0} >> (8 * first_total));

    // A full word leaves only when a byte stays behind or the PDU is known to
    // go on, so that an early end still has bytes for its eop word.
    emit = 1'b0;
    emit_eop = 1'b0;
    emit_bytes = 4'd8;
    keep_rest = 1'b0;
    if (flush) begin
      emit = go & (held_count != 0);
      emit_eop = 1'b1;
      emit_bytes = held_count;
    end else if (take_first) begin
      if (last_eop && total <= 5'd8) begin
        emit = (total != 0);
        emit_eop = 1'b1;
        emit_bytes = 4'(total);
      end else if (last_eop || total > 5'd8 || (total == 5'd8 && last_more)) begin
        emit = 1'b1;
        keep_rest = 1'b1;
      end
    end
  end

  assign consumed = {1'b0, take_first} + {1'b0, take_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      held_data <= '0;
      held_more <= 1'b0;
      held_eop <= 1'b0;
      held_error <= 1'b0;
      held_crc <= 1'b0;
      start_pending <= 1'b1;
    end else if (go) begin
      if (flush || (emit && emit_eop)) begin
        held_count <= '0;
        held_data <= '0;
        held_eop <= 1'b0;
      end else if (keep_rest) begin
        held_count <= 4'(total - 5'd8);
        held_data <= window[63:0];
        held_eop <= last_eop;
      end else if (take_first) begin
        held_count <= 4'(total);
        held_data <= window[127:64];
      end
      if (take_first) begin
        held_more <= last_more;
        held_error <= last_error;
        held_crc <= last_crc;
      end
      if (emit) begin
        start_pending <= emit_eop;
      end
    end
  end

  // QUEUE UPDATE
  logic [1:0]              from_queue;
  logic [1:0]              arrivals_taken;
  logic                    write_first;
  logic                    write_second;

  always_comb begin
    from_queue = (queue_count >= (POINTER_BITS+1)'(consumed)) ? consumed : 2'(queue_count);
    arrivals_taken = consumed - from_queue;
    write_first = first_valid & (arrivals_taken == 2'd0);
    write_second = second_valid & (arrivals_taken != 2'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (write_first) begin
        queue[write_pointer] <= arrival_first;
      end
      if (write_second) begin
        queue[step(write_pointer, {1'b0, write_first})] <= arrival_second;
      end
      read_pointer <= step(read_pointer, from_queue);
      write_pointer <= step(write_pointer, {1'b0, write_first} + {1'b0, write_second});
      queue_count <= queue_count + (POINTER_BITS+1)'(write_first) + (POINTER_BITS+1)'(write_second)
                     - (POINTER_BITS+1)'(from_queue);
    end
  end

  // OUTPUT STAGE
  logic [63:0] stage_data;
  logic [3:0]  stage_bytes;
  logic        stage_sop;
  logic        stage_eop;
  logic        stage_error;
  logic        stage_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_bytes <= '0;
      stage_sop <= 1'b0;
      stage_eop <= 1'b0;
      stage_error <= 1'b0;
      stage_crc <= 1'b0;
    end else if (go) begin
      stage_valid <= emit;
      if (emit) begin
        stage_data <= window[127:64];
        stage_bytes <= emit_bytes;
        stage_sop <= start_pending;
        stage_eop <= emit_eop;
        stage_error <= last_error;
        stage_crc <= last_crc;
      end
    end
  end

  // CRC CHECK
  // The check runs one stage behind the join, on the word about to leave, so
  // the eop word carries the result of its own bytes.
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  gd_crc32 u_crc32 (
    .crc_in  (stage_sop ? 32'hFFFF_FFFF : crc_state),
    .data    (stage_data),
    .bytes   (stage_bytes),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= '0;
    end else if (stage_valid && out_ready) begin
      crc_state <= crc_next;
    end
  end

  assign out_valid = stage_valid;
  assign out_data = stage_data;
  assign out_sop = stage_sop;
  assign out_eop = stage_eop;
  assign out_empty = stage_eop ? 3'(4'd8 - stage_bytes) : 3'd0;
  assign out_error = stage_eop & (stage_error | (stage_crc & (crc_next != 32'd0)));

  // CHECKS
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    (write_first | write_second) |-> 32'(available) - 32'(consumed) <= DEPTH);

endmodule
