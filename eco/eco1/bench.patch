diff --git a/design.json b/design.json
index e456bb0..12a66ee 100644
--- a/design.json
+++ b/design.json
@@ -75,10 +75,10 @@
       "+test=workload",
       "+test=duplicates",
       "+test=gaps",
+      "+test=skip_recovery",
       "+test=long_pdu",
       "+test=wrap",
-      "+test=reset_a",
-      "+test=reset_b",
+      "+test=reset_a+reset_b",
       "+test=reset_core",
       "+test=config",
       "+test=banks",
diff --git a/tb/gd_ref_model.sv b/tb/gd_ref_model.sv
index bc2e88d..889486c 100644
--- a/tb/gd_ref_model.sv
+++ b/tb/gd_ref_model.sv
@@ -339,6 +339,49 @@ package gd_ref_pkg;
       if (fragment.pdu.policy == MUST_FULL || fragment.pdu.policy == MAY) fragment.pdu.policy = NEVER;
     endfunction
 
+    // GAP SKIP
+    // The skip of a carrier whose head stands at counter head, judged on the fragments whose first copy
+    // left before cut. A counter seen WINDOW to 32767 beyond the head was dropped as ahead, and the newest
+    // of them is the ahead counter. With one, the head moves to the counter after it and every slot is
+    // passed. Without one, the present run at the head is freed and the head moves to the first counter
+    // seen after the gap, or to the gap when there is none. Every PDU with a fragment that the head passes
+    // is lost, its later fragments too, which arrive as orphan tails. Returns the new head.
+    function int gap_skip(int carrier, int head, real cut);
+      bit seen[int];
+      int ahead;
+      int missing;
+      int step;
+      ahead = -1;
+      foreach (by_carrier[carrier][i]) foreach (by_carrier[carrier][i].fragments[f]) begin
+        gd_fragment fragment;
+        int distance;
+        fragment = by_carrier[carrier][i].fragments[f];
+        if (!fragment.any_sent() || fragment.first_sent() >= cut) continue;
+        distance = (fragment.seq - head) & 32'hFFFF;
+        if (distance < WINDOW) seen[distance] = 1;
+        else if (distance < 32768 && distance > ahead) ahead = distance;
+      end
+      if (ahead >= 0) begin
+        step = ahead + 1;
+      end else begin
+        missing = 0;
+        while (seen.exists(missing)) missing++;
+        step = missing;
+        for (int distance = WINDOW - 1; distance > missing; distance--) if (seen.exists(distance)) step = distance;
+      end
+      foreach (by_carrier[carrier][i]) begin
+        gd_pdu pdu;
+        pdu = by_carrier[carrier][i];
+        foreach (pdu.fragments[f])
+          if (((pdu.fragments[f].seq - head) & 32'hFFFF) < step && (pdu.policy == MUST_FULL || pdu.policy == MAY))
+            pdu.policy = NEVER;
+      end
+      if (verbose > 0)
+        $display("%0t carrier %0d skips from counter %0d to %0d (%s)", $realtime, carrier, head % 65536,
+                 (head + step) % 65536, ahead >= 0 ? "past the ahead counter" : "first filled slot");
+      return head + step;
+    endfunction
+
     // FRAME WORDS
     function void push_bytes(int path, byte_queue_t bytes, int fragment_id, bit with_sop = 1, bit with_eop = 1);
       int words;
diff --git a/tb/gse_dedup_tb.sv b/tb/gse_dedup_tb.sv
index 3e958f2..7cfa7d0 100644
--- a/tb/gse_dedup_tb.sv
+++ b/tb/gse_dedup_tb.sv
@@ -61,6 +61,7 @@ module gse_dedup_tb;
   logic [63:0] held_data = '0;
   logic [5:0] held_flags = '0;
   real watchdog_ns = 400000.0;
+  real watchdog_end = 400000.0;
 
   // In the scan run every domain runs on scan_clk and the functional clocks stay low.
   bit scan_run = 1'b0;
@@ -211,9 +212,10 @@ module gse_dedup_tb;
   end
 
   // WATCHDOG
+  // Each test of a run has its own time limit.
   initial begin
     #1;
-    #(watchdog_ns);
+    while ($realtime < watchdog_end) #1000.0;
     model.fail("watchdog: the run did not finish");
     $display("BENCH FAIL watchdog");
     $finish;
@@ -631,13 +633,16 @@ module gse_dedup_tb;
         wait_ns(3.0 * timeout_ns + 2000.0);
         check_skip_time(later, pdu.fragments[2], ticks, "orphan tail");
       end
-      // loss run longer than the window, then a copy late on path B
+      // Loss run longer than the window, then a fragment on path A and its copy late on path B. The skip
+      // passes that ahead counter, so the copy is late and the next fragment is taken at once.
       begin
-        gd_pdu first, late, after[$], lost[$];
+        gd_pdu first, late, next, after[$];
+        int head;
         first = model.new_pdu(3, 6);
         send_pdu(first);
         wait_pdu_sent(first);
         wait_ns(1500.0);
+        head = model.next_seq[3];
         for (int i = 0; i < 10; i++) begin
           gd_pdu pdu;
           pdu = model.new_pdu(3, 4);
@@ -646,29 +651,39 @@ module gse_dedup_tb;
         late = model.new_pdu(3, 1);
         model.push_fragment(0, late.fragments[0]);
         wait_fragment(late.fragments[0]);
+        void'(model.gap_skip(3, head, $realtime + 1.0));
         wait_ns(2.5 * timeout_ns + 1000.0);
         model.push_fragment(1, late.fragments[0]);
         wait_fragment(late.fragments[0]);
-        check_prompt(late, 1, ticks, "loss run copy on B");
+        next = model.new_pdu(3, 1);
+        send_pdu(next);
+        wait_pdu_sent(next);
+        check_prompt(next, 1, ticks, "loss run, next fragment after the skip");
         wait_ns(1.5 * timeout_ns + 1000.0);
         make_traffic(after, 3, 3, 8, 4);
         send_pdus(after);
       end
       // restart far from the old head
       begin
-        gd_pdu first, late, after[$];
+        gd_pdu first, late, next, after[$];
+        int head;
         first = model.new_pdu(4, 3);
         send_pdu(first);
         wait_pdu_sent(first);
         wait_ns(1500.0);
+        head = model.next_seq[4];
         model.next_seq[4] += 20000;
         late = model.new_pdu(4, 1);
         model.push_fragment(0, late.fragments[0]);
         wait_fragment(late.fragments[0]);
+        void'(model.gap_skip(4, head, $realtime + 1.0));
         wait_ns(2.5 * timeout_ns + 1000.0);
         model.push_fragment(1, late.fragments[0]);
         wait_fragment(late.fragments[0]);
-        check_prompt(late, 1, ticks, "far restart copy on B");
+        next = model.new_pdu(4, 1);
+        send_pdu(next);
+        wait_pdu_sent(next);
+        check_prompt(next, 1, ticks, "far restart, next fragment after the skip");
         wait_ns(1.5 * timeout_ns + 1000.0);
         make_traffic(after, 4, 4, 6, 3);
         send_pdus(after);
@@ -725,11 +740,13 @@ module gse_dedup_tb;
       end
       // loss run longer than the window, its end on path B first and on path A after the skip
       begin
-        gd_pdu first, late, after[$];
+        gd_pdu first, late, next, after[$];
+        int head;
         first = model.new_pdu(10, 2);
         send_pdu(first);
         wait_pdu_sent(first);
         wait_ns(1500.0);
+        head = model.next_seq[10];
         for (int i = 0; i < 9; i++) begin
           gd_pdu pdu;
           pdu = model.new_pdu(10, 5);
@@ -738,10 +755,14 @@ module gse_dedup_tb;
         late = model.new_pdu(10, 1);
         model.push_fragment(1, late.fragments[0]);
         wait_fragment(late.fragments[0]);
+        void'(model.gap_skip(10, head, $realtime + 1.0));
         wait_ns(2.5 * timeout_ns + 1000.0);
         model.push_fragment(0, late.fragments[0]);
         wait_fragment(late.fragments[0]);
-        check_prompt(late, 0, ticks, "loss run copy on A");
+        next = model.new_pdu(10, 1);
+        send_pdu(next);
+        wait_pdu_sent(next);
+        check_prompt(next, 0, ticks, "loss run, next fragment after the skip");
         wait_ns(1.5 * timeout_ns + 1000.0);
         make_traffic(after, 10, 10, 8, 4);
         send_pdus(after);
@@ -875,13 +896,16 @@ module gse_dedup_tb;
   endtask
 
   // Each listed carrier loses a run longer than the window and then sees the fragment after it on one
-  // path, and after two and a half timeouts on the other path. Every carrier then sends one more PDU.
+  // path, and after two and a half timeouts on the other path, which is then late. Every carrier then
+  // sends one more PDU, which the skipped carriers must take at once.
   task automatic ahead_round(int on_a[$], int on_b[$], real timeout_ns, int ticks);
     gd_pdu late[2][$], after[$];
     int carriers[2][$];
+    int heads[2][$];
     carriers[0] = on_a;
     carriers[1] = on_b;
     for (int path = 0; path < 2; path++) foreach (carriers[path][k]) begin
+      heads[path].push_back(model.next_seq[carriers[path][k]]);
       for (int i = 0; i < 10; i++) begin
         gd_pdu pdu;
         pdu = model.new_pdu(carriers[path][k], 4);
@@ -891,15 +915,221 @@ module gse_dedup_tb;
     end
     for (int path = 0; path < 2; path++) foreach (late[path][k]) model.push_fragment(path, late[path][k].fragments[0]);
     wait_sent();
+    for (int path = 0; path < 2; path++) foreach (carriers[path][k])
+      void'(model.gap_skip(carriers[path][k], heads[path][k], $realtime + 1.0));
     wait_ns(2.5 * timeout_ns + 1000.0);
     for (int path = 0; path < 2; path++) foreach (late[path][k]) model.push_fragment(1 - path, late[path][k].fragments[0]);
     wait_sent();
-    for (int path = 0; path < 2; path++) foreach (late[path][k])
-      check_prompt(late[path][k], 1 - path, ticks, $sformatf("carrier %0d copy on %s after its skip", carriers[path][k],
-                                                              path == 0 ? "B" : "A"));
     make_traffic(after, 0, CARRIERS - 1, 1, 1);
     send_pdus(after);
     wait_sent();
+    for (int path = 0; path < 2; path++) foreach (carriers[path][k])
+      check_prompt(after[carriers[path][k]], 1 - path, ticks, $sformatf("carrier %0d next fragment after its skip",
+                                                                         carriers[path][k]));
+  endtask
+
+  // TEST: SKIP RECOVERY
+  // Carriers 0 to 5 carry PDUs of one to four fragments, copied on both paths with path B behind, and a
+  // tenth of the fragments on one path only. Carrier 3 takes every other frame. It loses the middle
+  // fragment of a three-fragment PDU on both paths and goes on until shortly before its gap timer can run
+  // out, stopping after the first fragment of a PDU. It stays quiet over the span in which the skip can
+  // fall, while the other carriers keep both paths busy, and then goes on for three windows. The model's
+  // gap skip, judged on the fragments sent before the pause, gives every loss, and the egress is held to
+  // it. A fragment counts as sent after the skip when its first copy leaves after the pause begins.
+  localparam int RECOVERY_CARRIER = 3;
+  localparam int RECOVERY_LAG = 24;
+  int recovery_others[$] = '{0, 1, 2, 4, 5};
+  int recovery_turn = 0;
+  gd_fragment recovery_lossy[$];
+  gd_fragment recovery_other[$];
+  gd_pdu recovery_pdus[$];
+
+  function automatic void recovery_push(gd_fragment fragment, bit both = 0);
+    int path;
+    if (both || model.random.chance(90)) begin
+      model.push_fragment(0, fragment);
+      model.push_fragment(1, fragment);
+    end else begin
+      path = model.random.range(0, 1);
+      model.push_fragment(path, fragment);
+      model.push_idle(1 - path, model.frame_words(fragment));
+    end
+  endfunction
+
+  function automatic gd_pdu recovery_pdu(int carrier);
+    return model.new_pdu(carrier, model.random.chance(40) ? 1 : model.random.range(2, 4));
+  endfunction
+
+  function automatic void push_other();
+    gd_pdu pdu;
+    if (recovery_other.size() == 0) begin
+      pdu = recovery_pdu(recovery_others[recovery_turn % recovery_others.size()]);
+      recovery_turn++;
+      foreach (pdu.fragments[f]) recovery_other.push_back(pdu.fragments[f]);
+    end
+    recovery_push(recovery_other.pop_front());
+  endfunction
+
+  function automatic gd_fragment next_lossy();
+    gd_pdu pdu;
+    if (recovery_lossy.size() == 0) begin
+      pdu = recovery_pdu(RECOVERY_CARRIER);
+      recovery_pdus.push_back(pdu);
+      foreach (pdu.fragments[f]) recovery_lossy.push_back(pdu.fragments[f]);
+    end
+    return recovery_lossy.pop_front();
+  endfunction
+
+  // times at which the words queued now have left both paths, and the earliest a frame queued now leaves
+  function automatic real queue_end();
+    int words;
+    words = model.path_q[0].size() > model.path_q[1].size() ? model.path_q[0].size() : model.path_q[1].size();
+    return $realtime + real'(words) * 10.001;
+  endfunction
+
+  function automatic real queue_start();
+    int words;
+    words = model.path_q[0].size() < model.path_q[1].size() ? model.path_q[0].size() : model.path_q[1].size();
+    return $realtime + real'(words) * 9.999;
+  endfunction
+
+  task automatic run_skip_recovery();
+    gd_pdu list[$], gap_pdu;
+    gd_fragment fragment;
+    int ticks;
+    int head;
+    int skip_head;
+    bit skipped;
+    int lossy_sent;
+    int resumed;
+    real expiry;
+    real pause_start;
+    real pause_end;
+    int lost_after;
+    int head_pdu_lost;
+    int window_lost;
+    int ahead_lost;
+    int orphan_lost;
+    int delivered_after;
+    ticks = 128;
+    set_timeout(ticks);
+
+    // heads
+    for (int c = 0; c < 6; c++) list.push_back(model.new_pdu(c, 1));
+    send_pdus(list);
+    wait_sent();
+    wait_ns(2000.0);
+    model.push_idle(1, RECOVERY_LAG);
+
+    // traffic up to the loss
+    for (int i = 0; i < 12; i++) begin
+      recovery_push(next_lossy());
+      push_other();
+      pace(48);
+    end
+    while (recovery_lossy.size() > 0) begin
+      recovery_push(next_lossy());
+      push_other();
+    end
+    gap_pdu = model.new_pdu(RECOVERY_CARRIER, 3);
+    recovery_pdus.push_back(gap_pdu);
+    model.lose(gap_pdu.fragments[1]);
+    head = gap_pdu.first_seq;
+    recovery_push(gap_pdu.fragments[0], 1);
+    push_other();
+    recovery_push(gap_pdu.fragments[2], 1);
+    push_other();
+
+    // The timer starts once the fragment after the gap is reserved, so it expires no earlier than
+    // ticks - 1 ticks after that fragment left and no later than ticks ticks after its test. The carrier
+    // stops 150 to 450 cycles before the earliest expiry, so that its last frames are tested before it,
+    // and the pause lasts 200 cycles past the latest, to cover test latency and timer restarts.
+    lossy_sent = 0;
+    expiry = 0.0;
+    pause_start = 0.0;
+    while (pause_start == 0.0) begin
+      if (gap_pdu.fragments[2].any_sent() && expiry == 0.0) begin
+        expiry = gap_pdu.fragments[2].first_sent() + real'((ticks - 1) * 16) * core_period;
+        pause_end = gap_pdu.fragments[2].first_sent() + real'(ticks * 16 + 200) * core_period;
+      end
+      fragment = next_lossy();
+      recovery_push(fragment);
+      lossy_sent++;
+      push_other();
+      pace(48);
+      if (expiry > 0.0 && queue_end() > expiry - real'(150) * core_period) begin
+        model.fail("skip recovery: no room to stop before the gap timer can run out");
+        pause_start = queue_end();
+      end else if (expiry > 0.0 && queue_end() > expiry - real'(450) * core_period && fragment.s && !fragment.e) begin
+        pause_start = queue_end();
+      end
+    end
+    $display("skip recovery: carrier %0d lost counter %0d, %0d fragments after it, pause %0.1f to %0.1f ns",
+             RECOVERY_CARRIER, gap_pdu.fragments[1].seq % 65536, lossy_sent + 1, pause_start, pause_end);
+
+    // the pause, with the model's skip once every fragment before it has left
+    skipped = 0;
+    while (queue_start() < pause_end) begin
+      push_other();
+      pace(48);
+      if (!skipped && $realtime > pause_start) begin
+        skip_head = model.gap_skip(RECOVERY_CARRIER, head, $realtime);
+        skipped = 1;
+      end
+    end
+    if (!skipped || skip_head - head < WINDOW)
+      model.fail($sformatf("skip recovery: no skip past an ahead counter (head moves by %0d)", skip_head - head));
+
+    // three windows after the skip, the PDU cut by the pause first
+    resumed = 0;
+    while (recovery_lossy.size() > 0 || resumed < 3 * WINDOW) begin
+      recovery_push(next_lossy());
+      resumed++;
+      push_other();
+      pace(48);
+    end
+    while (recovery_other.size() > 0) push_other();
+    wait_sent();
+    settle(40000.0);
+
+    // losses around the skip
+    // A PDU whose first fragment was sent before the skip and whose tail is freed as an orphan counts
+    // among the losses while the carrier waited.
+    lost_after = 0;
+    delivered_after = 0;
+    head_pdu_lost = 0;
+    window_lost = 0;
+    ahead_lost = 0;
+    orphan_lost = 0;
+    foreach (recovery_pdus[i]) begin
+      gd_pdu pdu;
+      pdu = recovery_pdus[i];
+      foreach (pdu.fragments[f]) if (pdu.fragments[f].any_sent()) begin
+        real sent;
+        sent = pdu.fragments[f].first_sent();
+        if (sent > pause_start && sent < pause_end) model.fail($sformatf("skip recovery: %s sent inside the pause", pdu.name()));
+      end
+      if (pdu.fragments[0].first_sent() > pause_start) begin
+        if (pdu.delivered) delivered_after += pdu.fragments.size();
+        else lost_after += pdu.fragments.size();
+      end else if (!pdu.delivered) begin
+        foreach (pdu.fragments[f]) if (pdu.fragments[f].any_sent()) begin
+          int distance;
+          distance = pdu.fragments[f].seq - head;
+          if (pdu == gap_pdu) head_pdu_lost++;
+          else if (distance < WINDOW) window_lost++;
+          else if (pdu.fragments[f].seq < skip_head) ahead_lost++;
+          else orphan_lost++;
+        end
+      end
+    end
+    $display("skip recovery: the skip moves the head from %0d to %0d, %0d fragments sent after it, %0d delivered",
+             head % 65536, skip_head % 65536, delivered_after + lost_after, delivered_after);
+    $display("skip recovery: lost while waiting %0d (head PDU %0d, freed by the skip %0d, dropped as ahead %0d, orphan tails %0d)",
+             head_pdu_lost + window_lost + ahead_lost + orphan_lost, head_pdu_lost, window_lost, ahead_lost, orphan_lost);
+    $display("FIGURE skip_recovery_lost %0d", lost_after);
+    if (lost_after > 0) model.fail($sformatf("skip recovery: %0d fragments sent after the skip lost", lost_after));
+    if (orphan_lost == 0) model.fail("skip recovery: no PDU was cut by the pause");
   endtask
 
   // TEST: LONG PDUS
@@ -1027,7 +1257,7 @@ module gse_dedup_tb;
         make_traffic(after, 14, 14, 6, 3);
         send_pdus(after);
       end
-      // skip to an ahead counter 32767 away, then its copy on path B
+      // skip past an ahead counter 32767 away, then its copy on path B
       begin
         gd_pdu list[$], far, late, after[$];
         int head;
@@ -1040,18 +1270,19 @@ module gse_dedup_tb;
         far = model.new_pdu(15, 1);
         model.push_fragment(0, far.fragments[0]);
         wait_fragment(far.fragments[0]);
+        void'(model.gap_skip(15, head, $realtime + 1.0));
         wait_ns(timeout_ns + 3000.0);
 
-        // one counter behind it is late, and WINDOW - 1 after it are kept
+        // the ahead counter and the one behind it are late, and WINDOW after it are kept
         model.next_seq[15] = head + 32766;
         late = model.new_pdu(15, 1);
         late.policy = NEVER;
         model.next_seq[15] = head + 32768;
-        make_traffic(after, 15, 15, WINDOW - 1, 3);
+        make_traffic(after, 15, 15, WINDOW, 3);
         model.dispatch('{far.fragments[0], late.fragments[0]}, 2);
         send_pdus(after);
-        wait_fragment(far.fragments[0]);
-        check_prompt(far, 1, ticks, "copy on B after the skip to the ahead counter");
+        wait_pdu_sent(after[after.size() - 1]);
+        check_prompt(after[after.size() - 1], 1, ticks, "window after the skip past the ahead counter");
       end
     join
     wait_sent();
@@ -1905,42 +2136,68 @@ module gse_dedup_tb;
   endtask
 
   // MAIN
-  initial begin
+  // A run may name several tests joined by '+'. Each starts with a block reset and a model of its own,
+  // seeded as when it runs alone.
+  function automatic gd_ref_model test_model(string name);
     int hash;
+    gd_ref_model fresh;
+    hash = 0;
+    for (int i = 0; i < name.len(); i++) hash = hash * 31 + name[i];
+    fresh = new(seed * 7919 + (hash & 32'h7FFF));
+    return fresh;
+  endfunction
+
+  initial begin
+    string tests[$];
+    int start;
+    int failures;
+    longint cycles;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    hash = 0;
-    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + test_name[i];
-    model = new(seed * 7919 + (hash & 32'h7FFF));
-    ready_random = new(seed + 17);
-    idle_random = new(seed + 29);
-    void'($value$plusargs("verbose=%d", model.verbose));
-    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
-
-    block_reset(200.0);
-    case (test_name)
-      "workload": run_workload();
-      "duplicates": run_duplicates();
-      "gaps": run_gaps();
-      "long_pdu": run_long_pdu();
-      "wrap": run_wrap();
-      "reset_a": run_path_reset(0);
-      "reset_b": run_path_reset(1);
-      "reset_core": run_reset_core();
-      "config": run_config();
-      "banks": run_banks();
-      "backpressure": run_backpressure();
-      "scan": run_scan();
-      default: model.fail($sformatf("unknown test %s", test_name));
-    endcase
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) if (i == test_name.len() || test_name[i] == "+") begin
+      tests.push_back(test_name.substr(start, i - 1));
+      start = i + 1;
+    end
+    failures = 0;
+    cycles = 0;
+
+    foreach (tests[t]) begin
+      model = test_model(tests[t]);
+      ready_random = new(seed + 17);
+      idle_random = new(seed + 29);
+      void'($value$plusargs("verbose=%d", model.verbose));
+      $display("test %s seed %0d core period %0.3f ns", tests[t], seed, core_period);
+      watchdog_end = $realtime + watchdog_ns;
+      ready_mode = 0;
+      block_reset(200.0);
+      case (tests[t])
+        "workload": run_workload();
+        "duplicates": run_duplicates();
+        "gaps": run_gaps();
+        "skip_recovery": run_skip_recovery();
+        "long_pdu": run_long_pdu();
+        "wrap": run_wrap();
+        "reset_a": run_path_reset(0);
+        "reset_b": run_path_reset(1);
+        "reset_core": run_reset_core();
+        "config": run_config();
+        "banks": run_banks();
+        "backpressure": run_backpressure();
+        "scan": run_scan();
+        default: model.fail($sformatf("unknown test %s", tests[t]));
+      endcase
 
-    ready_mode = 0;
-    settle(60000.0);
-    model.check_end();
-    $display("egress: %0d PDUs, %0d words, %0d with eg_error", model.pdus_total, model.words_total, model.errors_total);
-    $display("FIGURE cycles %0d", model.cycle);
-    if (model.failures == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %0d checks failed", model.failures);
+      ready_mode = 0;
+      settle(60000.0);
+      model.check_end();
+      $display("egress: %0d PDUs, %0d words, %0d with eg_error", model.pdus_total, model.words_total, model.errors_total);
+      failures += model.failures;
+      cycles += model.cycle;
+    end
+    $display("FIGURE cycles %0d", cycles);
+    if (failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d checks failed", failures);
     $finish;
   end
 
diff --git a/tests/full_rate_tb.sv b/tests/full_rate_tb.sv
index 33af93a..157c97b 100644
--- a/tests/full_rate_tb.sv
+++ b/tests/full_rate_tb.sv
@@ -60,14 +60,20 @@
   // CASE
   // spread: carriers used, round robin; copies: both paths carry the same
   // frames, else path A the even and path B the odd counters; lose: frame
-  // index sent on neither path.
-  localparam int TIMEOUT_CYCLES = 256 * 16;
+  // index sent on neither path; timeout: GAP_TIMEOUT in ticks, written by a
+  // configuration frame on path A ahead of the traffic (reset value 256 when
+  // not given).
+  localparam int TICK_CYCLES = 16;
+  localparam int WINDOW = 32;  // window at 16 carriers
+  localparam int MAX_FRAMES = 32768;  // frame numbers fill 16 bits
 
   string case_name = "spread";
   int    frames = 2000;
   int    spread = 16;
   bit    copies = 1'b0;
   int    lose = -1;
+  int    timeout_ticks = 256;
+  bit    write_timeout = 1'b0;
   int    errors = 0;
 
   task automatic report(input string message);
@@ -86,24 +92,60 @@
   endfunction
 
   // FRAMES
-  // A tag word and a one-word GSE packet with S and E, whose two data bytes
-  // are the carrier and the low counter byte, so each frame is 2 rx words with
-  // no gap between frames.
+  // A tag word and a one-word GSE packet with S and E, so each frame is 2 rx
+  // words with no gap between frames. The two data bytes number the frame
+  // (index, or 2 * index + path for distinct fragments), from which egress
+  // finds its carrier, counter and send cycle.
   int core_cycle = 0;
+  int sent_cycle [];
+  bit delivered [];
+
+  function automatic int number_of(input int index, input int path);
+    return copies ? index : 2 * index + path;
+  endfunction
+
+  function automatic int index_of(input int number);
+    return copies ? number : number / 2;
+  endfunction
+
+  function automatic int path_of(input int number);
+    return copies ? 0 : number % 2;
+  endfunction
+
+  // A configuration frame: the tag with config set, then one register write.
+  task automatic drive_timeout();
+    @(negedge rx_a_clk);
+    rx_data[0] = 32'h0400_0000;
+    rx_valid[0] = 1'b1;
+    rx_sop[0] = 1'b1;
+    rx_eop[0] = 1'b0;
+    @(negedge rx_a_clk);
+    rx_data[0] = {8'h01, 24'(timeout_ticks)};
+    rx_sop[0] = 1'b0;
+    rx_eop[0] = 1'b1;
+  endtask
 
   task automatic drive(input int path);
+    if (path == 0 && write_timeout) begin
+      drive_timeout();
+    end
     for (int index = 0; index < frames; index++) begin
       logic [15:0] counter;
       logic [4:0]  carrier;
+      int          number;
       counter = 16'(counter_of(index, path));
       carrier = index == lose ? 5'd31 : 5'(carrier_of(index));
+      number = number_of(index, path);
       @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
       rx_data[path] = {carrier, 1'b0, 10'd0, counter};
       rx_valid[path] = 1'b1;
       rx_sop[path] = 1'b1;
       rx_eop[path] = 1'b0;
+      if (index != lose && (sent_cycle[number] < 0 || core_cycle < sent_cycle[number])) begin
+        sent_cycle[number] = core_cycle;
+      end
       @(negedge (path == 0 ? rx_a_clk : rx_b_clk));
-      rx_data[path] = {4'b1100, 4'd0, 8'd2, 3'd0, carrier, counter[7:0]};
+      rx_data[path] = {4'b1100, 4'd0, 8'd2, 16'(number)};
       rx_sop[path] = 1'b0;
       rx_eop[path] = 1'b1;
     end
@@ -113,29 +155,54 @@
   endtask
 
   // EGRESS
-  // Every PDU is one word. On one carrier without a loss the counters must
-  // rise by one. The longest pause of the carrier that loses a frame bounds
+  // Every PDU is one word. Each carrier's counters must rise, by one when no
+  // frame is lost. The longest pause of the carrier that loses a frame bounds
   // its gap skip.
   int pdus = 0;
   int first_cycle = -1;
   int last_cycle = -1;
-  int next_counter = -1;
+  int carrier_next [32];
   int carrier_last [32];
   int carrier_pause [32];
 
+  // GAP SKIP
+  // The first skip of the carrier that loses a frame is seen on the
+  // scoreboard, at the clock edge that moves its head. A fragment counts as
+  // sent after the skip when its first copy's tag word is put on its path in
+  // a later core cycle than that edge.
+  int skip_cycle = -1;
+  int skip_head = 0;
+
   always @(posedge core_clk) begin
     core_cycle++;
+    if (rst_n && lose >= 0 && skip_cycle < 0 && dut.scoreboard.skip_now[carrier_of(lose)] === 1'b1) begin
+      skip_cycle = core_cycle;
+      skip_head = int'(dut.scoreboard.carrier_head[carrier_of(lose)]);
+    end
     if (rst_n && eg_valid) begin
+      int number;
       int carrier;
-      carrier = int'(eg_data[60:56]);
+      int counter;
+      number = int'(eg_data[63:48]);
+      carrier = carrier_of(index_of(number));
+      counter = counter_of(index_of(number), path_of(number));
       if (!eg_sop || !eg_eop || eg_error || eg_empty != 3'd6) begin
         report($sformatf("word %h with sop %b eop %b error %b empty %0d", eg_data, eg_sop, eg_eop, eg_error, eg_empty));
       end
-      if (spread == 1 && lose < 0) begin
-        if (next_counter >= 0 && int'(eg_data[55:48]) != next_counter) begin
-          report($sformatf("counter byte %0d where %0d was due", eg_data[55:48], next_counter));
+      if (index_of(number) >= frames || index_of(number) == lose || sent_cycle[number] < 0) begin
+        report($sformatf("frame %0d delivered but never sent", number));
+      end else begin
+        if (delivered[number]) begin
+          report($sformatf("carrier %0d counter %0d delivered twice", carrier, counter));
+        end
+        delivered[number] = 1'b1;
+        if (lose < 0 && counter != carrier_next[carrier]) begin
+          report($sformatf("carrier %0d counter %0d where %0d was due", carrier, counter, carrier_next[carrier]));
         end
-        next_counter = (int'(eg_data[55:48]) + 1) % 256;
+        if (lose >= 0 && counter < carrier_next[carrier]) begin
+          report($sformatf("carrier %0d counter %0d after %0d", carrier, counter, carrier_next[carrier] - 1));
+        end
+        carrier_next[carrier] = counter + 1;
       end
       if (carrier_last[carrier] > 0 && core_cycle - carrier_last[carrier] > carrier_pause[carrier]) begin
         carrier_pause[carrier] = core_cycle - carrier_last[carrier];
@@ -149,6 +216,64 @@
     end
   end
 
+  // LOSSES AROUND THE SKIP
+  // Fragments of the carrier sent after the skip must all leave. Those sent
+  // before it and lost are split by their distance from the head at the skip:
+  // inside the window they were freed by the skip, beyond it dropped as ahead.
+  // Every PDU is one fragment, so none is lost with an incomplete head PDU.
+  task automatic count_skip_losses();
+    int carrier;
+    int after_sent;
+    int after_lost;
+    int window_lost;
+    int ahead_lost;
+    int behind_lost;
+    carrier = carrier_of(lose);
+    after_sent = 0;
+    after_lost = 0;
+    window_lost = 0;
+    ahead_lost = 0;
+    behind_lost = 0;
+    if (skip_cycle < 0) begin
+      report($sformatf("carrier %0d made no gap skip", carrier));
+      return;
+    end
+    for (int number = 0; number < sent_cycle.size(); number++) begin
+      int distance;
+      if (sent_cycle[number] < 0 || carrier_of(index_of(number)) != carrier) begin
+        continue;
+      end
+      if (sent_cycle[number] > skip_cycle) begin
+        after_sent++;
+        if (!delivered[number]) begin
+          after_lost++;
+          if (after_lost <= 3) begin
+            report($sformatf("carrier %0d counter %0d sent in cycle %0d, after the skip, never delivered", carrier,
+                             counter_of(index_of(number), path_of(number)), sent_cycle[number]));
+          end
+        end
+      end else if (!delivered[number]) begin
+        distance = (counter_of(index_of(number), path_of(number)) - skip_head) & 16'hFFFF;
+        if (distance >= 32768) begin
+          behind_lost++;
+        end else if (distance < WINDOW) begin
+          window_lost++;
+        end else begin
+          ahead_lost++;
+        end
+      end
+    end
+    $display("case %s: carrier %0d skipped in cycle %0d from head %0d; %0d fragments sent after the skip, %0d lost",
+             case_name, carrier, skip_cycle, skip_head, after_sent, after_lost);
+    $display("case %s: lost while waiting %0d (%0d dropped as ahead, %0d freed by the skip, %0d behind the head)",
+             case_name, window_lost + ahead_lost + behind_lost, ahead_lost, window_lost, behind_lost);
+    $display("FIGURE %s_lost_after_skip %0d", case_name, after_lost);
+    $display("FIGURE %s_lost_waiting %0d", case_name, window_lost + ahead_lost + behind_lost);
+    if (after_lost > 0) begin
+      report($sformatf("%0d fragments sent after the skip lost", after_lost));
+    end
+  endtask
+
   // RUN
   initial begin
     real rate;
@@ -159,6 +284,15 @@
     void'($value$plusargs("spread=%d", spread));
     void'($value$plusargs("lose=%d", lose));
     copies = $test$plusargs("copies");
+    write_timeout = $value$plusargs("timeout=%d", timeout_ticks);
+    if (frames > MAX_FRAMES || timeout_ticks < 1 || timeout_ticks > 4095) begin
+      $fatal(1, "RATE FAIL frames %0d (at most %0d) or timeout %0d (1 to 4095)", frames, MAX_FRAMES, timeout_ticks);
+    end
+    sent_cycle = new[2 * frames];
+    delivered = new[2 * frames];
+    foreach (sent_cycle[number]) begin
+      sent_cycle[number] = -1;
+    end
     for (int path = 0; path < 2; path++) begin
       rx_data[path] = '0;
       rx_valid[path] = 1'b0;
@@ -187,10 +321,11 @@
     end
     if (lose >= 0) begin
       $display("case %s: carrier %0d paused %0d cycles over its lost frame, timeout %0d cycles", case_name,
-               carrier_of(lose), carrier_pause[carrier_of(lose)], TIMEOUT_CYCLES);
-      if (carrier_pause[carrier_of(lose)] > TIMEOUT_CYCLES + 400) begin
+               carrier_of(lose), carrier_pause[carrier_of(lose)], TICK_CYCLES * timeout_ticks);
+      if (carrier_pause[carrier_of(lose)] > TICK_CYCLES * timeout_ticks + 400) begin
         report("gap skip later than the timeout");
       end
+      count_skip_losses();
     end
     if (errors != 0) begin
       $fatal(1, "RATE FAIL %0d errors", errors);
diff --git a/tests/unit/gd_scoreboard_tb.sv b/tests/unit/gd_scoreboard_tb.sv
index d32a68d..410bff5 100644
--- a/tests/unit/gd_scoreboard_tb.sv
+++ b/tests/unit/gd_scoreboard_tb.sv
@@ -1,8 +1,10 @@
 // Unit testbench of the scoreboard: tests, marks, release, skips and configuration.
-module gd_scoreboard_tb;
+module gd_scoreboard_tb #(
+  parameter int CARRIERS = 32
+);
 
-  localparam int CARRIERS = 32;
   localparam int WINDOW = 512 / CARRIERS;
+  localparam int SLOT_BITS = $clog2(WINDOW);
   localparam logic [2:0] ACCEPT = 3'd0;
   localparam logic [2:0] DUPLICATE = 3'd1;
   localparam logic [2:0] LATE = 3'd2;
@@ -12,6 +14,7 @@ module gd_scoreboard_tb;
   localparam logic [1:0] EMPTY = 2'd0;
   localparam logic [1:0] RESERVED = 2'd1;
   localparam logic [1:0] PRESENT = 2'd2;
+  localparam logic [1:0] STALE = 2'd3;
 
   logic                clk;
   logic                rst_n;
@@ -21,7 +24,7 @@ module gd_scoreboard_tb;
   logic [2:0]          a_tst_result;
   logic                a_mrk_valid;
   logic [4:0]          a_mrk_carrier;
-  logic [3:0]          a_mrk_slot;
+  logic [SLOT_BITS-1:0] a_mrk_slot;
   logic [6:0]          a_mrk_length;
   logic                a_mrk_s;
   logic                a_mrk_e;
@@ -32,7 +35,7 @@ module gd_scoreboard_tb;
   logic [2:0]          b_tst_result;
   logic                b_mrk_valid;
   logic [4:0]          b_mrk_carrier;
-  logic [3:0]          b_mrk_slot;
+  logic [SLOT_BITS-1:0] b_mrk_slot;
   logic [6:0]          b_mrk_length;
   logic                b_mrk_s;
   logic                b_mrk_e;
@@ -206,7 +209,7 @@ module gd_scoreboard_tb;
                         input bit drop);
     a_mrk_valid = 1'b1;
     a_mrk_carrier = 5'(carrier);
-    a_mrk_slot = 4'(counter);
+    a_mrk_slot = SLOT_BITS'(counter);
     a_mrk_length = 7'(length);
     a_mrk_s = s;
     a_mrk_e = e;
@@ -218,7 +221,7 @@ module gd_scoreboard_tb;
                         input bit drop);
     b_mrk_valid = 1'b1;
     b_mrk_carrier = 5'(carrier);
-    b_mrk_slot = 4'(counter);
+    b_mrk_slot = SLOT_BITS'(counter);
     b_mrk_length = 7'(length);
     b_mrk_s = s;
     b_mrk_e = e;
@@ -323,11 +326,11 @@ module gd_scoreboard_tb;
     check("next E", int'(q_next_e), int'(1));
     check("releasable", int'(q_releasable), int'(1));
     step();
-    check("ready flags", int'(ready_vec), int'(32'h8));
+    check("ready flags", int'(ready_vec), 'h8);
 
     // A full carrier holds a fragment one window ahead
     test_a(3, 100 + WINDOW, RETRY);
-    check("held flags", int'(held_vec), int'(32'h8));
+    check("held flags", int'(held_vec), 'h8);
     test_a(3, 100 + 2 * WINDOW, AHEAD);
 
     // Release of the PDU: in the cycle of the advance a counter in the head slot
@@ -349,7 +352,7 @@ module gd_scoreboard_tb;
     check("held flags cleared", int'(held_vec), int'(0));
     check_head(3, 1, 101, PRESENT);
     test_a(3, 101 + WINDOW, RETRY);
-    check("held by the open PDU", int'(held_vec), int'(32'h8));
+    check("held by the open PDU", int'(held_vec), 'h8);
     advance(3);
     open_valid = 1'b0;
     check_head(3, 1, 102, RESERVED);
@@ -426,17 +429,83 @@ module gd_scoreboard_tb;
     test_b(14, 7001 + WINDOW, ACCEPT);
     test_b(14, 7000 + WINDOW, ACCEPT);
 
-    // Skip to the newest ahead counter; a passed reservation turns stale
+    // Skip past the newest ahead counter; a passed reservation turns stale and
+    // the other copy of the ahead counter is late
     test_a(10, 2000, ACCEPT);
     test_a(10, 2100, AHEAD);
     test_b(10, 2090, AHEAD);
-    wait_head(10, 2100, 80);
+    wait_head(10, 2101, 80);
     test_a(10, 2096, LATE);
-    test_a(10, 2112, RETRY);
+    test_a(10, 2000 + WINDOW * ((101 + WINDOW - 1) / WINDOW), RETRY);
     mark_a(10, 2000, 60, 1'b1, 1'b1, 1'b0);
-    test_a(10, 2112, ACCEPT);
-    test_b(10, 2100, ACCEPT);
-    test_a(10, 2116, AHEAD);
+    test_a(10, 2000 + WINDOW * ((101 + WINDOW - 1) / WINDOW), ACCEPT);
+    test_b(10, 2100, LATE);
+    test_b(10, 2101, ACCEPT);
+    test_a(10, 2101 + WINDOW, AHEAD);
+
+    // Skip with a gap and an ahead counter: the head goes to the counter after
+    // the ahead counter and every slot is passed, the filled slot after the gap
+    // included. The ahead flag clears, so a reservation at the new head is not
+    // skipped again.
+    configure('h01, 4);
+    begin
+      int ahead;
+      ahead = 800 + WINDOW + 9;
+      fill(4, 800, 40, 1'b1, 1'b0);
+      fill(4, 803, 43, 1'b1, 1'b1);
+      test_a(4, 805, ACCEPT);
+      test_both(4, 800 + WINDOW + 5, AHEAD, 4, ahead, AHEAD);
+      check_head(4, 1, 800, PRESENT);
+      wait_head(4, ahead + 1, 200);
+      check_head(4, 1, ahead + 1, EMPTY);
+      test_a(4, 803, LATE);
+      test_b(4, ahead, LATE);
+      test_b(4, ahead + 1, ACCEPT);
+      idle(3 * 4 * 16);
+      check_head(4, 1, ahead + 1, RESERVED);
+
+      // freed and stale slots in the new window
+      test_a(4, 800 + WINDOW * ((ahead + 1 - 800 + WINDOW - 1) / WINDOW), ACCEPT);
+      test_a(4, 803 + WINDOW * ((ahead + 1 - 803 + WINDOW - 1) / WINDOW), ACCEPT);
+      test_a(4, 805 + WINDOW * ((ahead + 1 - 805 + WINDOW - 1) / WINDOW), RETRY);
+      mark_a(4, 805, 45, 1'b0, 1'b1, 1'b0);
+      test_a(4, 805 + WINDOW * ((ahead + 1 - 805 + WINDOW - 1) / WINDOW), ACCEPT);
+      configure('h04, 4);
+    end
+
+    // A copy of the ahead counter tested in every cycle meets the skip: it is
+    // retried in the cycle the head moves and late in the next
+    begin
+      int ahead;
+      int start_head;
+      int tests;
+      logic [2:0] result;
+      ahead = 600 + WINDOW + 3;
+      fill(2, 600, 30, 1'b1, 1'b0);
+      test_a(2, ahead, AHEAD);
+      query(2);
+      start_head = int'(q_head);
+      tests = 0;
+      result = RETRY;
+      while (int'(q_head) == start_head && tests < 200) begin
+        b_tst_valid = 1'b1;
+        b_tst_carrier = 5'd2;
+        b_tst_counter = 16'(ahead);
+        #1;
+        result = b_tst_result;
+        if (result != AHEAD && result != RETRY) begin
+          check("copy of the ahead counter before the skip", int'(result), int'(AHEAD));
+        end
+        step();
+        query(2);
+        tests++;
+      end
+      check("head after the skip met by a copy", int'(q_head), ahead + 1);
+      check("copy tested in the cycle of the skip", int'(result), int'(RETRY));
+      test_b(2, ahead, LATE);
+      test_a(2, ahead + 1, ACCEPT);
+    end
+    configure('h01, 0);
 
     // A PDU open with its next slot missing is aborted
     for (int offset = 0; offset < WINDOW / 2; offset++) begin
@@ -461,7 +530,7 @@ module gd_scoreboard_tb;
     end
     step();
     open_valid = 1'b0;
-    check_head(11, 1, 3008, EMPTY);
+    check_head(11, 1, 3000 + WINDOW / 2, EMPTY);
 
     // Disable and enable: tests retry, then drop, then a fresh head
     configure('h01, 'h100);
@@ -496,20 +565,29 @@ module gd_scoreboard_tb;
     mark_a(13, 5002, 82, 1'b1, 1'b1, 1'b0);
     test_a(13, 5002, ACCEPT);
 
-    // Upper carriers are enabled by their own register
-    configure('h03, 'h7FFF);
-    idle(1);
-    test_a(31, 6000, DISABLED);
-    test_a(16, 6000, ACCEPT);
-    configure('h03, 'hFFFF);
-    idle(1);
-    test_a(31, 6000, ACCEPT);
+    // Upper carriers are enabled by their own register, which has no effect
+    // at 16 carriers
+    if (CARRIERS > 16) begin
+      configure('h03, 'h7FFF);
+      idle(1);
+      test_a(31, 6000, DISABLED);
+      test_a(16, 6000, ACCEPT);
+      configure('h03, 'hFFFF);
+      idle(1);
+      test_a(31, 6000, ACCEPT);
+    end else begin
+      configure('h03, 'h0000);
+      idle(1);
+      test_a(15, 6000, ACCEPT);
+      test_a(0, 6000, ACCEPT);
+      configure('h03, 'hFFFF);
+    end
 
     idle(4);
     if (errors == 0) begin
-      $display("PASS gd_scoreboard_tb: %0d checks", checks);
+      $display("PASS gd_scoreboard_tb: %0d checks at %0d carriers", checks, CARRIERS);
     end else begin
-      $display("FAIL gd_scoreboard_tb: %0d of %0d checks failed", errors, checks);
+      $display("FAIL gd_scoreboard_tb: %0d of %0d checks failed at %0d carriers", errors, checks, CARRIERS);
       $fatal(1, "gd_scoreboard_tb failed");
     end
     $finish;
