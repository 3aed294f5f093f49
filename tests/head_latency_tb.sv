// Directed measure of the head-of-window latency from the releasing mark to eg_sop.
`timescale 1ns/1ps

module head_latency_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;

  always #3.75 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #4.9995 rx_a_clk = ~rx_a_clk;
  end

  initial begin
    #6.7;
    forever #4.9995 rx_b_clk = ~rx_b_clk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic [31:0] rx_a_data;
  logic        rx_a_valid;
  logic        rx_a_sop;
  logic        rx_a_eop;
  logic [1:0]  rx_a_empty;
  logic [31:0] rx_b_data;
  logic        rx_b_valid;
  logic        rx_b_sop;
  logic        rx_b_eop;
  logic [1:0]  rx_b_empty;
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;
  logic [15:0] scan_out;

  gse_rx_driver path_a (
    .clk(rx_a_clk),
    .data(rx_a_data),
    .valid(rx_a_valid),
    .sop(rx_a_sop),
    .eop(rx_a_eop),
    .empty(rx_a_empty)
  );

  gse_rx_driver path_b (
    .clk(rx_b_clk),
    .data(rx_b_data),
    .valid(rx_b_valid),
    .sop(rx_b_sop),
    .eop(rx_b_eop),
    .empty(rx_b_empty)
  );

  gse_dedup dut (
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(1'b1),
    .rx_a_data(rx_a_data),
    .rx_a_valid(rx_a_valid),
    .rx_a_sop(rx_a_sop),
    .rx_a_eop(rx_a_eop),
    .rx_a_empty(rx_a_empty),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(1'b1),
    .rx_b_data(rx_b_data),
    .rx_b_valid(rx_b_valid),
    .rx_b_sop(rx_b_sop),
    .rx_b_eop(rx_b_eop),
    .rx_b_empty(rx_b_empty),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(1'b1),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_empty(eg_empty),
    .eg_error(eg_error),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // PROBES
  // A case waits for marks on the slots of its PDU. The cycle in which the last of
  // them is marked present is the one that makes the head PDU releasable.
`ifdef GSE_DEDUP_CARRIERS
  localparam int CARRIERS = `GSE_DEDUP_CARRIERS;
`else
  localparam int CARRIERS = 16;
