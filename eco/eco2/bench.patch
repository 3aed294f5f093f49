--- a/design.json
+++ b/design.json
@@ -75,12 +75,12 @@
       "+test=workload",
       "+test=duplicates",
       "+test=gaps",
-      "+test=skip_recovery",
+      "+test=skip_recovery+skip_over_limit",
       "+test=long_pdu",
       "+test=wrap",
       "+test=reset_a+reset_b",
       "+test=reset_core",
-      "+test=config",
+      "+test=config+timeout_limit",
       "+test=banks",
       "+test=backpressure",
       "+test=scan"
--- a/tb/gse_dedup_tb.sv
+++ b/tb/gse_dedup_tb.sv
@@ -299,6 +299,14 @@
     return model.push_config(0, writes);
   endfunction
 
+  // GAP_TIMEOUT as stored: a write above the limit is held to it, and 0 acts as 1
+  localparam int TIMEOUT_LIMIT = 2303;
+
+  function automatic int stored_timeout(int written);
+    if (written == 0) return 1;
+    return written > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : written;
+  endfunction
+
   task automatic set_timeout(int ticks);
     void'(configure('{{8'h01, 24'(ticks)}}));
     wait_sent();
@@ -311,7 +319,7 @@
     real upper;
     real start;
     int effective;
-    effective = ticks == 0 ? 1 : ticks;
+    effective = stored_timeout(ticks);
     start = trigger.first_sent();
     if (later.last_sent() > start) start = later.last_sent();
     lower = trigger.first_sent() + real'((effective - 1) * 16) * core_period;
@@ -331,7 +339,7 @@
     real sent;
     real limit;
     sent = pdu.fragments[pdu.fragments.size() - 1].sent_time[path];
