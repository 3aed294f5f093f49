// Directed cases at the ports on the egress rate, configuration writes in frame order and long PDUs.
`timescale 1ns/1ps

module port_faults_tb;

`ifdef GSE_DEDUP_CARRIERS
  localparam int CARRIERS = `GSE_DEDUP_CARRIERS;
`else
  localparam int CARRIERS = 16;
`endif
  localparam int WINDOW = 512 / CARRIERS;
  localparam int TIMEOUT_CYCLES = 256 * 16;  // GAP_TIMEOUT at its reset value
  localparam real CORE_PERIOD = 7.50;

  // CLOCKS
  // rx_a_shift delays path A's next rising edge once, to set its phase
  // against core_clk.
  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  real  rx_a_shift = 0.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever begin
      #4.9995 rx_a_clk = 1'b1;
      #4.9995 rx_a_clk = 1'b0;
      if (rx_a_shift > 0.0) begin
        #(rx_a_shift);
        rx_a_shift = 0.0;
      end
    end
  end

  initial begin
    #6.7;
    forever #5.0005 rx_b_clk = ~rx_b_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic [31:0] rx_data [2];
  logic        rx_valid [2];
  logic        rx_sop [2];
  logic        rx_eop [2];
  logic [1:0]  rx_empty [2];
  logic [63:0] eg_data;
  logic        eg_valid;
  logic        eg_ready = 1'b1;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_empty;
  logic        eg_error;
  logic [15:0] scan_out;

  gse_dedup dut (
    .rx_a_clk(rx_a_clk),
    .rx_a_rst_n(1'b1),
    .rx_a_data(rx_data[0]),
    .rx_a_valid(rx_valid[0]),
    .rx_a_sop(rx_sop[0]),
    .rx_a_eop(rx_eop[0]),
    .rx_a_empty(rx_empty[0]),
    .rx_b_clk(rx_b_clk),
    .rx_b_rst_n(1'b1),
    .rx_b_data(rx_data[1]),
    .rx_b_valid(rx_valid[1]),
    .rx_b_sop(rx_sop[1]),
    .rx_b_eop(rx_eop[1]),
    .rx_b_empty(rx_empty[1]),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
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

  string case_name = "rate_first_slot";
  int    errors = 0;
  int    core_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s: %s", case_name, message);
  endfunction

  // RX WORD QUEUES
  // Frames pushed in one time step go out back to back, one word an rx
  // cycle, with no idle word between them.
  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [31:0] data;
    logic        valid;
    logic        sop;
    logic        eop;
    logic [1:0]  empty;
    int          key;  // fragment on the path, or -1
  } rx_word_t;

  rx_word_t rx_queue [2][$];
  int       tag_cycle [int];  // first core cycle a copy's tag was on a path

  task automatic drive_next(input int path);
    rx_word_t word;
    if (rx_queue[path].size() == 0) begin
      rx_data[path] = '0;
      rx_valid[path] = 1'b0;
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b0;
      rx_empty[path] = '0;
      return;
    end
    word = rx_queue[path].pop_front();
    rx_data[path] = word.data;
    rx_valid[path] = word.valid;
    rx_sop[path] = word.sop;
    rx_eop[path] = word.eop;
    rx_empty[path] = word.empty;
    if (word.sop && word.key >= 0 && !tag_cycle.exists(word.key)) begin
      tag_cycle[word.key] = core_cycle;
      note_tag(word.key / 64);
    end
  endtask

  always @(negedge rx_a_clk) drive_next(0);
  always @(negedge rx_b_clk) drive_next(1);

  function automatic void push_bytes(input int path, input bytes_t frame, input int key);
    int words;
    words = (frame.size() + 3) / 4;
    for (int index = 0; index < words; index++) begin
      rx_word_t word;
      for (int lane = 0; lane < 4; lane++) begin
        word.data[31 - 8 * lane -: 8] = 4 * index + lane < frame.size() ? frame[4 * index + lane] : 8'h00;
      end
      word.valid = 1'b1;
      word.sop = index == 0;
      word.eop = index == words - 1;
      word.empty = index == words - 1 ? 2'(4 * words - frame.size()) : 2'd0;
      word.key = key;
      rx_queue[path].push_back(word);
    end
  endfunction

  function automatic void push_idle(input int path, input int words);
    rx_word_t word;
    word = '{data: '0, valid: 1'b0, sop: 1'b0, eop: 1'b0, empty: 2'd0, key: -1};
    repeat (words) rx_queue[path].push_back(word);
  endfunction

  // Fragments without S carry label type 3, because S, E and label type all
  // zero mark padding.
  function automatic void push_fragment_frame(input int path, input int carrier, input int counter, input bit s,
                                              input bit e, input bytes_t field, input byte unsigned fragment_id,
                                              input int key);
    bytes_t frame;
    bit [11:0] gse_length;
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
    push_bytes(path, frame, key);
  endfunction

  // A configuration frame on path A: the tag with config set, then one
  // register write a word.
  function automatic void push_config(input logic [31:0] writes[$]);
    bytes_t frame;
    frame = '{8'h04, 8'h00, 8'h00, 8'h00};
    foreach (writes[i]) begin
      for (int lane = 3; lane >= 0; lane--) begin
        frame.push_back(writes[i][8 * lane +: 8]);
      end
    end
    push_bytes(0, frame, -1);
  endfunction

  function automatic logic [31:0] enable_write(input int carrier, input bit enable);
    logic [15:0] bits;
    bits = 16'hFFFF;
    bits[carrier % 16] = enable;
    return {carrier < 16 ? 8'h02 : 8'h03, 8'h00, bits};
  endfunction

  task automatic wait_sent();
    wait (rx_queue[0].size() == 0 && rx_queue[1].size() == 0);
    repeat (2) @(posedge core_clk);
  endtask

  // PDUS
  // Every PDU starts with a 16-bit number, carrier * 2048 + its sequence on
  // the carrier, by which its egress words are found. A fragmented PDU ends
  // with the GSE CRC-32, so that the joined data fields leave a remainder
  // of zero.
  typedef struct {
    int     carrier;
    int     counter;
    int     lengths[$];
    bytes_t bytes;
    int     whole;      // times it left whole with eg_error low
    int     cut;        // times it left with eg_error set
    int     cut_bytes;
    int     sop_cycle;
    int     eop_cycle;
    int     words;
    int     idle;       // cycles without eg_valid inside it while eg_ready was high
  } pdu_t;

  pdu_t pdus [int];
  int   pdu_sequence [32];
  int   next_counter [32];
  int   stray_pdus = 0;

  function automatic bit [31:0] crc32(input bytes_t bytes);
    bit [31:0] crc = '1;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 24'd0};
      repeat (8) begin
        crc = crc[31] ? (crc << 1) ^ 32'h04C1_1DB7 : crc << 1;
      end
    end
    return crc;
  endfunction

  // lengths gives each fragment's data field, starting at the carrier's next
  // counter.
  function automatic int new_pdu(input int carrier, input int lengths[$]);
    pdu_t pdu;
    int id;
    int total;
    int payload;
    bit [31:0] crc;
    id = carrier * 2048 + pdu_sequence[carrier];
    pdu_sequence[carrier] = (pdu_sequence[carrier] + 1) % 2048;
    total = 0;
    foreach (lengths[i]) begin
      total += lengths[i];
    end
    payload = lengths.size() > 1 ? total - 4 : total;
    if (payload < 2) begin
      $fatal(1, "PORT FAIL %s: a PDU of %0d bytes cannot hold its number", case_name, total);
    end
    pdu.carrier = carrier;
    pdu.counter = next_counter[carrier];
    pdu.lengths = lengths;
    pdu.bytes = '{8'(id >> 8), 8'(id)};
    for (int i = 2; i < payload; i++) begin
      pdu.bytes.push_back(8'(id + 37 * i));
    end
    if (lengths.size() > 1) begin
      crc = crc32(pdu.bytes);
      for (int i = 3; i >= 0; i--) begin
        pdu.bytes.push_back(crc[8 * i +: 8]);
      end
    end
    pdu.whole = 0;
    pdu.cut = 0;
    pdu.cut_bytes = 0;
    pdu.sop_cycle = -1;
    pdu.eop_cycle = -1;
    pdu.words = 0;
    pdu.idle = 0;
    pdus[id] = pdu;
    next_counter[carrier] = (next_counter[carrier] + lengths.size()) % 65536;
    return id;
  endfunction

  function automatic int packet(input int carrier);
    return new_pdu(carrier, '{2});
  endfunction

  function automatic int key_of(input int id, input int fragment);
    return id * 64 + fragment;
  endfunction

  // path 2 sends the fragment as copies on both paths.
  function automatic void push_fragment(input int path, input int id, input int fragment);
    bytes_t field;
    int position;
    int last;
    position = 0;
    for (int i = 0; i < fragment; i++) begin
      position += pdus[id].lengths[i];
    end
    for (int i = 0; i < pdus[id].lengths[fragment]; i++) begin
      field.push_back(pdus[id].bytes[position + i]);
    end
    last = pdus[id].lengths.size() - 1;
    for (int copy = 0; copy < 2; copy++) begin
      if (path == 2 || path == copy) begin
        push_fragment_frame(copy, pdus[id].carrier, (pdus[id].counter + fragment) % 65536, fragment == 0,
                            fragment == last, field, 8'(id), key_of(id, fragment));
      end
    end
  endfunction

  function automatic void push_pdu(input int path, input int id);
    for (int fragment = 0; fragment < pdus[id].lengths.size(); fragment++) begin
      push_fragment(path, id, fragment);
    end
  endfunction

  function automatic bit resolved(input int id);
    return pdus[id].whole + pdus[id].cut > 0;
  endfunction

  // A PDU waits from the cycle its last fragment is first on a path until it
  // leaves.
  int fragments_seen [int];  // fragments of a PDU on a path so far
  int waiting = 0;

  function automatic void note_tag(input int id);
    if (!pdus.exists(id)) begin
      return;
    end
    fragments_seen[id] = fragments_seen.exists(id) ? fragments_seen[id] + 1 : 1;
    if (fragments_seen[id] == pdus[id].lengths.size() && !resolved(id)) begin
      waiting++;
    end
  endfunction

  task automatic wait_resolved(input int ids[$], input int cycles);
    int start;
    bit done;
    start = core_cycle;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      foreach (ids[i]) begin
        done &= resolved(ids[i]);
      end
    end while (!done && core_cycle < start + cycles);
    repeat (4) @(posedge core_clk);
  endtask

  // EGRESS
  // With hold_after_sop set, eg_ready falls after the next eg_sop word is
  // taken.
  bytes_t egress_bytes;
  bit     egress_open = 1'b0;
  int     egress_sop_cycle;
  int     egress_words;
  int     egress_idle;
  bit     hold_after_sop = 1'b0;
  int     silence = 0;          // cycles of the current run without eg_valid while PDUs wait
  int     longest_silence = 0;  // longest such run that egress ended

  function automatic string field_text(input bytes_t bytes);
    string text;
    text = "";
    foreach (bytes[i]) begin
      text = {text, $sformatf("%02h", bytes[i])};
      if (i == 9) begin
        return {text, "..."};
      end
    end
    return text;
  endfunction

  function automatic string list_text(input int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : ",", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  function automatic void pdu_left(input bytes_t bytes, input logic error);
    int id;
    bit same;
    id = -1;
    if (bytes.size() >= 2) begin
      id = int'({bytes[0], bytes[1]});
    end
    if (id < 0 || !pdus.exists(id)) begin
      stray_pdus++;
      fail($sformatf("a PDU of %0d bytes (%s) left in cycle %0d that was never sent", bytes.size(),
                     field_text(bytes), core_cycle));
      return;
    end
    if (!resolved(id) && waiting > 0 && fragments_seen.exists(id) && fragments_seen[id] == pdus[id].lengths.size()) begin
      waiting--;
    end
    same = bytes.size() == pdus[id].bytes.size();
    foreach (bytes[i]) begin
      if (same && bytes[i] != pdus[id].bytes[i]) begin
        same = 1'b0;
      end
    end
    if (!error && !same) begin
      fail($sformatf("carrier %0d counter %0d left with %0d of its %0d bytes changed or missing, eg_error low",
                     pdus[id].carrier, pdus[id].counter, bytes.size(), pdus[id].bytes.size()));
    end
    if (error || !same) begin
      pdus[id].cut++;
      pdus[id].cut_bytes = bytes.size();
    end else begin
      pdus[id].whole++;
    end
    pdus[id].sop_cycle = egress_sop_cycle;
    pdus[id].eop_cycle = core_cycle;
    pdus[id].words = egress_words;
    pdus[id].idle = egress_idle;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (rst_n && eg_valid === 1'b1 && eg_ready) begin
      longest_silence = silence > longest_silence ? silence : longest_silence;
      silence = 0;
    end else if (rst_n && eg_ready && waiting > 0) begin
      silence++;
    end
    if (rst_n && eg_valid === 1'b1 && eg_ready) begin
      if (eg_sop) begin
        if (egress_open) begin
          fail($sformatf("eg_sop in cycle %0d inside a PDU", core_cycle));
        end
        egress_bytes = {};
        egress_open = 1'b1;
        egress_sop_cycle = core_cycle;
        egress_words = 0;
        egress_idle = 0;
        if (hold_after_sop) begin
          eg_ready <= 1'b0;
          hold_after_sop = 1'b0;
        end
      end
      if (!egress_open) begin
        fail($sformatf("egress word %h in cycle %0d outside a PDU", eg_data, core_cycle));
      end else begin
        egress_words++;
        for (int lane = 0; lane < (eg_eop ? 8 - eg_empty : 8); lane++) begin
          egress_bytes.push_back(eg_data[63 - 8 * lane -: 8]);
        end
        if (eg_eop) begin
          egress_open = 1'b0;
          pdu_left(egress_bytes, eg_error);
        end
      end
    end else if (rst_n && egress_open && eg_ready) begin
      egress_idle++;
    end
  end

  // RESET
  // Each part of a case starts from reset, so that one part's losses do not
  // reach the next.
  task automatic restart();
    rst_n = 1'b0;
    eg_ready = 1'b1;
    hold_after_sop = 1'b0;
    egress_open = 1'b0;
    rx_queue[0].delete();
    rx_queue[1].delete();
    foreach (next_counter[carrier]) begin
      next_counter[carrier] = 100 * carrier + 40;
    end
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
  endtask

  // RATE
  // One PDU on path A with its first fragment last, so that it is whole in
  // the banks before the release can open it. Returns the cycles without
  // eg_valid inside it.
  bit rate_quiet = 1'b0;  // no line for each PDU

  task automatic rate_pdu(input string label, input int carrier, input int lengths[$], output int idle);
    int id;
    int words;
    int total;
    id = new_pdu(carrier, lengths);
    for (int fragment = 1; fragment < lengths.size(); fragment++) begin
      push_fragment(0, id, fragment);
    end
    push_fragment(0, id, 0);
    wait_resolved('{id}, 3000);
    total = pdus[id].bytes.size();
    words = (total + 7) / 8;
    idle = -1;
    if (pdus[id].whole != 1 || pdus[id].cut != 0) begin
      fail($sformatf("%s: PDU of data fields %s left whole %0d times, cut %0d times", label, list_text(lengths),
                     pdus[id].whole, pdus[id].cut));
      return;
    end
    idle = pdus[id].idle;
    if (!rate_quiet) begin
      $display("case %s, %s: fields %s, %0d words in cycles %0d to %0d, %0d without eg_valid", case_name, label,
               list_text(lengths), pdus[id].words, pdus[id].sop_cycle, pdus[id].eop_cycle, idle);
    end
    if (pdus[id].words != words || pdus[id].eop_cycle - pdus[id].sop_cycle + 1 != words + idle) begin
      fail($sformatf("%s: %0d words where %0d were due", label, pdus[id].words, words));
    end
  endtask

  // The carrier's head is set by a one-word packet ahead of the case.
  task automatic set_head(input int carrier);
    int id;
    id = packet(carrier);
    push_fragment(0, id, 0);
    wait_resolved('{id}, 3000);
    if (pdus[id].whole != 1) begin
      fail($sformatf("carrier %0d: the packet that sets the head did not leave", carrier));
    end
  endtask

  task automatic run_rate_first_slot();
    int idle;
    int gaps;
    string sizes;
    set_head(3);
    rate_pdu("one-word first slot", 3, '{8, 16, 24}, idle);
    if (idle != 0) begin
      fail($sformatf("one-word first slot: %0d cycles without eg_valid inside a 6-word PDU with eg_ready high", idle));
    end
    $display("FIGURE rate_first_slot_idle_cycles %0d", idle);

    // First fragments of 1 to 16 bytes, next slots of two words or more
    gaps = 0;
    sizes = "";
    for (int first = 1; first <= 16; first++) begin
      rate_pdu($sformatf("first fragment %0d bytes", first), 3, '{first, 16, 24}, idle);
      if (idle != 0) begin
        gaps++;
        sizes = {sizes, $sformatf(" %0d,16,24", first)};
      end
      rate_pdu($sformatf("first fragment %0d bytes", first), 3, '{first, 40, 16}, idle);
      if (idle != 0) begin
        gaps++;
        sizes = {sizes, $sformatf(" %0d,40,16", first)};
      end
    end
    $display("FIGURE rate_first_slot_sweep_pdus_with_gap %0d", gaps);
    if (gaps != 0) begin
      fail($sformatf("sweep: %0d of 32 PDUs with eg_valid low inside them (fields%s)", gaps, sizes));
    end
  endtask

  task automatic run_rate_short_slots();
    int lists[$][$];
    int idle;
    int gaps;
    lists = '{'{36, 9, 17, 18}, '{34, 9, 10, 16}, '{25, 20, 9, 54}, '{10, 9, 12, 11}, '{12, 11, 43, 25, 54}};
    gaps = 0;
    set_head(9);
    foreach (lists[i]) begin
      rate_pdu($sformatf("PDU %0d", i + 1), 9, lists[i], idle);
      if (idle != 0) begin
        gaps++;
        fail($sformatf("fields %s: %0d cycles without eg_valid inside the PDU with eg_ready high", list_text(lists[i]),
                       idle));
      end
    end
    $display("FIGURE rate_short_slots_pdus_with_gap %0d", gaps);
  endtask

  // WHOLE-WORD LEADING FRAGMENTS
  // Every fragment ahead of the last fills whole words, so every read cycle
  // brings 8 bytes until the last and no cycle inside the PDU may lack
  // eg_valid. The sweeps hold their whole-word shapes to that and report
  // the others, whose short reads allow a gap.
  function automatic bit whole_words(input int lengths[$]);
    for (int i = 0; i < lengths.size() - 1; i++) begin
      if (lengths[i] % 8 != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic sweep_pdu(input int carrier, input int lengths[$], inout int held, inout int held_gaps,
                           inout int others, inout int other_gaps, inout string sizes);
    int idle;
    rate_pdu("sweep", carrier, lengths, idle);
    if (whole_words(lengths)) begin
      held++;
      if (idle != 0) begin
        held_gaps++;
        sizes = {sizes, " ", list_text(lengths)};
        $display("case %s, sweep: fields %s, %0d cycles without eg_valid", case_name, list_text(lengths), idle);
      end
    end else begin
      others++;
      other_gaps += idle != 0;
    end
  endtask

  task automatic run_rate_eight_eight();
    int lists[$][$];
    int steps[$];
    int idle;
    int gaps;
    int held;
    int held_gaps;
    int others;
    int other_gaps;
    string sizes;

    // Shapes of whole-word fragments ahead of the last, and one whose
    // 4-byte last word pairs with the next slot's first word
    lists = '{'{8, 8, 5}, '{8, 8, 24}, '{8, 8, 8, 5}, '{8, 8, 8, 8}, '{8, 8, 16, 5}, '{8, 8, 16, 8}, '{8, 8, 12, 13},
              '{8, 8, 8, 8, 5}, '{8, 8, 8, 24}, '{8, 8, 24, 5}, '{8, 16, 8, 5}, '{16, 8, 8, 5},
              '{8, 8, 8, 8, 8, 8, 13}};
    gaps = 0;
    sizes = "";
    set_head(3);
    foreach (lists[i]) begin
      rate_pdu($sformatf("PDU %0d", i + 1), 3, lists[i], idle);
      if (idle != 0) begin
        gaps++;
        sizes = {sizes, " ", list_text(lists[i])};
      end
    end
    $display("FIGURE rate_eight_eight_pdus_with_gap %0d of %0d", gaps, lists.size());
    if (gaps != 0) begin
      fail($sformatf("%0d of %0d PDUs with eg_valid low inside them (fields%s)", gaps, lists.size(), sizes));
    end

    // First and second fragments of 1 to 16 bytes, then 5 or 24
    rate_quiet = 1'b1;
    held = 0;
    held_gaps = 0;
    others = 0;
    other_gaps = 0;
    sizes = "";
    for (int first = 1; first <= 16; first++) begin
      for (int second = 1; second <= 16; second++) begin
        sweep_pdu(3, '{first, second, 5}, held, held_gaps, others, other_gaps, sizes);
        sweep_pdu(3, '{first, second, 24}, held, held_gaps, others, other_gaps, sizes);
      end
    end

    // Four fragments of 1, 4, 7, 8, 9 or 16 bytes each, with room for the
    // PDU number and the CRC
    steps = '{1, 4, 7, 8, 9, 16};
    set_head(9);
    foreach (steps[a]) foreach (steps[b]) foreach (steps[c]) foreach (steps[d]) begin
      if (steps[a] + steps[b] + steps[c] + steps[d] >= 6) begin
        sweep_pdu(9, '{steps[a], steps[b], steps[c], steps[d]}, held, held_gaps, others, other_gaps, sizes);
      end
    end
    rate_quiet = 1'b0;

    $display("FIGURE rate_eight_eight_sweep_whole_word_pdus_with_gap %0d of %0d", held_gaps, held);
    $display("FIGURE rate_eight_eight_sweep_other_pdus_with_gap %0d of %0d", other_gaps, others);
    if (held_gaps != 0) begin
      fail($sformatf("sweep: %0d of %0d PDUs of whole-word leading fragments with eg_valid low inside them (fields%s)",
                     held_gaps, held, sizes));
    end
  endtask

  // ENABLE WRITE
  // Carrier c is disabled, and after 200 cycles a frame enabling it is sent
  // on path A, directly followed by a one-word packet of c. Path A's rising
  // edges are moved so that the enabling frame's tag word meets core_clk at
  // 16 phases over its period.
  localparam int ENABLE_TRIALS = 16;
  int enable_idle = 0;  // idle rx words between the two frames

  task automatic set_rx_a_phase(input real phase);
    real edge_time;
    real now;
    @(negedge rx_a_clk);
    // The first edge after the shift is the second rising edge from here.
    edge_time = $realtime + 3.0 * 4.9995 - CORE_PERIOD / 2.0;
    now = edge_time - CORE_PERIOD * $floor(edge_time / CORE_PERIOD);
    #0.01;
    rx_a_shift = phase - now + (phase < now ? CORE_PERIOD : 0.0) + 0.001;
  endtask

  task automatic run_enable_write();
    int lost;
    string phases;
    lost = 0;
    phases = "";
    for (int trial = 0; trial < ENABLE_TRIALS; trial++) begin
      int carrier;
      int id;
      real phase;
      carrier = CARRIERS > 16 && trial % 2 == 1 ? 21 : 5;
      push_config('{enable_write(carrier, 1'b0)});
      repeat (200) @(posedge core_clk);

      phase = 0.2 + trial * CORE_PERIOD / ENABLE_TRIALS;
      next_counter[carrier] = (4000 + 997 * trial) % 65536;
      id = packet(carrier);
      set_rx_a_phase(phase);
      push_config('{32'h0200_FFFF | (carrier < 16 ? 32'h0 : 32'h0100_0000)});
      push_idle(0, enable_idle);
      push_fragment(0, id, 0);
      wait_resolved('{id}, 600);
      $display("case %s, trial %0d: carrier %0d counter %0d, rx phase %0.2f ns, %s", case_name, trial, carrier,
               pdus[id].counter, phase, pdus[id].whole == 1 ? "left" : "never left");
      if (pdus[id].whole != 1) begin
        lost++;
        phases = {phases, $sformatf(" %0.2f", phase)};
      end
    end
    $display("FIGURE enable_write_packets_lost %0d", lost);
    if (lost != 0) begin
      fail($sformatf("%0d of %0d packets sent directly behind the ENABLE write never left (rx phases%s ns)", lost,
                     ENABLE_TRIALS, phases));
    end
  endtask

  // HELD CHANGE
  // Carrier c sends a PDU of WINDOW/2 fragments of 61 bytes on path A.
  // eg_ready falls after its first word, and a RESYNC of c (or a disable
  // and an enable) follows on path A with two one-word packets of c, at
  // counters offset and offset + 1 from the PDU's first. eg_ready rises 300
  // cycles later.
  task automatic held_trial(input string variant, input int carrier, input int offset, output int lost);
    int lengths[$];
    int id;
    int first;
    int second;
    string trial;
    lengths = {};
    repeat (WINDOW / 2) lengths.push_back(61);
    id = new_pdu(carrier, lengths);
    next_counter[carrier] = (pdus[id].counter + offset + 65536) % 65536;
    first = packet(carrier);
    second = packet(carrier);
    trial = $sformatf("%s of carrier %0d", variant, carrier);
    if (offset != WINDOW / 2) begin
      trial = {trial, $sformatf(", packets at %0d", pdus[first].counter)};
    end
    hold_after_sop = 1'b1;
    push_pdu(0, id);
    for (int cycle = 0; cycle < 3000 && eg_ready; cycle++) begin
      @(posedge core_clk);
    end
    if (eg_ready) begin
      fail($sformatf("%s: the PDU never opened", trial));
    end

    case (variant)
      "resync": push_config('{{8'h04, 19'd0, 5'(carrier)}});
      "disable and enable": push_config('{enable_write(carrier, 1'b0), enable_write(carrier, 1'b1)});
      default: begin
        push_config('{enable_write(carrier, 1'b0)});
        push_config('{enable_write(carrier, 1'b1)});
      end
    endcase
    push_fragment(0, first, 0);
    push_fragment(0, second, 0);
    repeat (300) @(posedge core_clk);
    @(negedge core_clk);
    eg_ready = 1'b1;
    wait_resolved('{id, first, second}, 4000);

    lost = (pdus[first].whole != 1) + (pdus[second].whole != 1);
    $display("case %s, %s of carrier %0d: PDU of %0d fragments %s, packets at counters %0d and %0d %s and %s",
             case_name, variant, carrier, WINDOW / 2, pdus[id].whole == 1 ? "whole" : "not whole",
             pdus[first].counter, pdus[second].counter, pdus[first].whole == 1 ? "left" : "lost",
             pdus[second].whole == 1 ? "left" : "lost");
    if (pdus[id].whole != 1) begin
      fail($sformatf("%s: the open PDU left whole %0d times, cut %0d times", trial, pdus[id].whole,
                     pdus[id].cut));
    end
    if (pdus[first].whole == 1 && pdus[second].whole == 1 && pdus[second].eop_cycle < pdus[first].eop_cycle) begin
      fail($sformatf("%s: the packets left out of order", trial));
    end
  endtask

  task automatic run_held_resync();
    string variants[$];
    int carriers[$];
    int lost;
    int trials;
    int failed;
    variants = '{"resync", "disable and enable", "disable, then enable"};
    carriers = '{1, 6, 11, CARRIERS - 2};
    trials = 0;
    failed = 0;
    foreach (variants[v]) begin
      int variant_lost;
      variant_lost = 0;
      foreach (carriers[c]) begin
        restart();
        held_trial(variants[v], carriers[c], WINDOW / 2, lost);
        trials++;
        variant_lost += lost;
        failed += lost != 0;
      end
      $display("FIGURE held_resync_packets_lost %0d of %0d (%s)", variant_lost, 2 * carriers.size(), variants[v]);
    end
    if (failed != 0) begin
      fail($sformatf("packets behind the held write lost in %0d of %0d trials", failed, trials));
    end
  endtask

  // HELD CHANGE, FAR COUNTERS
  // The packets behind the held write have counters outside the window:
  // past the PDU's last counter by WINDOW + 5, 2 WINDOW + 5 and 300, or
  // before its first by WINDOW and by 300, as from a gateway whose counter
  // restarted. Path A's frames are judged after the change whatever their
  // counter, so the first packet becomes the carrier's new head and the
  // second follows. The nearest of them, within 2 WINDOW of the head, is
  // held by retry while the PDU is open, and is tested after the change in
  // any case.
  task automatic run_held_far();
    string variants[$];
    string places[$];
    int carriers[$];
    int offsets[$];
    int lost;
    int trials;
    int failed;
    int total;
    variants = '{"resync", "disable and enable", "disable, then enable"};
    carriers = '{1, 6, 11, CARRIERS - 2};
    offsets = '{WINDOW / 2 - 1 + WINDOW + 5, WINDOW / 2 - 1 + 2 * WINDOW + 5, WINDOW / 2 - 1 + 300, -WINDOW, -300};
    places = '{"last + WINDOW + 5", "last + 2 WINDOW + 5", "last + 300", "first - WINDOW", "first - 300"};
    trials = 0;
    failed = 0;
    total = 0;
    foreach (variants[v]) begin
      foreach (offsets[o]) begin
        int part_lost;
        part_lost = 0;
        foreach (carriers[c]) begin
          restart();
          held_trial(variants[v], carriers[c], offsets[o], lost);
          trials++;
          part_lost += lost;
          failed += lost != 0;
        end
        total += part_lost;
        $display("FIGURE held_far_packets_lost %0d of %0d (%s, counters at %s)", part_lost, 2 * carriers.size(),
                 variants[v], places[o]);
      end
    end
    $display("FIGURE held_far_packets_lost_total %0d of %0d", total, 2 * trials);
    if (failed != 0) begin
      fail($sformatf("packets with counters outside the window behind the held write lost in %0d of %0d trials",
                     failed, trials));
    end
  endtask

  // LONG PDU
  // Copies on both paths and the smallest frames. Carrier L sends all but
  // the last fragment of a PDU of WINDOW/2 + 2 (first and last fragment 4
  // bytes, the rest 1), carrier H sends WINDOW + 1 one-word packets, and L
  // sends its last fragment.
  localparam int LONG_L = 0;
  localparam int LONG_H = 1;

  function automatic int long_pdu(input int carrier, input int fragments);
    int lengths[$];
    lengths = '{4};
    repeat (fragments - 2) lengths.push_back(1);
    lengths.push_back(4);
    return new_pdu(carrier, lengths);
  endfunction

  // Background PDUs of 1 to 8 fragments, one fragment a carrier in turn.
  function automatic void background(input int fragments, input int skip[$], inout int ids[$]);
    int current [32];
    int sent [32];
    int carriers[$];
    int count;
    foreach (current[carrier]) begin
      current[carrier] = -1;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!(carrier inside {skip})) begin
        carriers.push_back(carrier);
      end
    end
    count = 0;
    while (count < fragments) begin
      foreach (carriers[i]) begin
        int carrier;
        carrier = carriers[i];
        if (current[carrier] < 0) begin
          int size;
          int lengths[$];
          size = 1 + (carrier + 3 * pdu_sequence[carrier]) % 8;
          if (size == 1) begin
            lengths = '{2};
          end else begin
            repeat (size) lengths.push_back(1);
            if (size < 6) lengths[size - 1] = 7 - size;
          end
          current[carrier] = new_pdu(carrier, lengths);
          sent[carrier] = 0;
          ids.push_back(current[carrier]);
        end
        push_fragment(2, current[carrier], sent[carrier]);
        sent[carrier]++;
        count++;
        if (sent[carrier] == pdus[current[carrier]].lengths.size()) begin
          current[carrier] = -1;
        end
      end
    end
    // Finish the open PDUs
    foreach (carriers[i]) begin
      int carrier;
      carrier = carriers[i];
      while (current[carrier] >= 0) begin
        push_fragment(2, current[carrier], sent[carrier]);
        sent[carrier]++;
        if (sent[carrier] == pdus[current[carrier]].lengths.size()) begin
          current[carrier] = -1;
        end
      end
    end
  endfunction

  function automatic int fragments_of(input int ids[$]);
    int count;
    count = 0;
    foreach (ids[i]) begin
      count += pdus[ids[i]].lengths.size();
    end
    return count;
  endfunction

  task automatic judge_long(input string part, input int long_id, input int burst[$], input int others[$]);
    int lost_pdus;
    int lost_fragments;
    int burst_lost;
    burst_lost = 0;
    foreach (burst[i]) begin
      burst_lost += pdus[burst[i]].whole != 1;
    end
    lost_pdus = 0;
    lost_fragments = 0;
    foreach (others[i]) begin
      if (pdus[others[i]].whole != 1) begin
        lost_pdus++;
        lost_fragments += pdus[others[i]].lengths.size();
      end
    end
    $display("case %s, %s: L's PDU of %0d fragments left %s in cycle %0d, H's %0d packets %0d lost, other carriers %0d of %0d PDUs (%0d of %0d fragments) lost",
             case_name, part, pdus[long_id].lengths.size(),
             pdus[long_id].whole == 1 ? "whole" : pdus[long_id].cut > 0 ? "cut with eg_error" : "never",
             pdus[long_id].eop_cycle, burst.size(), burst_lost, lost_pdus, others.size(), lost_fragments,
             fragments_of(others));
    $display("FIGURE long_pdu_%s_other_fragments_lost %0d", part, lost_fragments);
    if (burst_lost != 0) begin
      fail($sformatf("%s: %0d of H's %0d packets lost", part, burst_lost, burst.size()));
    end
    if (lost_pdus != 0) begin
      fail($sformatf("%s: %0d PDUs (%0d fragments) of other carriers lost", part, lost_pdus, lost_fragments));
    end
  endtask

  task automatic long_pattern(input int fragments, input int held, output int long_id, output int burst[$]);
    long_id = long_pdu(LONG_L, fragments);
    for (int fragment = 0; fragment < held; fragment++) begin
      push_fragment(2, long_id, fragment);
    end
    burst = {};
    repeat (WINDOW + 1) begin
      burst.push_back(packet(LONG_H));
      push_fragment(2, burst[$], 0);
    end
    for (int fragment = held; fragment < fragments; fragment++) begin
      push_fragment(2, long_id, fragment);
    end
  endtask

  task automatic run_long_pdu();
    int long_id;
    int burst[$];
    int others[$];
    int all[$];
    int late[$];
    int wait_cycles;
    int last_tag;
    int last_left;

    // Alone
    restart();
    long_pattern(WINDOW / 2 + 2, WINDOW / 2 + 1, long_id, burst);
    wait_sent();
    all = burst;
    all.push_back(long_id);
    wait_resolved(all, 2 * TIMEOUT_CYCLES);
    others = {};
    judge_long("alone", long_id, burst, others);
    if (pdus[long_id].whole != 1) begin
      fail($sformatf("alone: L's PDU of %0d fragments left whole %0d times, cut %0d times (%0d of %0d bytes)",
                     WINDOW / 2 + 2, pdus[long_id].whole, pdus[long_id].cut, pdus[long_id].cut_bytes,
                     pdus[long_id].bytes.size()));
    end

    // Amid copies at full rate on every other carrier
    restart();
    others = {};
    background(1000, '{LONG_L, LONG_H}, others);
    long_pattern(WINDOW / 2 + 2, WINDOW / 2 + 1, long_id, burst);
    background(2000, '{LONG_L, LONG_H}, others);
    wait_sent();
    all = others;
    foreach (burst[i]) all.push_back(burst[i]);
    all.push_back(long_id);
    wait_resolved(all, 2 * TIMEOUT_CYCLES);
    judge_long("traffic", long_id, burst, others);
    if (pdus[long_id].whole != 1) begin
      fail($sformatf("traffic: L's PDU of %0d fragments left whole %0d times, cut %0d times", WINDOW / 2 + 2,
                     pdus[long_id].whole, pdus[long_id].cut));
    end

    // Streamed: a PDU of WINDOW + 4 fragments waits for its fragment
    // WINDOW/2 + 1 while H fills its window. Only L's PDU may be lost, and
    // H's packets must leave long before a gap timeout.
    restart();
    long_pattern(WINDOW + 4, WINDOW / 2 + 1, long_id, burst);
    late = {};
    repeat (2 * WINDOW) begin
      late.push_back(packet(2));
      push_fragment(2, late[$], 0);
    end
    wait_sent();
    all = burst;
    foreach (late[i]) all.push_back(late[i]);
    wait_resolved(all, 2 * TIMEOUT_CYCLES);
    repeat (200) @(posedge core_clk);
    judge_long("streamed", long_id, burst, late);
    last_tag = tag_cycle[key_of(burst[$], 0)];
    last_left = -1;
    foreach (burst[i]) begin
      last_left = pdus[burst[i]].eop_cycle > last_left ? pdus[burst[i]].eop_cycle : last_left;
    end
    wait_cycles = last_left - last_tag;
    $display("case %s, streamed: H's last packet sent in cycle %0d, H's packets all out by cycle %0d (%0d cycles, bound %0d, gap timeout %0d)",
             case_name, last_tag, last_left, wait_cycles, TIMEOUT_CYCLES / 4, TIMEOUT_CYCLES);
    $display("FIGURE long_pdu_streamed_burst_wait_cycles %0d", wait_cycles);
    if (last_left < 0 || wait_cycles > TIMEOUT_CYCLES / 4) begin
      fail($sformatf("streamed: H's packets out %0d cycles after its last was sent, over %0d (a quarter of the gap timeout)",
                     wait_cycles, TIMEOUT_CYCLES / 4));
    end
    if (pdus[long_id].whole > 1) begin
      fail("streamed: L's PDU left twice");
    end
  endtask

  // DELIVERY
  // Each part starts from reset with the silence figures cleared.
  localparam int SILENCE_BOUND = TIMEOUT_CYCLES / 8;  // a stall that waits for a gap timeout is far over it

  task automatic begin_part();
    restart();
    waiting = 0;
    silence = 0;
    longest_silence = 0;
  endtask

  // Fragments of the PDUs that never left whole, by carrier
  function automatic int lost_fragments(input int ids[$], output string text);
    int lost [32];
    int total;
    foreach (ids[i]) begin
      if (pdus[ids[i]].whole == 0) begin
        lost[pdus[ids[i]].carrier] += pdus[ids[i]].lengths.size();
      end
    end
    total = 0;
    text = "";
    foreach (lost[carrier]) begin
      if (lost[carrier] != 0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("carrier %0d: %0d", carrier, lost[carrier])};
        total += lost[carrier];
      end
    end
    if (text == "") begin
      text = "none";
    end
    return total;
  endfunction

  // Every PDU of ids must leave whole exactly once, in order on its carrier,
  // and egress must not stand still for long while PDUs wait.
  task automatic judge_delivery(input string part, input int ids[$], output int lost);
    string text;
    int twice;
    int last_eop [32];
    lost = lost_fragments(ids, text);
    $display("case %s, %s: %0d PDUs (%0d fragments), %0d fragments lost (%s), longest egress silence %0d cycles while PDUs waited",
             case_name, part, ids.size(), fragments_of(ids), lost, text, longest_silence);
    $display("FIGURE %s_%s_fragments_lost %0d (%s)", case_name, part, lost, text);
    $display("FIGURE %s_%s_longest_silence_cycles %0d", case_name, part, longest_silence);
    if (lost != 0) begin
      fail($sformatf("%s: %0d fragments lost (%s)", part, lost, text));
    end
    if (longest_silence > SILENCE_BOUND) begin
      fail($sformatf("%s: egress stood still for %0d cycles while PDUs waited, over %0d", part, longest_silence,
                     SILENCE_BOUND));
    end
    twice = 0;
    foreach (last_eop[carrier]) begin
      last_eop[carrier] = -1;
    end
    foreach (ids[i]) begin
      pdu_t pdu;
      pdu = pdus[ids[i]];
      twice += pdu.whole + pdu.cut > 1;
      if (pdu.whole == 1 && pdu.cut == 0) begin
        if (pdu.eop_cycle < last_eop[pdu.carrier]) begin
          fail($sformatf("%s: carrier %0d counter %0d left before the PDU sent ahead of it", part, pdu.carrier,
                         pdu.counter));
        end
        last_eop[pdu.carrier] = pdu.eop_cycle;
      end
    end
    if (twice != 0) begin
      fail($sformatf("%s: %0d PDUs left more than once", part, twice));
    end
  endtask

  function automatic int uniform_pdu(input int carrier, input int fragments, input int field);
    int lengths[$];
    repeat (fragments) lengths.push_back(field);
    return new_pdu(carrier, lengths);
  endfunction

  // WINDOW PDUS
  // Carrier 0 alone sends PDUs of WINDOW and WINDOW - 1 fragments back to
  // back, as copies on both paths without skew. With the smallest frames
  // the next PDU's first fragment, at head + WINDOW, reaches the movers while
  // the last slot of the PDU before is still being written.
  task automatic window_part(input string part, input int sizes[$], input int field, input int backlog);
    int ids[$];
    int frame_words;
    int start_words;
    int lost;
    begin_part();
    ids = {};
    foreach (sizes[i]) begin
      ids.push_back(uniform_pdu(0, sizes[i], field));
      push_pdu(2, ids[$]);
    end

    // eg_ready stays low until each path has sent backlog frames, so that
    // the frames past the window queue in the ingress buffers. The window
    // takes WINDOW of them, so backlog must stay under WINDOW + 32.
    if (backlog > 0) begin
      frame_words = 1 + (3 + field + 3) / 4;
      start_words = rx_queue[0].size();
      eg_ready = 1'b0;
      wait (rx_queue[0].size() <= start_words - backlog * frame_words);
      @(negedge core_clk);
      eg_ready = 1'b1;
    end
    wait_sent();
    wait_resolved(ids, 2 * TIMEOUT_CYCLES);
    judge_delivery(part, ids, lost);
  endtask

  task automatic run_window_pdus();
    int window[$];
    int less_one[$];
    int alternate[$];
    int count;
    count = 256 / WINDOW;
    repeat (count) begin
      window.push_back(WINDOW);
      less_one.push_back(WINDOW - 1);
      alternate.push_back(WINDOW);
      alternate.push_back(WINDOW - 1);
    end
    window_part("window", window, 1, 0);
    window_part("window_less_one", less_one, 1, 0);
    window_part("alternate", alternate, 1, 0);
    window_part("backlog", alternate, 1, WINDOW + 24);
    window_part("backlog_20_bytes", alternate, 20, WINDOW + 24);
  endtask

  // STREAMED BACKLOG
  // Carrier S sends a PDU of WINDOW + 4 fragments in counter order, as
  // copies on both paths. It has to be streamed, and its fragment WINDOW
  // comes right behind fragment WINDOW - 1.
  localparam int STREAM_S = 2;

  function automatic int other_carrier(input int skip, input int index);
    return (skip + 1 + index % (CARRIERS - 1)) % CARRIERS;
  endfunction

  // One-fragment packets of every carrier but skip, in turn
  function automatic void packets(input int path, input int skip, input int count, inout int ids[$]);
    for (int i = 0; i < count; i++) begin
      ids.push_back(packet(other_carrier(skip, i)));
      push_fragment(path, ids[$], 0);
    end
  endfunction

  task automatic run_streamed_backlog();
    int ids[$];
    int stream;
    int lost;

    // Alone, then a short PDU of S and packets of the others
    begin_part();
    ids = {};
    stream = uniform_pdu(STREAM_S, WINDOW + 4, 1);
    ids.push_back(stream);
    push_pdu(2, stream);
    ids.push_back(uniform_pdu(STREAM_S, 6, 1));
    push_pdu(2, ids[$]);
    packets(2, STREAM_S, 2 * WINDOW, ids);
    wait_sent();
    wait_resolved(ids, 2 * TIMEOUT_CYCLES);
    judge_delivery("alone", ids, lost);

    // Amid copies at full rate on every other carrier
    begin_part();
    ids = {};
    background(40 * CARRIERS, '{STREAM_S}, ids);
    stream = uniform_pdu(STREAM_S, WINDOW + 4, 1);
    ids.push_back(stream);
    push_pdu(2, stream);
    background(60 * CARRIERS, '{STREAM_S}, ids);
    wait_sent();
    wait_resolved(ids, 2 * TIMEOUT_CYCLES);
    judge_delivery("traffic", ids, lost);

    // Each fragment of S followed by a packet of another carrier
    begin_part();
    ids = {};
    stream = uniform_pdu(STREAM_S, WINDOW + 4, 1);
    ids.push_back(stream);
    for (int fragment = 0; fragment < WINDOW + 4; fragment++) begin
      push_fragment(2, stream, fragment);
      ids.push_back(packet(other_carrier(STREAM_S, fragment)));
      push_fragment(2, ids[$], 0);
    end
    packets(2, STREAM_S, 2 * WINDOW, ids);
    wait_sent();
    wait_resolved(ids, 2 * TIMEOUT_CYCLES);
    judge_delivery("interleaved", ids, lost);

    // Fragments of 61 bytes, as a long IP packet is cut for the return link
    begin_part();
    ids = {};
    stream = uniform_pdu(STREAM_S, WINDOW + 4, 61);
    ids.push_back(stream);
    push_pdu(2, stream);
    packets(2, STREAM_S, 2 * WINDOW, ids);
    wait_sent();
    wait_resolved(ids, 2 * TIMEOUT_CYCLES);
    judge_delivery("61_bytes", ids, lost);
  endtask

  // HELD CHANGE ON A STREAMED PDU
  // Carrier c opens a PDU of WINDOW + 4 fragments on path A with its first
  // WINDOW fragments. A RESYNC of c (or a disable and an enable) follows on
  // path A, then the PDU's last four fragments, two packets of c and
  // packets of every other carrier. The PDU can no longer be completed, so
  // it must leave cut, and the tail's first fragment is the new head.
  localparam int HELD_OTHERS = 96;

  task automatic held_stream_trial(input string variant, input int carrier, output int lost, output int silence_cycles);
    int stream;
    int first;
    int second;
    int ids[$];
    int all[$];
    bit opened;
    string text;
    begin_part();
    stream = uniform_pdu(carrier, WINDOW + 4, 1);
    for (int fragment = 0; fragment < WINDOW; fragment++) begin
      push_fragment(0, stream, fragment);
    end
    opened = 1'b0;
    for (int cycle = 0; cycle < 3000 && !opened; cycle++) begin
      @(posedge core_clk);
      opened = egress_open && egress_bytes.size() >= 2 && int'({egress_bytes[0], egress_bytes[1]}) == stream;
    end
    if (!opened) begin
      fail($sformatf("%s of carrier %0d: the PDU never opened", variant, carrier));
    end

    case (variant)
      "resync": push_config('{{8'h04, 19'd0, 5'(carrier)}});
      "disable and enable": push_config('{enable_write(carrier, 1'b0), enable_write(carrier, 1'b1)});
      default: begin
        push_config('{enable_write(carrier, 1'b0)});
        push_config('{enable_write(carrier, 1'b1)});
      end
    endcase
    for (int fragment = WINDOW; fragment < WINDOW + 4; fragment++) begin
      push_fragment(0, stream, fragment);
    end
    first = packet(carrier);
    push_fragment(0, first, 0);
    second = packet(carrier);
    push_fragment(0, second, 0);
    ids = {};
    packets(0, carrier, HELD_OTHERS, ids);
    wait_sent();
    all = ids;
    all.push_back(first);
    all.push_back(second);
    all.push_back(stream);
    wait_resolved(all, 2 * TIMEOUT_CYCLES);

    all = ids;
    all.push_back(first);
    all.push_back(second);
    lost = lost_fragments(all, text);
    silence_cycles = longest_silence;
    $display("case %s, %s of carrier %0d: PDU %s, packets of c %s and %s, %0d of %0d packets of other carriers lost, fragments lost by carrier: %s, longest egress silence %0d cycles",
             case_name, variant, carrier,
             pdus[stream].whole != 0 ? "whole" : pdus[stream].cut != 0 ? $sformatf("cut with eg_error in cycle %0d", pdus[stream].eop_cycle) : "never left",
             pdus[first].whole == 1 ? "left" : "lost", pdus[second].whole == 1 ? "left" : "lost",
             lost - (pdus[first].whole == 0) - (pdus[second].whole == 0), HELD_OTHERS, text, longest_silence);
    if (pdus[stream].whole != 0) begin
      fail($sformatf("%s of carrier %0d: the open PDU left whole with fragments sent behind the write", variant,
                     carrier));
    end else if (pdus[stream].cut != 1) begin
      fail($sformatf("%s of carrier %0d: the open PDU left cut %0d times", variant, carrier, pdus[stream].cut));
    end
    if (lost != 0) begin
      fail($sformatf("%s of carrier %0d: %0d fragments sent behind the write lost (%s)", variant, carrier, lost, text));
    end
    if (pdus[first].whole + pdus[first].cut > 1 || pdus[second].whole + pdus[second].cut > 1) begin
      fail($sformatf("%s of carrier %0d: a packet of the carrier left twice", variant, carrier));
    end
    if (pdus[first].whole == 1 && pdus[second].whole == 1 && pdus[second].eop_cycle < pdus[first].eop_cycle) begin
      fail($sformatf("%s of carrier %0d: the packets left out of order", variant, carrier));
    end
    if (longest_silence > SILENCE_BOUND) begin
      fail($sformatf("%s of carrier %0d: egress stood still for %0d cycles while PDUs waited, over %0d", variant,
                     carrier, longest_silence, SILENCE_BOUND));
    end
  endtask

  task automatic run_held_change_stream();
    string variants[$];
    int carriers[$];
    variants = '{"resync", "disable and enable", "disable, then enable"};
    carriers = '{3, CARRIERS - 3};
    foreach (variants[v]) begin
      int variant_lost;
      int variant_silence;
      variant_lost = 0;
      variant_silence = 0;
      foreach (carriers[c]) begin
        int lost;
        int silence_cycles;
        held_stream_trial(variants[v], carriers[c], lost, silence_cycles);
        variant_lost += lost;
        variant_silence = silence_cycles > variant_silence ? silence_cycles : variant_silence;
      end
      $display("FIGURE held_change_stream_fragments_lost %0d (%s)", variant_lost, variants[v]);
      $display("FIGURE held_change_stream_longest_silence_cycles %0d (%s)", variant_silence, variants[v]);
    end
  endtask

  // PDU LENGTHS
  // Every carrier sends PDUs of 1 to WINDOW + 2 fragments on path A, each
  // once the one before has left. No fragment of the carrier follows a PDU,
  // so it must be found releasable by its own slots: whole at its slot with
  // E, or streamed from a full window. A PDU kept back waits for the next
  // PDU of its carrier, or for ever, because the gap timer does not run
  // without a gap or an ahead counter.
  localparam int LENGTH_BOUND = 2 * WINDOW + 64;  // core cycles from the last fragment's tag to eop

  function automatic int length_pdu(input int carrier, input int fragments);
    int lengths[$];
    if (fragments == 1) begin
      return packet(carrier);
    end
    lengths.push_back(fragments < 6 ? 7 - fragments : 1);
    repeat (fragments - 1) lengths.push_back(1);
    return new_pdu(carrier, lengths);
  endfunction

  task automatic run_pdu_lengths();
    int id;
    int latency;
    int slowest;
    int kept;
    slowest = 0;
    kept = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int fragments = 1; fragments <= WINDOW + 2; fragments++) begin
        id = length_pdu(carrier, fragments);
        push_pdu(0, id);
        wait_sent();
        wait_resolved('{id}, LENGTH_BOUND);
        if (pdus[id].whole != 1 || pdus[id].cut != 0) begin
          kept++;
          fail($sformatf("carrier %0d: PDU of %0d fragments left whole %0d times, cut %0d times, within %0d cycles of its last fragment",
                         carrier, fragments, pdus[id].whole, pdus[id].cut, LENGTH_BOUND));
          continue;
        end
        latency = pdus[id].eop_cycle - tag_cycle[key_of(id, fragments - 1)];
        slowest = latency > slowest ? latency : slowest;
        if (latency > LENGTH_BOUND) begin
          kept++;
          fail($sformatf("carrier %0d: PDU of %0d fragments left %0d cycles after its last fragment, over %0d", carrier,
                         fragments, latency, LENGTH_BOUND));
        end
      end
    end
    $display("case %s: %0d carriers, PDUs of 1 to %0d fragments, %0d kept back, slowest eop %0d cycles after the last fragment",
             case_name, CARRIERS, WINDOW + 2, kept, slowest);
    $display("FIGURE pdu_lengths_slowest_cycles %0d", slowest);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("enable_idle=%d", enable_idle));
    for (int path = 0; path < 2; path++) begin
      rx_data[path] = '0;
      rx_valid[path] = 1'b0;
      rx_sop[path] = 1'b0;
      rx_eop[path] = 1'b0;
      rx_empty[path] = '0;
    end
    $display("case %s: %0d carriers, window %0d", case_name, CARRIERS, WINDOW);
    restart();

    case (case_name)
      "rate_first_slot": run_rate_first_slot();
      "rate_short_slots": run_rate_short_slots();
      "rate_eight_eight": run_rate_eight_eight();
      "enable_write": run_enable_write();
      "held_resync": run_held_resync();
      "held_far": run_held_far();
      "long_pdu": run_long_pdu();
      "window_pdus": run_window_pdus();
      "streamed_backlog": run_streamed_backlog();
      "held_change_stream": run_held_change_stream();
      "pdu_lengths": run_pdu_lengths();
      default: $fatal(1, "PORT FAIL no case %s", case_name);
    endcase

    if (stray_pdus != 0) begin
      fail($sformatf("%0d PDUs left that were never sent", stray_pdus));
    end
    if (errors != 0) begin
      $fatal(1, "PORT FAIL %s: %0d errors", case_name, errors);
    end
    $display("PORT PASS %s", case_name);
    $finish;
  end

endmodule
