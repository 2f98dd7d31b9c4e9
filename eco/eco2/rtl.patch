diff -ruN a/rtl/pagg_cdc_handshake.sv b/rtl/pagg_cdc_handshake.sv
--- a/rtl/pagg_cdc_handshake.sv
+++ b/rtl/pagg_cdc_handshake.sv
@@ -67,13 +67,16 @@
 
   // A request that falls while its work is under way is not acknowledged,
   // so that a late acknowledge can never answer a newer request.
+  // An acknowledge stays up until the request falls, through a reset of this
+  // side and while target_allow is low after it, so that a reset can never
+  // make this side serve a request that it has already answered.
   always_ff @(posedge target_clk) begin
     if (!target_rst_n) begin
       busy_q        <= 1'b0;
       withdrawn_q   <= 1'b0;
-      acknowledge_q <= 1'b0;
+      acknowledge_q <= acknowledge_q & request_seen;
     end else if (acknowledge_q) begin
-      if (!asked) begin
+      if (!request_seen) begin
         acknowledge_q <= 1'b0;
       end
     end else if (busy_q | target_request) begin
