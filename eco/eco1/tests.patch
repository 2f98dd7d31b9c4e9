diff -ruN a/tests/cases/pagg_packer/README.rst b/tests/cases/pagg_packer/README.rst
--- a/tests/cases/pagg_packer/README.rst
+++ b/tests/cases/pagg_packer/README.rst
@@ -52,7 +52,10 @@
                                after every message of it has started
 Credits                        no message without a credit; a limit of 0
                                pauses; held credits return with the limit;
-                               at most 255 held
+                               at most 255 held; ``credit_overflow`` clear
+                               at 255 held, set one credit later, cleared by
+                               reset, and bounded by the credits granted
+                               less the headers presented
 Pulses                         ``message_started`` in the header's first
                                cycle; ``stall_cycle`` after each stall
 Rates                          round robin over backlogged streams; three
diff -ruN a/tests/cases/pagg_packer/pagg_packer_tb.sv b/tests/cases/pagg_packer/pagg_packer_tb.sv
--- a/tests/cases/pagg_packer/pagg_packer_tb.sv
+++ b/tests/cases/pagg_packer/pagg_packer_tb.sv
@@ -48,6 +48,7 @@
   logic                   flush_complete;
   logic                   message_started;
   logic                   stall_cycle;
+  logic                   credit_overflow;
 
   always #(PERIOD_NS / 2.0) clk = ~clk;
 
@@ -73,7 +74,8 @@
     .msg_last        (msg_last),
     .flush_complete  (flush_complete),
     .message_started (message_started),
-    .stall_cycle     (stall_cycle)
+    .stall_cycle     (stall_cycle),
+    .credit_overflow (credit_overflow)
   );
 
   // ==========================================================================
@@ -100,6 +102,7 @@
   int          grant_exact;
   int          granted_total;
   int          headers_presented;
+  int          excess_max;
   int          announced_total;
   int          received_total;
   int          started_pulses;
@@ -426,6 +429,7 @@
       end
       started_pulses += int'(message_started);
       stall_pulses   += int'(stall_cycle);
+      if (granted_total - headers_presented > excess_max) excess_max = granted_total - headers_presented;
 
       if (presented) begin
         headers_presented++;
@@ -530,9 +534,19 @@
     granted_total     = 0;
     headers_presented = 0;
     started_pulses    = 0;
+    excess_max        = 0;
     rst_n <= 1'b1;
   endtask
 