-    limit = sent + real'((ticks == 0 ? 1 : ticks) * 16) * core_period;
+    limit = sent + real'(stored_timeout(ticks) * 16) * core_period;
     while (!pdu.delivered && $realtime < limit) #100.0;
     if (!pdu.delivered || pdu.delivered_time > limit)
       model.fail($sformatf("%s: %s not delivered within %0d ticks of its copy on path %s at %0.1f ns", what, pdu.name(),
@@ -1132,6 +1140,283 @@
     if (orphan_lost == 0) model.fail("skip recovery: no PDU was cut by the pause");
   endtask
 
+  // GAP TIMEOUT PROBES
+  // Four carriers, 12 to 15 unless others are named, each lose one counter and send the next on path A
+  // alone, 15 rx cycles (20 core cycles) after the probe before. No two timers then expire in one cycle,
+  // and the four starts take phases of the tick prescaler a quarter tick apart. A timer's first tick
+  // comes 1 to 16 cycles after its start, so the mean delay to the skip lies within 2 cycles of the
+  // middle of a tick period. Two rounds whose timeouts differ by whole ticks differ by less than half a
+  // tick more, and the difference from a round at one tick counts the stored timeout exactly.
+  localparam int PROBES = 4;
+  localparam int PROBE_FIRST = 12;
+  localparam int PROBE_SPACING = 15;
+
+  task automatic probe_heads(int first = PROBE_FIRST);
+    gd_pdu list[$];
+    for (int k = 0; k < PROBES; k++) list.push_back(whole_pdu(first + k, 1));
+    send_pdus(list, 1);
+    wait_sent();
+    foreach (list[k]) wait_delivered(list[k], 5000.0);
+  endtask
+
+  // Path B idles alongside, so that traffic on both paths stops for the probes.
+  function automatic void probe_send(ref gd_pdu probes[$], input int first = PROBE_FIRST);
+    probes.delete();
+    for (int k = 0; k < PROBES; k++) begin
+      gd_pdu lost;
+      lost = whole_pdu(first + k, 1);
+      model.lose(lost.fragments[0]);
+      probes.push_back(whole_pdu(first + k, 1));
+      model.push_fragment(0, probes[k].fragments[0]);
+      model.push_idle(0, PROBE_SPACING - 2);
+      model.push_idle(1, PROBE_SPACING);
+    end
+  endfunction
+
+  // The wait runs to the written timeout, so that a register that does not hold its limit shows the
+  // value it took. The mean delay, in core cycles from each probe's eop to its egress word, is -1 when
+  // a probe never left.
+  task automatic probe_wait(gd_pdu probes[$], int written, output real mean, output string delays);
+    real start;
+    real limit;
+    foreach (probes[k]) wait_fragment(probes[k].fragments[0]);
+    start = probes[0].fragments[0].sent_time[0];
+    limit = real'(((written == 0 ? 1 : written) + 2) * 16 + 200) * core_period;
+    foreach (probes[k]) while (!probes[k].delivered && $realtime - start < limit) #100.0;
+    mean = 0.0;
+    delays = "";
+    foreach (probes[k]) begin
+      real delay;
+      delay = (probes[k].delivered_time - probes[k].fragments[0].sent_time[0]) / core_period;
+      if (!probes[k].delivered) mean = -1.0;
+      else if (mean >= 0.0) mean += delay / PROBES;
+      delays = {delays, probes[k].delivered ? $sformatf(" %0.1f", delay) : " none"};
+    end
+  endtask
+
+  task automatic check_probe_ticks(string what, string written, int expected, real mean, real reference,
+                                   string delays);
+    int measured;
+    if (mean < 0.0 || reference < 0.0) begin
+      $display("%s: written %s, expected %0d ticks, measured none (delays%s cycles)", what, written, expected, delays);
+      model.fail($sformatf("%s: written %s, a probe or the one-tick round did not skip", what, written));
+      return;
+    end
+    measured = 1 + int'((mean - reference) / 16.0);
+    $display("%s: written %s, expected %0d ticks, measured %0d ticks (delays%s cycles)", what, written, expected,
+             measured, delays);
+    if (measured != expected)
+      model.fail($sformatf("%s: written %s, skip after %0d ticks, expected %0d", what, written, measured, expected));
+  endtask
+
+  // The round at one tick is the reference of the others, so it is held to one tick by itself. Its mean
+  // delay is 7 to 10 cycles of tick phase and about 21 of crossing, test, skip and release, 28 to 32 in
+  // all, and a second tick would add 16, so the bound lies between the two.
+  localparam real PROBE_REFERENCE_MAX = 38.5;
+
+  task automatic probe_reference(output real reference);
+    gd_pdu probes[$];
+    string delays;
+    set_timeout(1);
+    probe_send(probes);
+    probe_wait(probes, 1, reference, delays);
+    $display("probe round at one tick: mean delay %0.1f cycles (delays%s cycles)", reference, delays);
+    if (reference < 0.0 || reference > PROBE_REFERENCE_MAX)
+      model.fail($sformatf("probe round at one tick: mean delay %0.1f cycles, expected at most %0.1f", reference,
+                           PROBE_REFERENCE_MAX));
+  endtask
+
+  // TEST: GAP TIMEOUT LIMIT
+  // The reset value first, then values written by configuration frames: 0, which acts as 1, a small
+  // value, and the values on either side of the limit. Each wait near the limit takes 5 s of the bench,
+  // so writes of 2950 and 4095 are measured by skip_over_limit, whose phases wait as long, and 2303
+  // itself by the scoreboard's unit bench. The write of 2304 alone pins the limit, except in the compare,
+  // which has a copy of its own. A copy one bit lower (2301, 2299 and so on down to 255) takes the writes
+  // between it and 2303 as 2303, and only the write of 2302 shows every one of them. A copy of 2302 is
+  // equivalent to the design.
+  //
+  // The rounds at 2302 and 2304 share one wait, on carriers 12 to 15 and 8 to 11. A carrier loads its
+  // gap timer from GAP_TIMEOUT when the timer starts and counts it down, so the write of 2304 leaves the
+  // timers started at 2302 as they are. A timer that compared against the live register instead would
+  // fail the round at 2302. The write of 2304 waits 100 cycles after the last probe at 2302 has left,
+  // and lands about 120 cycles after that probe's timer has started.
+  localparam int PROBE_SECOND = 8;
+
+  task automatic run_timeout_limit();
+    int values[$];
+    real means[$];
+    string delays[$];
+    gd_pdu below[$], above[$];
+    real reference;
+    real mean;
+    string text;
+    values = '{-1, 0, 2};
+    probe_heads();
+    probe_heads(PROBE_SECOND);
+    foreach (values[i]) begin
+      gd_pdu probes[$];
+      int written;
+      written = values[i] < 0 ? 'h100 : values[i];
+      if (i == 1) probe_reference(reference);
+      if (values[i] >= 0) set_timeout(written);
+      watchdog_end = $realtime + real'((written + 40) * 16) * core_period + 100000.0;
+      probe_send(probes);
+      probe_wait(probes, written, mean, text);
+      means.push_back(mean);
+      delays.push_back(text);
+    end
+
+    // both sides of the limit
+    watchdog_end = $realtime + real'((TIMEOUT_LIMIT + 41) * 16) * core_period + 100000.0;
+    set_timeout(TIMEOUT_LIMIT - 1);
+    probe_send(below);
+    wait_sent();
+    wait_cycles(100);
+    set_timeout(TIMEOUT_LIMIT + 1);
+    probe_send(above, PROBE_SECOND);
+    probe_wait(below, TIMEOUT_LIMIT - 1, mean, text);
+    values.push_back(TIMEOUT_LIMIT - 1);
+    means.push_back(mean);
+    delays.push_back(text);
+    probe_wait(above, TIMEOUT_LIMIT + 1, mean, text);
+    values.push_back(TIMEOUT_LIMIT + 1);
+    means.push_back(mean);
+    delays.push_back(text);
+
+    foreach (values[i])
+      check_probe_ticks("timeout limit", values[i] < 0 ? "none (reset value 256)" : $sformatf("%0d", values[i]),
+                        stored_timeout(values[i] < 0 ? 'h100 : values[i]), means[i], reference, delays[i]);
+  endtask
+
+  // TEST: SKIP OVER THE TIMEOUT LIMIT
+  // One carrier carries the smallest frames back to back, path A the even counters and path B the odd,
+  // and loses one frame on both paths with GAP_TIMEOUT written above its limit. The carrier advances one
+  // counter an rx cycle, so over more than about 2725 ticks at 7.50 ns its counter runs 32768 - 2 * WINDOW
+  // past the gap and the ahead counter falls behind the traffic. The register holds 2303 ticks, so the
+  // skip is due 2303 ticks after the gap, and every fragment sent once it is due must leave. Probes sent
+  // shortly before the loss measure the stored timeout on the way.
+  //
+  // The probes must leave while the carrier waits and the egress is idle. With the lead frames the gap
+  // comes about 290 core cycles after the last probe, and the last probe leaves about 300 cycles ahead
+  // of the carrier's first release after the skip. A hundred frames a path once the skip is due show the
+  // carrier delivering again, and show the loss clearly where the skip comes late.
+  localparam int OVER_LIMIT_LEAD = 100;  // frames a path between the probes and the loss
+  localparam int OVER_LIMIT_AFTER = 100;  // frames a path once the skip is due
+
+  function automatic void full_rate_pair(int carrier, ref gd_pdu list[$]);
+    for (int path = 0; path < 2; path++) begin
+      gd_pdu pdu;
+      pdu = whole_pdu(carrier, 1);
+      list.push_back(pdu);
+      model.push_fragment(path, pdu.fragments[0]);
+    end
+  endfunction
+
+  task automatic run_skip_over_limit();
+    int values[$];
+    real reference;
+    int lost;
+    values = '{2950, 4095};
+    rx_b_high = 5.000;
+    rx_b_low = 4.999;
+    probe_heads();
+    probe_reference(reference);
+    lost = 0;
+    foreach (values[i]) skip_over_limit_phase(i, values[i], reference, lost);
+    $display("FIGURE skip_over_limit_lost %0d", lost);
+    if (lost > 0) model.fail($sformatf("skip over limit: %0d fragments sent once the skip was due lost", lost));
+    rx_b_high = 5.001;
+    rx_b_low = 5.000;
+  endtask
+
+  // Fragments sent until 48 cycles before the earliest skip, 2302 ticks after the gap, are lost while the
+  // carrier waits, and none of them may leave. Those sent from 2309 ticks after the gap on must leave.
+  // The span between covers restarts of the timer by the last head moves before the gap, the test
+  // latency and the skew between the paths.
+  task automatic skip_over_limit_phase(int carrier, int written, real reference, ref int lost_total);
+    gd_pdu traffic[$], probes[$], lost[2];
+    int first;
+    real gap_start;
+    real waiting_end;
+    real due_end;
+    real mean;
+    string delays;
+    int waiting;
+    int waiting_delivered;
+    int after_sent;
+    int after_lost;
+    watchdog_end = $realtime + real'((written + 300) * 16) * core_period + 100000.0;
+    set_timeout(written);
+    model.next_seq[carrier] += model.next_seq[carrier] % 2;
+
+    // The probes, then traffic and the loss. Path B starts a frame behind, so that path A's first frame
+    // sets the head.
+    probe_send(probes);
+    model.push_idle(1, 2);
+    for (int i = 0; i < OVER_LIMIT_LEAD; i++) begin
+      full_rate_pair(carrier, traffic);
+      pace(16);
+    end
+    for (int path = 0; path < 2; path++) begin
+      lost[path] = whole_pdu(carrier, 1);
+      model.lose(lost[path].fragments[0]);
+      model.push_idle(path, 2);
+    end
+    first = traffic.size();
+    full_rate_pair(carrier, traffic);
+    while (!traffic[first].fragments[0].any_sent() || !traffic[first + 1].fragments[0].any_sent()) begin
+      full_rate_pair(carrier, traffic);
+      pace(16);
+    end
+    gap_start = traffic[first].first_sent();
+    if (traffic[first + 1].first_sent() < gap_start) gap_start = traffic[first + 1].first_sent();
+    waiting_end = gap_start + real'((TIMEOUT_LIMIT - 1) * 16 - 48) * core_period;
+    due_end = gap_start + real'((TIMEOUT_LIMIT + 6) * 16) * core_period;
+
+    // on until the skip is due, and OVER_LIMIT_AFTER frames a path after
+    while (queue_start() < due_end) begin
+      full_rate_pair(carrier, traffic);
+      pace(16);
+    end
+    for (int i = 0; i < OVER_LIMIT_AFTER; i++) begin
+      full_rate_pair(carrier, traffic);
+      pace(16);
+    end
+    wait_sent();
+    wait_delivered(traffic[traffic.size() - 1], 5000.0);
+
+    // Losses are judged before the wait for the probes, which runs on to the written timeout where the
+    // register does not hold its limit.
+    waiting = 0;
+    waiting_delivered = 0;
+    after_sent = 0;
+    after_lost = 0;
+    for (int i = first; i < traffic.size(); i++) begin
+      real sent;
+      sent = traffic[i].first_sent();
+      if (sent < waiting_end) begin
+        waiting++;
+        if (traffic[i].delivered) waiting_delivered++;
+        else traffic[i].policy = NEVER;
+      end else if (sent < due_end) begin
+        if (!traffic[i].delivered) traffic[i].policy = MAY;
+      end else begin
+        after_sent++;
+        if (!traffic[i].delivered) after_lost++;
+      end
+    end
+    $display("skip over limit: written %0d ticks, carrier %0d lost counters %0d and %0d, %0d fragments sent while it waited",
+             written, carrier, lost[0].first_seq % 65536, lost[1].first_seq % 65536, waiting);
+    $display("skip over limit: written %0d ticks, %0d fragments sent once the skip was due, %0d delivered, %0d lost",
+             written, after_sent, after_sent - after_lost, after_lost);
+    if (waiting_delivered > 0)
+      model.fail($sformatf("skip over limit: %0d fragments sent before the skip delivered", waiting_delivered));
+    lost_total += after_lost;
+
+    probe_wait(probes, written, mean, delays);
+    check_probe_ticks("skip over limit", $sformatf("%0d", written), stored_timeout(written), mean, reference, delays);
+  endtask
+
   // TEST: LONG PDUS
   task automatic run_long_pdu();
     gd_pdu list[$];
@@ -2176,6 +2461,8 @@
         "duplicates": run_duplicates();
         "gaps": run_gaps();
         "skip_recovery": run_skip_recovery();
+        "skip_over_limit": run_skip_over_limit();
+        "timeout_limit": run_timeout_limit();
         "long_pdu": run_long_pdu();
         "wrap": run_wrap();
         "reset_a": run_path_reset(0);
