--- a/rtl/gd_scoreboard.sv
+++ b/rtl/gd_scoreboard.sv
@@ -71,6 +71,7 @@
   localparam logic [7:0] ADDRESS_ENABLE_LO = 8'h02;
   localparam logic [7:0] ADDRESS_ENABLE_HI = 8'h03;
   localparam logic [7:0] ADDRESS_RESYNC = 8'h04;
+  localparam logic [11:0] GAP_TIMEOUT_LIMIT = 12'h8FF;  // 2303 ticks, safe at 8.51 ns and at 7.50 ns
 
   // CARRIER SLICE OUTPUTS
   logic [CARRIERS-1:0][15:0]              carrier_head;
@@ -94,6 +95,7 @@
 
   // CONFIGURATION
   logic [11:0]         gap_timeout_q;
+  logic [11:0]         gap_timeout_held;
   logic [11:0]         timeout;
   logic [CARRIERS-1:0] enable_q;
   logic [CARRIERS-1:0] enable_written;
@@ -127,7 +129,11 @@
   // A held change is applied from the cycle after the PDU's open drops, and a
   // carrier with a change pending is never offered as releasable.
   assign clear_now = clear_pending_q & ~open_before;
-  assign timeout = gap_timeout_q == '0 ? 12'd1 : gap_timeout_q;
+  // A value above the limit is taken as the limit at once and held as the
+  // limit from the next cycle. The limit sits behind the register, not
+  // ahead of it, because release 2.2 is a metal-only change of 2.1.
+  assign gap_timeout_held = gap_timeout_q > GAP_TIMEOUT_LIMIT ? GAP_TIMEOUT_LIMIT : gap_timeout_q;
+  assign timeout = gap_timeout_held == '0 ? 12'd1 : gap_timeout_held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -141,6 +147,8 @@
       // A value above the limit is stored as the limit.
       if (cfg_valid && cfg_addr == ADDRESS_GAP_TIMEOUT) begin
         gap_timeout_q <= cfg_data[11:0] > 12'(TIMEOUT_MAX) ? 12'(TIMEOUT_MAX) : cfg_data[11:0];
+      end else begin
+        gap_timeout_q <= gap_timeout_held;
       end
       enable_q <= enable_written;
       enable_active_q <= (enable_active_q & open_before) | (enable_q & ~open_before);