+  // Grants counted when driven and starts when presented bound the count:
+  // at most 255 ahead means no credit lost, and far beyond that it must be.
+  task automatic check_overflow(string phase);
+    if (excess_max <= 255 && credit_overflow !== 1'b0)
+      fail($sformatf("%s: credit_overflow %b with at most %0d credits ahead", phase, credit_overflow, excess_max));
+    if (excess_max >= 255 + 64 && credit_overflow !== 1'b1)
+      fail($sformatf("%s: credit_overflow %b with %0d credits ahead", phase, credit_overflow, excess_max));
+  endtask
+
   task automatic check_all_received(string phase);
     if (received_total != total_sent) begin
       fail($sformatf("%s: %0d of %0d entries received", phase, received_total, total_sent));
@@ -543,6 +557,7 @@
     if (started_pulses != headers_presented) begin
       fail($sformatf("%s: %0d message_started pulses for %0d headers", phase, started_pulses, headers_presented));
     end
+    check_overflow(phase);
     $display("%s: %0d entries, %0d flushes, %0d headers, %0d full, %0d header-only, %0d ring acks",
              phase, received_total, next_flush, headers_presented, full_messages, header_only_count, complete_pulses);
   endtask
@@ -723,11 +738,18 @@
     wait_quiet(10);
     apply_reset();
     credit_limit <= 8'd0;
-    grant_budget = 300;
+    grant_budget = 255;
+    while (grant_budget != 0) begin
+      @(posedge clk);
+    end
+    cycles(4);
+    if (credit_overflow !== 1'b0) fail("credit_overflow set at 255 credits held");
+    grant_budget = 45;
     while (grant_budget != 0) begin
       @(posedge clk);
     end
     cycles(4);
+    if (credit_overflow !== 1'b1) fail("credit_overflow not set with 300 credits granted");
 
     // Only 255 of the 300 credits granted can be held, which the credit
     // check of the monitor then enforces.
@@ -896,6 +918,7 @@
     if (headers_presented != 0) begin
       fail("a message started after reset before any credit");
     end
+    if (credit_overflow !== 1'b0) fail("credit_overflow not cleared by the reset");
     grant_budget = 5;
     wait_quiet(30);
     check_all_received("after reset");
diff -ruN a/tests/cases/pagg_top_control/README.rst b/tests/cases/pagg_top_control/README.rst
--- a/tests/cases/pagg_top_control/README.rst
+++ b/tests/cases/pagg_top_control/README.rst
@@ -14,7 +14,9 @@
 clock crossings, the counters and both resets apart from the cache and the
 egress. The slice model pops one entry a cycle and sends a flush-done behind
 each marker; the packer model completes a ring flush once every slice has
-sent its flush-done. It ends with ``BENCH PASS`` or ``BENCH FAIL``.
+sent its flush-done. The packer model adds up the message credits returned,
+since it sends no message, and sets its credit overflow flag once they pass
+255. It ends with ``BENCH PASS`` or ``BENCH FAIL``.
 
 2. Running
 ==========
@@ -54,7 +56,12 @@
                             accepted up to the cycle the core takes the
                             request, also behind a full skid buffer
 Snapshot                    counters equal the models' counts once traffic
-                            stops
+                            stops; ``STATUS`` equals the packer model's
+                            flag
+Credit overflow             ``STATUS`` loaded only by a snapshot; kept by a
+                            core reset and 0 again at the next snapshot;
+                            0 after a ring reset until the next snapshot;
+                            writes pass unchanged
 Core reset                  ``row_ready`` and ``msg_valid`` at 0 from the
                             third edge, ``row_ready`` only after the reload;
                             pending flushes and snapshots complete; snapshot
diff -ruN a/tests/cases/pagg_top_control/pagg_packer_model.sv b/tests/cases/pagg_top_control/pagg_packer_model.sv
--- a/tests/cases/pagg_top_control/pagg_packer_model.sv
+++ b/tests/cases/pagg_top_control/pagg_packer_model.sv
@@ -5,26 +5,39 @@
 `timescale 1ns/1ps
 
 // Returns eviction credits, completes a ring flush once every slice has sent
-// its flush-done, and pulses message_started and stall_cycle at random.
+// its flush-done, and pulses message_started and stall_cycle at random. It
+// sends no message, so returned message credits only add up, and the
+// overflow flag is set once they pass 255.
 module pagg_packer (
   input logic clk, rst_n, scan_en, input logic [3:0] evict_valid, evict_done, evict_flush,
   input logic [4*64-1:0] evict_key, input logic [4*40-1:0] evict_sum, input logic [4*17-1:0] evict_count,
   input logic [4*6-1:0] evict_dest, output logic [3:0] evict_credit, input logic [7:0] credit_limit,
   input logic credit_valid, input logic [3:0] credit_count, output logic msg_valid, input logic msg_ready,
-  output logic [511:0] msg_data, output logic msg_first, msg_last, flush_complete, message_started, stall_cycle);
+  output logic [511:0] msg_data, output logic msg_first, msg_last, flush_complete, message_started, stall_cycle,
+  output logic credit_overflow);
   int flush_dones[4];
   int messages = 0, stalls = 0, flushes_completed = 0;
+  int held = 0;
   int complete_delay = -1;
   bit quiet = 0;
   assign msg_valid = 0; assign msg_data = '0; assign msg_first = 0; assign msg_last = 0;
   always @(posedge clk) begin
     if (!rst_n) begin
       evict_credit <= 0; flush_complete <= 0; message_started <= 0; stall_cycle <= 0;
+      credit_overflow <= 0;
+      held = 0;
       for (int s = 0; s < 4; s++) flush_dones[s] = 0;
       complete_delay = -1;
       messages = 0; stalls = 0;
     end else begin
       evict_credit <= evict_valid;
+      if (credit_valid) begin
+        held += credit_count;
+        if (held > 255) begin
+          held = 255;
+          credit_overflow <= 1;
+        end
+      end
       flush_complete <= 0;
       message_started <= !quiet && $urandom_range(7) == 0;
       stall_cycle <= !quiet && $urandom_range(5) == 0;
diff -ruN a/tests/cases/pagg_top_control/pagg_top_control_tb.sv b/tests/cases/pagg_top_control/pagg_top_control_tb.sv
--- a/tests/cases/pagg_top_control/pagg_top_control_tb.sv
+++ b/tests/cases/pagg_top_control/pagg_top_control_tb.sv
@@ -99,7 +99,7 @@
         endcase
       end
     end else begin
-      if (index <= 4 || (index >= 8 && index <= 13)) begin
+      if (index <= 4 || (index >= 8 && index <= 14)) begin
         e.done = 1;
         case (index)
           1: e.data = mirror_lo;
@@ -332,6 +332,33 @@
 
   logic [31:0] snapshot_rows;
 
+  task automatic status_check(input string what, input bit expected);
+    logic [31:0] value;
+    ring_read(14, value);
+    if (value !== 32'(expected)) fail($sformatf("%s: STATUS reads %h, expected %0d", what, value, expected));
+  endtask
+
+  task automatic return_credits(input int total);
+    while (total > 0) begin
+      @(negedge core_clk);
+      credit_valid = 1;
+      credit_count = total > 15 ? 15 : 4'(total);
+      total -= credit_count;
+    end
+    @(negedge core_clk);
+    credit_valid = 0;
+    credit_count = 0;
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  task automatic status_snapshot(input string what, input bit expected);
+    ring_write(0, 2);
+    wait_control_clear(1, what);
+    if (dut.u_packer.credit_overflow !== expected)
+      fail($sformatf("%s: packer model flag %0d, expected %0d", what, dut.u_packer.credit_overflow, expected));
+    status_check(what, expected);
+  endtask
+
   task automatic snapshot_check(input string what);
     logic [31:0] value[6];
     int expected[6];
@@ -346,6 +373,7 @@
     expected[5] = dut.u_packer.stalls;
     for (int c = 0; c < 6; c++) if (value[c] !== 32'(expected[c]))
       fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, c, value[c], expected[c]));
+    status_check(what, dut.u_packer.credit_overflow);
     if (expected[0] == 0) fail($sformatf("%s: no rows counted", what));
     snapshot_rows = value[0];
   endtask
@@ -399,14 +427,14 @@
     for (int i = 0; i < 64; i++) begin
       automatic logic [31:0] sent = $urandom;
       ring_frame(0, 0, i, sent, 0, data_out, done_out, addr_out);
-      if ((i <= 4 || (i >= 8 && i <= 13)) != done_out) fail($sformatf("read of %h done %0d", i, done_out));
+      if ((i <= 4 || (i >= 8 && i <= 14)) != done_out) fail($sformatf("read of %h done %0d", i, done_out));
       case (i)
         0: if (data_out !== 0) fail("CONTROL reset value");
         1: if (data_out !== 32'h8000_0000) fail("SUM_THRESHOLD_LO reset value");
         2: if (data_out !== 32'h7F) fail("SUM_THRESHOLD_HI reset value");
         3: if (data_out !== 32'h1FFFF) fail("COUNT_THRESHOLD reset value");
         4: if (data_out !== 32'hFF) fail("CREDIT_LIMIT reset value");
-        8, 9, 10, 11, 12, 13: if (data_out !== 0) fail($sformatf("snapshot %h reset value", i));
+        8, 9, 10, 11, 12, 13, 14: if (data_out !== 0) fail($sformatf("snapshot %h reset value", i));
         default: if (data_out !== sent) fail($sformatf("unmapped read of %h changed the data", i));
       endcase
     end
@@ -415,7 +443,7 @@
       ring_frame(1, 0, i, $urandom, 0, data_out, done_out, addr_out);
       if (done_out) fail($sformatf("write to %h served", i));
     end
-    for (int i = 8; i < 14; i++) begin
+    for (int i = 8; i <= 14; i++) begin
       ring_read(i, value);
       if (value !== 0) fail("a write reached a snapshot register");
     end
@@ -637,6 +665,30 @@
     quiesce();
     snapshot_check("snapshot at the end");
 
+    // credit overflow flag through the snapshot and both resets
+    phase = "credit overflow";
+    return_credits(255);
+    status_snapshot("255 credits held", 0);
+    return_credits(1);
+    status_check("overflow before a snapshot", 0);
+    status_snapshot("one credit past 255", 1);
+    core_reset(10);
+    wait_ready("core reset with the flag set");
+    status_check("core reset with the flag set", 1);
+    status_snapshot("snapshot after the core reset", 0);
+    return_credits(255);
+    return_credits(15);
+    status_snapshot("15 credits past 255", 1);
+    ring_reset(5);
+    wait_ready("ring reset with the flag set");
+    status_check("ring reset with the flag set", 0);
+    status_snapshot("snapshot after the ring reset", 1);
+    ring_frame(1, 0, 14, 0, 0, data_out, done_out, addr_out);
+    if (done_out) fail("write to STATUS served");
+    status_check("write to STATUS", 1);
+    core_reset(10);
+    wait_ready("core reset at the end");
+
     // both resets at once, released in either order
     phase = "both resets";
     for (int order = 0; order < 2; order++) begin
