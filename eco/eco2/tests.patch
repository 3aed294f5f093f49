--- a/tests/full_rate_tb.sv
+++ b/tests/full_rate_tb.sv
@@ -31,6 +31,7 @@
   logic        eg_eop;
   logic [2:0]  eg_empty;
   logic        eg_error;
+  logic        eg_ready = 1'b1;
   logic [15:0] scan_out;
 
   gse_dedup dut (
@@ -50,7 +51,7 @@
     .rx_b_empty(2'd0),
     .eg_data(eg_data),
     .eg_valid(eg_valid),
-    .eg_ready(1'b1),
+    .eg_ready(eg_ready),
     .eg_sop(eg_sop),
     .eg_eop(eg_eop),
     .eg_empty(eg_empty),
@@ -70,8 +71,12 @@
   // index sent on neither path; timeout: GAP_TIMEOUT in ticks, written by a
   // configuration frame on path A ahead of the traffic (reset value 256 when
   // not given); fragments: 1 for one-word packets with S and E, 2 for PDUs of
-  // two legal GSE fragments.
+  // two legal GSE fragments; lose_path: with distinct fragments, only this
+  // path's frame of index lose is lost; hold_units: eg_ready low from reset
+  // until each path has this many units queued in its ingress buffer, or one
+  // buffer is full.
   localparam int TICK_CYCLES = 16;
+  localparam int TIMEOUT_LIMIT = 2303;  // GAP_TIMEOUT holds a larger write as this
   localparam int WINDOW = 32;  // window at 16 carriers
   localparam int MAX_FRAMES = 32768;  // frame numbers fill 16 bits
 
@@ -81,8 +86,10 @@
   int    spread = 16;
   bit    copies = 1'b0;
   int    lose = -1;
+  int    lose_path = -1;
   int    timeout_ticks = 256;
   bit    write_timeout = 1'b0;
+  int    hold_units = 0;
   int    errors = 0;
 
   task automatic report(input string message);
@@ -96,6 +103,14 @@
     return index % spread;
   endfunction
 
+  function automatic bit lost(input int index, input int path);
+    return index == lose && (lose_path < 0 || path == lose_path);
+  endfunction
+
+  function automatic int stored_ticks(input int written);
+    return written == 0 ? 1 : written > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : written;
+  endfunction
+
   function automatic int counter_of(input int index, input int path);
     return copies ? index / spread : 2 * (index / spread) + path;
   endfunction
@@ -190,7 +205,7 @@
       logic [4:0]  carrier;
       int          number;
       counter = 16'(counter_of(index, path));
-      carrier = index == lose ? 5'd31 : 5'(carrier_of(index));
+      carrier = lost(index, path) ? 5'd31 : 5'(carrier_of(index));
       number = number_of(index, path);
       if (fragments == 2) begin
         if (sent_cycle[number] < 0 || core_cycle < sent_cycle[number]) begin
@@ -204,7 +219,7 @@
       rx_valid[path] = 1'b1;
       rx_sop[path] = 1'b1;
       rx_eop[path] = 1'b0;
-      if (index != lose && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
+      if (!lost(index, path) && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
         sent_cycle[number] = core_cycle;
       end
       @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
@@ -245,7 +260,7 @@
       skip_head = int'(dut.scoreboard.carrier_head[carrier_of(lose)]);
     end
     // Second word: the CRC's lower half, 6 bytes empty
-    if (rst_n && eg_valid && tail_words > 0) begin
+    if (rst_n && eg_valid && eg_ready && tail_words > 0) begin
       logic [31:0] crc;
       crc = pdu_crc(tail_number);
       if (eg_sop || !eg_eop || eg_error || eg_empty != 3'd6 || eg_data[63:48] != crc[15:0]) begin
@@ -253,7 +268,7 @@
                          eg_sop, eg_eop, eg_error, eg_empty));
       end
       tail_words--;
-    end else if (rst_n && eg_valid) begin
+    end else if (rst_n && eg_valid && eg_ready) begin
       int number;
       int carrier;
       int counter;
@@ -272,7 +287,7 @@
       end else if (!eg_sop || !eg_eop || eg_error || eg_empty != 3'd6) begin
         report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
       end
-      if (index_of(number) >= frames || index_of(number) == lose || sent_cycle[number] < 0) begin
+      if (index_of(number) >= frames || lost(index_of(number), path_of(number)) || sent_cycle[number] < 0) begin
         report($sformatf("frame %0d delivered but never sent", number));
       end else begin
         if (delivered[number]) begin
@@ -385,24 +400,68 @@
     end
   endtask
 
+  // BACKPRESSURE
+  int release_cycle = -1;
+
+  task automatic hold_egress();
+    int newest;
+    int head;
+    int gap;
+    eg_ready = 1'b0;
+    wait (rst_n);
+    do begin
+      @(posedge core_clk);
+    end while (!((dut.unit_fifo_a.queued >= 6'(hold_units) && dut.unit_fifo_b.queued >= 6'(hold_units))
+                 || dut.unit_fifo_a.queued == 6'd32 || dut.unit_fifo_b.queued == 6'd32));
+    newest = -1;
+    foreach (sent_cycle[number]) begin
+      if (sent_cycle[number] >= 0 && counter_of(index_of(number), path_of(number)) > newest) begin
+        newest = counter_of(index_of(number), path_of(number));
+      end
+    end
+    head = int'(dut.scoreboard.carrier_head[carrier_of(lose < 0 ? 0 : lose)]);
+    $display("case %s: eg_ready low for %0d cycles, raised with %0d and %0d units queued, head %0d, newest counter sent %0d",
+             case_name, core_cycle, dut.unit_fifo_a.queued, dut.unit_fifo_b.queued, head, newest);
+    if (lose >= 0) begin
+      gap = counter_of(lose, lose_path < 0 ? 0 : lose_path);
+      $display("case %s: first lost counter %0d, newest counter %0d past it", case_name, gap, newest - gap);
+      if ((head + 1) % 65536 != gap) begin
+        report($sformatf("head %0d when eg_ready rises, not just before the lost counter %0d", head, gap));
+      end
+    end
+    @(negedge core_clk);
+    eg_ready = 1'b1;
+    release_cycle = core_cycle;
+  endtask
+
   // RUN
   initial begin
     real rate;
     int expected;
+    int stored;
+    int gap_cycle;
 
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("frames=%d", frames));
     void'($value$plusargs("spread=%d", spread));
     void'($value$plusargs("lose=%d", lose));
+    void'($value$plusargs("lose_path=%d", lose_path));
     void'($value$plusargs("fragments=%d", fragments));
     copies = $test$plusargs("copies");
     write_timeout = $value$plusargs("timeout=%d", timeout_ticks);
+    void'($value$plusargs("hold_units=%d", hold_units));
     if (frames > MAX_FRAMES || timeout_ticks < 1 || timeout_ticks > 4095) begin
       $fatal(1, "RATE FAIL frames %0d (at most %0d) or timeout %0d (1 to 4095)", frames, MAX_FRAMES, timeout_ticks);
     end
     if (fragments < 1 || fragments > 2 || (fragments == 2 && lose >= 0)) begin
       $fatal(1, "RATE FAIL fragments %0d (1 or 2, and 1 with a lost frame)", fragments);
     end
+    if (lose_path > 1 || (lose_path >= 0 && (copies || lose < 0))) begin
+      $fatal(1, "RATE FAIL lose_path %0d (0 or 1, with lose and distinct fragments)", lose_path);
+    end
+    if (hold_units < 0 || hold_units > 32) begin
+      $fatal(1, "RATE FAIL hold_units %0d (0 to 32)", hold_units);
+    end
     sent_cycle = new[2 * frames];
     delivered = new[2 * frames];
     foreach (sent_cycle[number]) begin
@@ -414,6 +473,11 @@
       rx_sop[path] = 1'b0;
       rx_eop[path] = 1'b0;
     end
+    if (hold_units > 0) begin
+      fork
+        hold_egress();
+      join_none
+    end
     #50 rst_n = 1'b1;
     #200;
 
@@ -437,12 +501,33 @@
     if (fragments == 2) begin
       check_pair_rate(expected, rate);
     end
+    // The skip is judged against the timeout as stored, and also from the carrier's first frame after
+    // the lost one to the skip itself, because a carrier that delivers nothing after its skip shows no
+    // pause. The timer starts no earlier than that frame's test, nor before eg_ready rises.
     if (lose >= 0) begin
-      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d cycles", case_name,
-               carrier_of(lose), carrier_pause[carrier_of(lose)], TICK_CYCLES * timeout_ticks);
-      if (carrier_pause[carrier_of(lose)] > TICK_CYCLES * timeout_ticks + 400) begin
+      stored = stored_ticks(timeout_ticks);
+      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d ticks written, %0d cycles stored",
+               case_name, carrier_of(lose), carrier_pause[carrier_of(lose)], timeout_ticks, TICK_CYCLES * stored);
+      if (carrier_pause[carrier_of(lose)] > TICK_CYCLES * stored + 400) begin
         report("gap skip later than the timeout");
       end
+      if (skip_cycle >= 0) begin
+        gap_cycle = sent_cycle[number_of(lose + spread, 0)];
+        if (!copies && sent_cycle[number_of(lose + spread, 1)] < gap_cycle) begin
+          gap_cycle = sent_cycle[number_of(lose + spread, 1)];
+        end
+        if (release_cycle > gap_cycle) begin
+          gap_cycle = release_cycle;
+        end
+        $display("case %s: carrier %0d skipped %0d cycles after its first frame past the gap", case_name,
+                 carrier_of(lose), skip_cycle - gap_cycle);
+        if (skip_cycle - gap_cycle > TICK_CYCLES * stored + 400) begin
+          report("gap skip later than the timeout, from the frame past the gap");
+        end
+        if (skip_cycle - gap_cycle < TICK_CYCLES * (stored - 1)) begin
+          report("gap skip earlier than the timeout");
+        end
+      end
       count_skip_losses();
     end
     if (errors != 0) begin
--- a/tests/unit/gd_scoreboard_tb.sv
+++ b/tests/unit/gd_scoreboard_tb.sv
@@ -283,6 +283,44 @@
     end
   endtask
 
+  // The gap timeout. The head is present without E and the counter after the missing one is reserved
+  // in a cycle with the prescaler at 0. The timer is loaded at the next edge and takes its first tick 14
+  // edges later, and the expiry, the skip's selection and the head's move take three edges more, so the
+  // head moves 18 cycles after the reservation at one tick and 16 cycles later for each further tick.
+  // The wait runs to the written value, so that a register that does not hold its limit shows the value
+  // it took.
+  localparam int TIMEOUT_LIMIT = 2303;
+  localparam int SKIP_CYCLES = 18;
+
+  task automatic skip_timing(input int carrier, input int written);
+    int stored;
+    int cycles;
+    int limit;
+    int base;
+    stored = written < 0 ? 'h100 : written == 0 ? 1 : written > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : written;
+    limit = SKIP_CYCLES + 16 * ((written < 0 ? 'h100 : written) + 2);
+    if (written >= 0) begin
+      configure('h01, written);
+    end
+    base = 1000 * (carrier + 1);
+    fill(carrier, base, 10, 1'b1, 1'b0);
+    while (u_dut.prescale_q != 4'd0) begin
+      step();
+    end
+    test_a(carrier, base + 2, ACCEPT);
+    cycles = 0;
+    query(carrier);
+    while (q_head != 16'(base + 2) && cycles < limit) begin
+      step();
+      query(carrier);
+      cycles++;
+    end
+    $display("gap timeout written %s: expected %0d ticks, measured %0d ticks (head moved after %0d cycles)",
+             written < 0 ? "none (reset value 256)" : $sformatf("%0d", written), stored,
+             (cycles - SKIP_CYCLES) / 16 + 1, cycles);
+    check($sformatf("skip cycles with gap timeout written %0d", written), cycles, SKIP_CYCLES + 16 * (stored - 1));
+  endtask
+
   // CASES
   initial begin
     clk = 1'b0;
@@ -659,6 +697,21 @@
       check_head(5, 1, 600, RESERVED);
     end
 
+    // Gap timeout held to its limit, each value on a carrier of its own after a reset. 2560 (0xA00) and
+    // 3072 (0xC00) are above the limit with only one of bits 10 and 9 set, so a compare that drops either
+    // bit shows there.
+    rst_n = 1'b0;
+    idle(2);
+    rst_n = 1'b1;
+    idle(2);
+    begin
+      int values[$];
+      values = '{-1, 0, 1, 2, 2302, 2303, 2304, 2560, 3072, 4095};
+      foreach (values[i]) begin
+        skip_timing(i, values[i]);
+      end
+    end
+
     idle(4);
     if (errors == 0) begin
       $display("PASS gd_scoreboard_tb: %0d checks at %0d carriers", checks, CARRIERS);
@@ -670,7 +723,7 @@
   end
 
   initial begin
-    #2000000;
+    #4000000;
     $fatal(1, "gd_scoreboard_tb timed out");
   end
 
