diff -ruN a/rtl/pagg_cdc_handshake.sv b/rtl/pagg_cdc_handshake.sv
--- a/rtl/pagg_cdc_handshake.sv
+++ b/rtl/pagg_cdc_handshake.sv
@@ -25,6 +25,7 @@
   logic acknowledge_seen;
   logic request_seen;
   logic asked;
+  logic finished;
 
   // ==========================================================================
   // Requesting side
@@ -64,23 +65,28 @@
 
   assign asked          = request_seen & target_allow;
   assign target_request = asked & !busy_q & !acknowledge_q;
+  assign finished       = (busy_q | target_request) & target_complete;
+
+  // An acknowledge stays up until the request falls, through a reset of this
+  // side and while target_allow is low after it, so that a reset never makes
+  // this side serve a request that it has already answered. A request that
+  // falls while its work is under way is not acknowledged, so that a late
+  // acknowledge can never answer a newer request. The next state is one
+  // expression, so that an unknown acknowledge at power-up clears in
+  // four-state simulation once the request is known.
+  always_ff @(posedge target_clk) begin
+    acknowledge_q <= (acknowledge_q & request_seen)
+                   | (target_rst_n & !acknowledge_q & finished & asked & !withdrawn_q);
+  end
 
-  // A request that falls while its work is under way is not acknowledged,
-  // so that a late acknowledge can never answer a newer request.
   always_ff @(posedge target_clk) begin
     if (!target_rst_n) begin
-      busy_q        <= 1'b0;
-      withdrawn_q   <= 1'b0;
-      acknowledge_q <= 1'b0;
-    end else if (acknowledge_q) begin
-      if (!asked) begin
-        acknowledge_q <= 1'b0;
-      end
-    end else if (busy_q | target_request) begin
+      busy_q      <= 1'b0;
+      withdrawn_q <= 1'b0;
+    end else if (!acknowledge_q & (busy_q | target_request)) begin
       if (target_complete) begin
-        busy_q        <= 1'b0;
-        withdrawn_q   <= 1'b0;
-        acknowledge_q <= asked & !withdrawn_q;
+        busy_q      <= 1'b0;
+        withdrawn_q <= 1'b0;
       end else begin
         busy_q      <= 1'b1;
         withdrawn_q <= withdrawn_q | !asked;