`endif
  localparam int WINDOW = 512 / CARRIERS;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int EOP_BASE = 22;  // core cycles from the rx eop word, less one a 4-byte word of the data field

  int cycle = 0;
  int errors = 0;
  int limit = 8;
  int worst = -1;
  int case_carrier = -1;
  bit pending [WINDOW];
  int pending_count = 0;
  int mark_cycle = -1;
  int sop_cycle = -1;
  int eop_cycle = -1;
  int case_errors = 0;
  bit query_seen = 1'b0;
  int query_worst = -1;
  int rx_eop_cycle = -1;
  int eop_worst = -1;
  int eop_best = -1;
  int eop_latency = -1;

  // Core cycle of the last rx eop word of the case, on either path
  always @(posedge rx_a_clk) begin
    if (case_carrier >= 0 && rx_a_valid && rx_a_eop) begin
      rx_eop_cycle = cycle;
    end
  end

  always @(posedge rx_b_clk) begin
    if (case_carrier >= 0 && rx_b_valid && rx_b_eop) begin
      rx_eop_cycle = cycle;
    end
  end

  task automatic mark(input logic valid, input logic drop, input logic [4:0] carrier, input logic [4:0] slot);
    if (valid && !drop && carrier == case_carrier && pending[slot]) begin
      pending[slot] = 1'b0;
      pending_count--;
      if (pending_count == 0) begin
        mark_cycle = cycle;
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // QUERY ON THE CARRIER
  // In the cycle after the last mark the head PDU is releasable in the slot
  // state, and its registered flag is not set yet. The release's query is
  // already on the carrier when it points there in that cycle with no PDU
  // open.
  always @(negedge core_clk) begin
    if (case_carrier >= 0 && mark_cycle >= 0 && cycle == mark_cycle + 1) begin
      query_seen = dut.q_carrier == 5'(case_carrier) && dut.q_releasable === 1'b1
                   && dut.ready_vec[case_carrier] === 1'b0 && dut.open_valid === 1'b0;
    end
  end

  always @(negedge core_clk) begin
    mark(dut.a_mrk_valid, dut.a_mrk_drop, dut.a_mrk_carrier, dut.a_mrk_slot);
    mark(dut.b_mrk_valid, dut.b_mrk_drop, dut.b_mrk_carrier, dut.b_mrk_slot);
    if (eg_valid === 1'b1) begin
      if (eg_sop && sop_cycle < 0) begin
        sop_cycle = cycle;
      end
      if (eg_eop && eop_cycle < 0) begin
        eop_cycle = cycle;
        case_errors += eg_error;
      end
    end
  end

  // ONE CASE
  // The release is idle and the banks are free when a case starts. With
  // query_on the case must start with the query already on its carrier.
  task automatic measure(input string name, input int carrier, input int counter, input int lengths[$],
                         input int mask_a, input int mask_b, input bit query_on = 1'b0);
    int latency;
    int start;

    case_carrier = carrier;
    foreach (pending[slot]) begin
      pending[slot] = 1'b0;
    end
    foreach (lengths[fragment]) begin
      pending[(counter + fragment) % WINDOW] = 1'b1;
    end
    pending_count = lengths.size();
    mark_cycle = -1;
    rx_eop_cycle = -1;
    eop_latency = -1;
    sop_cycle = -1;
    eop_cycle = -1;
    case_errors = 0;
    query_seen = 1'b0;
    start = cycle;

    fork
      if (mask_a != 0) path_a.send_pdu(carrier, counter, lengths, mask_a, 8'(counter));
      if (mask_b != 0) path_b.send_pdu(carrier, counter, lengths, mask_b, 8'(counter));
    join
    wait (eop_cycle >= 0 || cycle > start + TIMEOUT_CYCLES);

    if (eop_cycle < 0 || mark_cycle < 0 || sop_cycle < mark_cycle) begin
      errors++;
      $display("ERROR %s: last mark at cycle %0d, eg_sop at cycle %0d, eg_eop at cycle %0d", name,
               mark_cycle, sop_cycle, eop_cycle);
    end else begin
      latency = sop_cycle - mark_cycle;
      worst = latency > worst ? latency : worst;
      $display("case %s, carrier %0d: last rx eop at cycle %0d, last mark at cycle %0d, eg_sop at cycle %0d, %0d cycles from the mark, %0d from the rx eop",
               name, carrier, rx_eop_cycle, mark_cycle, sop_cycle, latency, sop_cycle - rx_eop_cycle);
      eop_latency = sop_cycle - rx_eop_cycle;
      if (eop_worst < 0 || sop_cycle - rx_eop_cycle > eop_worst) begin
        eop_worst = sop_cycle - rx_eop_cycle;
      end
      if (eop_best < 0 || sop_cycle - rx_eop_cycle < eop_best) begin
        eop_best = sop_cycle - rx_eop_cycle;
      end
      if (case_errors != 0) begin
        errors++;
        $display("ERROR %s: eg_error set on the eop word", name);
      end
      if (query_on && !query_seen) begin
        errors++;
        $display("ERROR %s: the query was not on carrier %0d when it became releasable", name, carrier);
      end
      if (query_on && query_seen) begin
        query_worst = latency > query_worst ? latency : query_worst;
        if (latency > limit) begin
          errors++;
          $display("ERROR %s: %0d cycles with the query on the carrier, over the limit of %0d", name, latency, limit);
        end
      end
    end

    case_carrier = -1;
    repeat (40) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("limit=%d", limit));
    if (dut.CARRIERS != CARRIERS) begin
      $fatal(1, "LATENCY FAIL %0d carriers in the DUT, %0d in the bench", dut.CARRIERS, CARRIERS);
    end
    #0.5 rst_n = 1'b0;
    #(16 * 7.50 + 2.9) rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    if ($test$plusargs("short_first")) begin
      // A first fragment of fewer than 8 bytes fills the first egress word from the next slot. The
      // query rests on the carrier opened last, so carrier 14 is opened once before its query case.
      measure("4-byte first fragment, path A", 14, 84, '{4, 30}, 'b11, 0);
      measure("4-byte first fragment, query on the carrier", 14, 86, '{4, 30}, 'b11, 0, 1'b1);
      measure("4-byte first fragment, path A", 7, 300, '{4, 30}, 'b11, 0);
      measure("7-byte first fragment, both paths", 10, 5000, '{7, 61, 20}, 'b101, 'b010);
      measure("7-byte first fragment, query on the carrier", 10, 5003, '{7, 9}, 0, 'b11, 1'b1);
      // Both fragments under 8 bytes: the first word is filled from the slot after the opening pair.
      measure("4-byte first fragment, 6-byte second, path A", 5, 900, '{4, 6, 30}, 'b111, 0);
      measure("2-byte first fragment, 2-byte second, path A", 11, 700, '{2, 2, 2, 40}, 'b1111, 0);
      measure("eight 1-byte fragments, path A", 12, 600, '{1, 1, 1, 1, 1, 1, 1, 1, 40}, 'b111111111, 0);
    end else if ($test$plusargs("from_eop")) begin
      // One-slot PDUs on path A, each on a carrier of its own, also timed from their rx eop word. The
      // mover reads a frame 4 bytes a cycle, so the bound grows by one cycle for every 4 bytes.
      int sizes[$];
      sizes = '{1, 4, 8, 11, 12, 16, 20, 24, 28, 32, 36, 39, 40, 48, 56, 61};
      foreach (sizes[index]) begin
        measure($sformatf("one slot of %0d bytes, path A", sizes[index]), index, 100 + index, '{sizes[index]}, 'b1, 0);
        if (eop_latency < 0 || eop_latency > EOP_BASE + (sizes[index] + 3) / 4) begin
          errors++;
          $display("ERROR one slot of %0d bytes: %0d cycles from the rx eop word, over the bound of %0d", sizes[index],
                   eop_latency, EOP_BASE + (sizes[index] + 3) / 4);
        end
      end
    end else begin
      measure("one fragment, path A", 3, 40, '{52}, 'b1, 0);
      measure("one fragment, path B", 9, 1000, '{61}, 0, 'b1);
      measure("four fragments, path A", 5, 200, '{61, 40, 33, 20}, 'b1111, 0);
      measure("four fragments, both paths", 12, 65534, '{24, 61, 8, 30}, 'b0101, 'b1010);
      measure("four fragments, two copies", 14, 77, '{30, 30, 30, 30}, 'b1111, 'b1111);

      // With nothing else releasable the query stays on the carrier opened last.
      measure("one fragment, query on the carrier", 14, 81, '{40}, 'b1, 0, 1'b1);
      measure("four fragments, query on the carrier", 14, 82, '{12, 61, 5, 33}, 'b0011, 'b1100, 1'b1);
    end

    $display("FIGURE head_latency_cycles %0d", worst);
    $display("FIGURE head_latency_query_on_carrier_cycles %0d", query_worst);
    $display("FIGURE head_latency_from_rx_eop_cycles %0d to %0d", eop_best, eop_worst);
    if (worst > limit) begin
      errors++;
      $display("ERROR head-of-window latency %0d core cycles is over the limit of %0d", worst, limit);
    end
    if (errors != 0) begin
      $fatal(1, "LATENCY FAIL %0d errors", errors);
    end
    $display("LATENCY PASS limit %0d", limit);
    $finish;
  end

endmodule
