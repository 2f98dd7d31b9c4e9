diff --git a/tb/pagg_tb.sv b/tb/pagg_tb.sv
index 2ce4b8c..ec57049 100644
--- a/tb/pagg_tb.sv
+++ b/tb/pagg_tb.sv
@@ -2173,6 +2173,227 @@ module pagg_tb;
   // Run 8: core reset alone
   // ==========================================================================
 
+  // Snapshot across a core reset. One message is held on msg_ready 0, so
+  // STALL_CYCLES grows by one a cycle and names the cycle taken, and every
+  // other counter is still.
+  typedef struct {
+    longint      cycle;
+    longint      value[SNAPSHOT_REGS];
+  } counter_mark_t;
+
+  localparam int HELD_ROWS = MESSAGE_ENTRIES;
+  localparam int STALL_REG = REG_STALLS - REG_ROWS;
+
+  int          take_delay         = -1;
+  int          snapshot_trials    = 0;
+  int          taken_before_reset = 0;
+  int          taken_after_reset  = 0;
+
+  function automatic counter_mark_t counter_mark();
+    counter_mark_t mark;
+    longint        hits;
+    longint        misses;
+    if (!board.counts(hits, misses)) fail("bench: hit count not known before the snapshot");
+    mark.cycle                           = core_cycle;
+    mark.value[REG_ROWS - REG_ROWS]      = rows_since_reset;
+    mark.value[REG_HITS - REG_ROWS]      = hits;
+    mark.value[REG_MISSES - REG_ROWS]    = misses;
+    mark.value[REG_EVICTIONS - REG_ROWS] = HELD_ROWS;
+    mark.value[REG_MESSAGES - REG_ROWS]  = starts_since_reset;
+    mark.value[STALL_REG]                = stalls_since_reset;
+    mark.value[REG_STATUS - REG_ROWS]    = 64'(overflow_flag);
+    return mark;
+  endfunction
+
+  // Rows that seal at once at a count threshold of 1 fill one message, which
+  // waits on msg_ready 0. A core reset first clears an earlier one.
+  task automatic hold_message();
+    int waited = 0;
+    if (rows_since_reset != 0) begin
+      core_reset_pulse(core_min_ns());
+      wait_ready();
+    end
+    ready_force    = 1'b1;
+    ready_forced   = 1'b0;
+    hold_after     = -1;
+    grant_pending += 2;
+    send_full_messages(1, 11);
+    wait_sent();
+    while (stalls_since_reset < 40) begin
+      if (++waited > 2000) begin
+        fail("bench: no message held for the snapshot");
+        return;
+      end
+      @(negedge core_clk);
+    end
+    if (starts_since_reset != 1 || rows_since_reset != HELD_ROWS || msg_first !== 1'b1 ||
+        msg_data[12:8] != 5'(HELD_ROWS))
+      fail($sformatf("bench: %0d starts and %0d rows before the snapshot, header count %0d",
+                     starts_since_reset, rows_since_reset, msg_data[12:8]));
+  endtask
+
+  task automatic read_snapshot(output bit [31:0] values[SNAPSHOT_REGS]);
+    for (int i = 0; i < SNAPSHOT_REGS; i++) ring_read(6'(REG_ROWS + i), values[i]);
+  endtask
+
+  function automatic string snapshot_text(bit [31:0] values[SNAPSHOT_REGS]);
+    return $sformatf("ROWS %0d HITS %0d MISSES %0d EVICTIONS %0d MESSAGES %0d STALL_CYCLES %0d STATUS %0h",
+                     values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
+  endfunction
+
+  // The cycle before the reset whose counters the values are, or -1. The
+  // held message stalls until the reset takes effect, two edges after the
+  // pin is first seen low, so the count is known up to then.
+  function automatic longint cycle_before(counter_mark_t mark, bit [31:0] values[SNAPSHOT_REGS],
+                                          longint last_cycle);
+    longint taken = mark.cycle + longint'(values[STALL_REG]) - mark.value[STALL_REG];
+    for (int i = 0; i < SNAPSHOT_REGS; i++)
+      if (i != STALL_REG && values[i] != 32'(mark.value[i])) return -1;
+    if (taken < mark.cycle || taken > last_cycle) return -1;
+    return taken;
+  endfunction
+
+  // Nothing reaches the core after the reset until the check, so every
+  // counter of every cycle after it is 0.
+  function automatic bit after_reset_values(bit [31:0] values[SNAPSHOT_REGS]);
+    if (rows_since_reset != 0 || starts_since_reset != 0 || stalls_since_reset != 0 || overflow_flag)
+      fail("bench: counters moved after the reset before the snapshot check");
+    foreach (values[i]) if (values[i] != 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A SNAPSHOT write, and a core reset of length core cycles that falls
+  // offset cycles after the write's frame enters the ring, or none when
+  // offset is negative. The values must come from one cycle, before the
+  // reset exactly when the request reached the core before it.
+  task automatic reset_snapshot_trial(int offset, int length);
+    counter_mark_t mark;
+    int            id;
+    frame_t        result;
+    bit            dropped;
+    bit [31:0]     values[SNAPSHOT_REGS];
+    longint        entry;
+    longint        seen_low = 64'h0100_0000_0000_0000;
+    longint        expected;
+    longint        taken;
+    string         label;
+
+    hold_message();
+    id = ring_post(make_frame(1'b1, REG_CONTROL, 32'h2));
+    while (!ring_entry_core.exists(id)) @(negedge core_clk);
+    entry = ring_entry_core[id];
+    mark  = counter_mark();
+    label = offset < 0 ? "snapshot without a reset" :
+            $sformatf("reset of %0d cycles at %0d after the SNAPSHOT write", length, offset);
+
+    if (offset >= 0) begin
+      while (core_cycle < entry + offset) @(negedge core_clk);
+      if (stalls_since_reset - mark.value[STALL_REG] != core_cycle - mark.cycle)
+        fail($sformatf("bench: %s: the held message did not stall in every cycle", label));
+      seen_low   = core_cycle + 1;
+      core_rst_n = 1'b0;
+      #(length * period_ns) core_rst_n = 1'b1;
+      wait_ready();
+    end
+
+    ring_collect(id, result, dropped);
+    if (dropped || !result.done) fail($sformatf("%s: SNAPSHOT write not served", label));
+    wait_control(1, 200);
+    read_snapshot(values);
+    taken = cycle_before(mark, values, seen_low);
+    snapshot_trials++;
+
+    if (offset < 0) begin
+      if (taken < 0) fail($sformatf("%s: %s from no single cycle", label, snapshot_text(values)));
+      else if (take_delay < 0) take_delay = int'(taken - entry);
+      else if (taken - entry != take_delay)
+        fail($sformatf("%s: cycle %0d taken, %0d expected", label, taken, entry + take_delay));
+      return;
+    end
+
+    // A request taken in the cycle in which the reset is first seen may be
+    // answered on either side of it.
+    expected = entry + take_delay;
+    if (taken >= 0) begin
+      taken_before_reset++;
+      if (taken != expected)
+        fail($sformatf("%s: cycle %0d taken, %0d expected", label, taken, expected));
+    end else if (after_reset_values(values)) begin
+      taken_after_reset++;
+      if (expected < seen_low)
+        fail($sformatf("%s: snapshot of cycle %0d, before the reset seen from %0d, holds the counters after the reset",
+                       label, expected, seen_low));
+    end else
+      fail($sformatf("%s: %s from no single cycle (held %0d rows, %0d stalls at cycle %0d)",
+                     label, snapshot_text(values), mark.value[0], mark.value[STALL_REG], mark.cycle));
+  endtask
+
+  // A SNAPSHOT write whose frame enters in the first ring cycle after a
+  // core reset of length cycles, after a snapshot of the held message
+  task automatic snapshot_after_reset(int length);
+    int        ahead = int'($ceil(length * period_ns / 10.0));
+    int        id;
+    frame_t    result;
+    bit        dropped;
+    bit [31:0] values[SNAPSHOT_REGS];
+    realtime   start;
+    realtime   rise;
+    longint    rise_cycle;
+    string     label = $sformatf("SNAPSHOT write in the first ring cycle after a reset of %0d cycles", length);
+
+    reset_snapshot_trial(-1, 0);
+    if (ring_queue.size() != 0) fail("bench: ring frames waiting before the reset");
+
+    // The frame is posted after a falling ring edge and popped at the next
+    // rising edge. The pin rises 1.6 ns after that edge, and the frame
+    // enters at the following one.
+    @(negedge ring_clk);
+    start = $realtime;
+    rise  = start + 10.0 * ahead + 6.6;
+    #(rise - length * period_ns - $realtime) core_rst_n = 1'b0;
+    #(start + 10.0 * ahead + 0.1 - $realtime) id = ring_post(make_frame(1'b1, REG_CONTROL, 32'h2));
+    #(rise - $realtime) core_rst_n = 1'b1;
+    rise_cycle = core_cycle;
+    ring_collect(id, result, dropped);
+    if (dropped || !result.done) fail($sformatf("%s: not served", label));
+    if (ring_entry_core[id] <= rise_cycle || ring_entry_core[id] > rise_cycle + 8)
+      fail($sformatf("bench: %s entered in cycle %0d, reset rose in %0d", label, ring_entry_core[id], rise_cycle));
+    wait_control(1, 200);
+    read_snapshot(values);
+    snapshot_trials++;
+    if (after_reset_values(values)) taken_after_reset++;
+    else fail($sformatf("%s: %s, not the counters after the reset", label, snapshot_text(values)));
+    wait_ready();
+  endtask
+
+  task automatic reset_snapshot_sweep();
+    int lengths [5] = '{8, 11, 14, 24, 40};
+
+    set_thresholds(SUM_CAP, 1);
+    reset_snapshot_trial(-1, 0);
+    reset_snapshot_trial(-1, 0);
+    if (take_delay < 0) return;
+    $display("snapshot across a core reset: counters of the cycle %0d core cycles after the SNAPSHOT frame enters",
+             take_delay);
+
+    // Every cycle at the minimum length and every other one at longer
+    // lengths, up to 8 ring cycles, past the handshake's round trip
+    foreach (lengths[l])
+      for (int offset = 1; offset <= 64; offset += (l == 0 ? 1 : 2))
+        reset_snapshot_trial(offset, lengths[l]);
+    foreach (lengths[l]) snapshot_after_reset(lengths[l]);
+
+    $display("snapshot across a core reset: %0d snapshots, %0d taken before the reset, %0d after",
+             snapshot_trials, taken_before_reset, taken_after_reset);
+    if (taken_before_reset < 20 || taken_after_reset < 20)
+      fail("bench: too few snapshots on one side of the reset");
+
+    ready_force = 1'b0;
+    set_thresholds(SUM_CAP, COUNT_MAX);
+    grant_pending += 100;
+    probe_query(2, 4);
+  endtask
+
   task automatic test_reset_core();
     slot_t rows[$];
 
@@ -2260,6 +2481,8 @@ module pagg_tb;
     wait_ready();
     grant_pending += 100;
     probe_query(1, 4);
+
+    reset_snapshot_sweep();
   endtask
 
   // ==========================================================================
