--- a/rtl/gd_scoreboard.sv
+++ b/rtl/gd_scoreboard.sv
@@ -449,17 +449,14 @@
   // GAP SKIP OF THE CHOSEN CARRIER
   logic [15:0]           skip_from;
   logic [SLOT_BITS-1:0]  skip_gap_first;
-  logic [15:0]           skip_distance;
   logic [15:0]           skip_head;
   logic [SLOT_BITS-1:0]  skip_step;
   logic                  skip_all;
-  logic                  skip_ahead_keep;
   logic [WINDOW-1:0]     skip_free;
   logic [WINDOW-1:0]     skip_passed;
   logic [WINDOW-1:0]     skip_gap_earlier;
 
   assign skip_from = carrier_head[skip_index_q];
-  assign skip_distance = carrier_ahead[skip_index_q] - skip_from;
 
   for (genvar offset = 0; offset < WINDOW; offset++) begin : g_gap_first
     if (offset == 0) begin : g_head
@@ -478,7 +475,6 @@
     end
   end
 
-  // The recorded ahead counter lies WINDOW to 32767 counters beyond the head.
   logic [SLOT_BITS:0]    skip_move;
   logic [SLOT_BITS:0]    skip_sum;
   logic [15:SLOT_BITS]   skip_from_high_next;
@@ -491,12 +487,13 @@
     skip_head = {skip_sum[SLOT_BITS] ? skip_from_high_next : skip_from[15:SLOT_BITS], skip_sum[SLOT_BITS-1:0]};
     skip_step = skip_move[SLOT_BITS-1:0];
     skip_all = skip_move[SLOT_BITS];
-    skip_ahead_keep = skip_distance[15:SLOT_BITS] != (16 - SLOT_BITS)'(1) || skip_distance[SLOT_BITS-1:0] >= skip_gap_first;
-    if (!(|skip_gap_q) && ahead_live[skip_index_q]) begin
-      skip_head = carrier_ahead[skip_index_q];
+    // Every counter from the end of the window up to the recorded ahead
+    // counter has been dropped as ahead, so the head moves past all of them
+    // and the carrier takes the fragments that follow at once.
+    if (ahead_live[skip_index_q]) begin
+      skip_head = carrier_ahead[skip_index_q] + 16'd1;
       skip_step = '0;
       skip_all = 1'b1;
-      skip_ahead_keep = 1'b0;
     end
   end
 
@@ -544,7 +541,6 @@
       .skip_free       (skip_free),
       .skip_passed     (skip_passed),
       .skip_head       (skip_head),
-      .skip_ahead_keep (skip_ahead_keep),
       .ahead_load      (ahead_load[carrier]),
       .ahead_value     (ahead_from_b[carrier] ? ahead_counter_q[1] : ahead_counter_q[0]),
       .tick            (tick),
--- a/rtl/gd_sb_carrier.sv
+++ b/rtl/gd_sb_carrier.sv
@@ -35,7 +35,6 @@
   input  logic [WINDOW-1:0]           skip_free,
   input  logic [WINDOW-1:0]           skip_passed,
   input  logic [15:0]                 skip_head,
-  input  logic                        skip_ahead_keep,
   // ahead counter
   input  logic                        ahead_load,
   input  logic [15:0]                 ahead_value,
@@ -260,7 +259,7 @@
       if (clear) begin
         ahead_valid_q <= 1'b0;
       end else if (skip) begin
-        ahead_valid_q <= ahead_valid_q & skip_ahead_keep;
+        ahead_valid_q <= 1'b0;
       end else if (ahead_load) begin
         ahead_q <= ahead_value;
         ahead_valid_q <= 1'b1;
