diff -ruN a/rtl/pagg_cdc_snapshot.sv b/rtl/pagg_cdc_snapshot.sv
--- a/rtl/pagg_cdc_snapshot.sv
+++ b/rtl/pagg_cdc_snapshot.sv
@@ -12,17 +12,20 @@
   input  logic                                ring_pending,
   output logic                                ring_done,
   output logic [COUNTERS-1:0][COUNTER_W-1:0]  ring_values,
+  output logic                                ring_status,
 
   // Core side
   input  logic                                core_clk,
   input  logic                                core_rst_n,
   input  logic                                core_allow,
-  input  logic [COUNTERS-1:0][COUNTER_W-1:0]  core_counters
+  input  logic [COUNTERS-1:0][COUNTER_W-1:0]  core_counters,
+  input  logic                                core_status
 );
 
   logic                               ring_idle;
   logic                               core_take;
   logic [COUNTERS-1:0][COUNTER_W-1:0] held_q;
+  logic                               held_status_q;
 
   pagg_cdc_handshake u_snapshot (
     .source_clk      (ring_clk),
@@ -41,10 +44,12 @@
   // while the ring may still be taking them.
   always_ff @(posedge core_clk) begin
     if (core_take) begin
-      held_q <= core_counters;
+      held_q        <= core_counters;
+      held_status_q <= core_status;
     end
   end
 
   assign ring_values = held_q;
+  assign ring_status = held_status_q;
 
 endmodule
diff -ruN a/rtl/pagg_egress.sv b/rtl/pagg_egress.sv
--- a/rtl/pagg_egress.sv
+++ b/rtl/pagg_egress.sv
@@ -21,6 +21,7 @@
   input  logic                   issue_last,
   output logic                   beat_space,
   output logic                   credit_usable,
+  output logic                   credit_overflow,
   output logic                   egress_idle,
   input  logic                   message_waiting,
   input  logic                   flush_empty,
@@ -57,6 +58,8 @@
   logic [CREDIT_W-1:0]    held_q;
   logic [CREDIT_W:0]      held_sum;
   logic                   spend;
+  logic                   credit_lost;
+  logic                   overflow_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -88,6 +91,19 @@
     end
   end
 
+  // Credits lost above 255, kept until a core reset
+  assign credit_lost = held_sum > (CREDIT_W + 1)'({CREDIT_W{1'b1}}) + (CREDIT_W + 1)'(spend);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow_q <= 1'b0;
+    end else if (credit_lost) begin
+      overflow_q <= 1'b1;
+    end
+  end
+
+  assign credit_overflow = overflow_q;
+
   // ==========================================================================
   // Beat pipeline
   // ==========================================================================
diff -ruN a/rtl/pagg_packer.sv b/rtl/pagg_packer.sv
--- a/rtl/pagg_packer.sv
+++ b/rtl/pagg_packer.sv
@@ -35,7 +35,8 @@
   // Events
   output logic                      flush_complete,
   output logic                      message_started,
-  output logic                      stall_cycle
+  output logic                      stall_cycle,
+  output logic                      credit_overflow
 );
 
   typedef enum logic [1:0] {
@@ -426,6 +427,7 @@
     .issue_last       (header_issue ? drain_header_only_q : drain_last_beat),
     .beat_space       (beat_space),
     .credit_usable    (credit_usable),
+    .credit_overflow  (credit_overflow),
     .egress_idle      (egress_idle),
     .message_waiting  (drain_state_q == DRAIN_HEADER),
     .flush_empty      (flush_empty),
diff -ruN a/rtl/pagg_ring_node_stats.sv b/rtl/pagg_ring_node_stats.sv
--- a/rtl/pagg_ring_node_stats.sv
+++ b/rtl/pagg_ring_node_stats.sv
@@ -25,10 +25,12 @@
 
   // Snapshot from the core side
   input  logic                                snapshot_load,
-  input  logic [COUNTERS-1:0][COUNTER_W-1:0]  snapshot_values
+  input  logic [COUNTERS-1:0][COUNTER_W-1:0]  snapshot_values,
+  input  logic                                snapshot_status
 );
 
   logic [COUNTERS-1:0][COUNTER_W-1:0] snapshot_q;
