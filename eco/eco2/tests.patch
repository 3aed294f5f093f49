--- a/tests/full_rate_tb.sv
+++ b/tests/full_rate_tb.sv
@@ -72,6 +72,7 @@
   // not given); fragments: 1 for one-word packets with S and E, 2 for PDUs of
   // two legal GSE fragments.
   localparam int TICK_CYCLES = 16;
+  localparam int TIMEOUT_LIMIT = 2401;  // GAP_TIMEOUT holds a larger write as this
   localparam int WINDOW = 32;  // window at 16 carriers
   localparam int MAX_FRAMES = 32768;  // frame numbers fill 16 bits
 
@@ -389,6 +390,8 @@
   initial begin
     real rate;
     int expected;
+    int stored;
+    int gap_cycle;
 
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("frames=%d", frames));
@@ -437,12 +440,30 @@
     if (fragments == 2) begin
       check_pair_rate(expected, rate);
     end
+    // The skip is judged against the timeout as stored, and also from the carrier's first frame after
+    // the lost one to the skip itself, because a carrier that delivers nothing after its skip shows no
+    // pause. The timer starts no earlier than that frame's test.
     if (lose >= 0) begin
-      $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d cycles", case_name,
-               carrier_of(lose), carrier_pause[carrier_of(lose)], TICK_CYCLES * timeout_ticks);
-      if (carrier_pause[carrier_of(lose)] > TICK_CYCLES * timeout_ticks + 400) begin
+      stored = timeout_ticks > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : timeout_ticks;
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
+  localparam int TIMEOUT_LIMIT = 2401;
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
@@ -659,6 +697,19 @@
       check_head(5, 1, 600, RESERVED);
     end
 
+    // Gap timeout held to its limit, each value on a carrier of its own after a reset
+    rst_n = 1'b0;
+    idle(2);
+    rst_n = 1'b1;
+    idle(2);
+    begin
+      int values[$];
+      values = '{-1, 0, 1, 2, 2400, 2401, 2402, 4095};
+      foreach (values[i]) begin
+        skip_timing(i, values[i]);
+      end
+    end
+
     idle(4);
     if (errors == 0) begin
       $display("PASS gd_scoreboard_tb: %0d checks at %0d carriers", checks, CARRIERS);
@@ -670,7 +721,7 @@
   end
 
   initial begin
-    #2000000;
+    #4000000;
     $fatal(1, "gd_scoreboard_tb timed out");
   end
 