+  logic                               status_q;
 
   // ==========================================================================
   // Frame service
@@ -45,7 +47,7 @@
   assign hop        = in_addr[HOP_W+INDEX_W-1:INDEX_W];
   assign index      = in_addr[INDEX_W-1:0];
   assign open_frame = in_valid & !in_done;
-  assign serve      = open_frame & (hop == '0) & !in_write & (index >= REG_ROWS) & (index <= REG_STALL_CYCLES);
+  assign serve      = open_frame & (hop == '0) & !in_write & (index >= REG_ROWS) & (index <= REG_STATUS);
 
   always_comb begin
     read_value = '0;
@@ -54,6 +56,9 @@
         read_value = snapshot_q[c];
       end
     end
+    if (index == REG_STATUS) begin
+      read_value = RING_DATA_W'(status_q);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -87,8 +92,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       snapshot_q <= '0;
+      status_q   <= 1'b0;
     end else if (snapshot_load) begin
       snapshot_q <= snapshot_values;
+      status_q   <= snapshot_status;
     end
   end
 
diff -ruN a/rtl/pagg_top.sv b/rtl/pagg_top.sv
--- a/rtl/pagg_top.sv
+++ b/rtl/pagg_top.sv
@@ -94,6 +94,7 @@
   logic                      ring_snapshot_pending;
   logic                      ring_snapshot_done;
   logic [COUNTERS-1:0][COUNTER_W-1:0] ring_snapshot_values;
+  logic                      ring_snapshot_status;
 
   pagg_ring_node_config u_ring_config (
     .clk              (ring_clk),
@@ -132,7 +133,8 @@
     .out_addr        (ring_out_addr),
     .out_data        (ring_out_data),
     .snapshot_load   (ring_snapshot_done),
-    .snapshot_values (ring_snapshot_values)
+    .snapshot_values (ring_snapshot_values),
+    .snapshot_status (ring_snapshot_status)
   );
 
   // ==========================================================================
@@ -148,6 +150,7 @@
   logic                      flush_request;
   logic                      flush_complete;
   logic [COUNTERS-1:0][COUNTER_W-1:0] counters;
+  logic                      credit_overflow;
 
   pagg_cdc_config u_cdc_config (
     .ring_clk             (ring_clk),
@@ -187,10 +190,12 @@
     .ring_pending  (ring_snapshot_pending),
     .ring_done     (ring_snapshot_done),
     .ring_values   (ring_snapshot_values),
+    .ring_status   (ring_snapshot_status),
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_sync_n),
     .core_allow    (core_serves_ring),
-    .core_counters (counters)
+    .core_counters (counters),
+    .core_status   (credit_overflow)
   );
 
   // ==========================================================================
@@ -401,7 +406,8 @@
     .msg_last        (msg_last),
     .flush_complete  (flush_complete),
     .message_started (message_started),
-    .stall_cycle     (stall_cycle)
+    .stall_cycle     (stall_cycle),
+    .credit_overflow (credit_overflow)
   );
 
   // ==========================================================================
diff -ruN a/rtl/pagg_top_pkg.sv b/rtl/pagg_top_pkg.sv
--- a/rtl/pagg_top_pkg.sv
+++ b/rtl/pagg_top_pkg.sv
@@ -55,6 +55,7 @@
   localparam logic [INDEX_W-1:0] REG_CREDIT_LIMIT     = 6'h04;
   localparam logic [INDEX_W-1:0] REG_ROWS             = 6'h08;
   localparam logic [INDEX_W-1:0] REG_STALL_CYCLES     = 6'h0D;
+  localparam logic [INDEX_W-1:0] REG_STATUS           = 6'h0E;
 
   localparam int CREDIT_LIMIT_W = 8;
 
