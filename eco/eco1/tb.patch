diff -ruN a/tb/pagg_tb.sv b/tb/pagg_tb.sv
--- a/tb/pagg_tb.sv
+++ b/tb/pagg_tb.sv
@@ -284,6 +284,29 @@
   realtime     header_time         = 0.0;
   longint      end_header_cycle    = 0;
 
+  // Credits held as the egress counts them. A return taken at an edge is
+  // added in the cycle that follows, and a start spends its credit
+  // spend_lead cycles before its header is first presented: 3 with an empty
+  // output buffer. Each cycle is settled once its start is seen.
+  int          spend_lead        = 3;
+  int          held_exact        = 0;
+  int          return_line[$];
+  bit          start_now         = 1'b0;
+  bit          excess_grants     = 1'b0;
+  bit          overflow_flag     = 1'b0;
+  longint      overflow_cycle    = -1;
+  longint      overflow_cycles   = 0;
+  longint      flag_change_cycle = 0;
+  longint      start_log[$];
+  longint      stall_log[$];
+
+  // Returns and msg_ready placed on chosen cycles
+  int          credit_plan[longint];
+  bit          ready_plan[longint];
+  bit          ready_force       = 1'b0;
+  bit          ready_forced      = 1'b0;
+  longint      hold_after        = -1;
+
   // Limit of 0 known to have reached the core
   bit [31:0]   limit_value      = RESET_CREDIT_LIMIT;
   bit          limit_change_pending = 1'b0;
@@ -294,13 +317,48 @@
   endfunction
 
   function automatic void message_start();
-    if (credits_held <= 0)
+    if (credits_held <= 0 && !excess_grants)
       fail($sformatf("message started with %0d credits held", credits_held));
     if (limit_surely_zero())
       fail("message started while CREDIT_LIMIT is 0");
     credits_held--;
     messages_started++;
     starts_since_reset++;
+    start_now = 1'b1;
+    if (excess_grants) start_log.push_back(core_cycle - 1);
+    if (starts_since_reset == hold_after) ready_forced = 1'b0;
+  endfunction
+
+  function automatic void count_credits();
+    int total = held_exact;
+    int spent = start_now ? 1 : 0;
+    return_line.push_back(credit_valid === 1'b1 ? int'(credit_count) : 0);
+    if (return_line.size() > spend_lead + 1) total += return_line.pop_front();
+    if (total < spent) begin
+      fail("message started with no credit held");
+      total = spent;
+    end
+    if (total > CREDIT_MAX + spent) begin
+      overflow_cycles++;
+      if (!overflow_flag) begin
+        overflow_cycle    = core_cycle - 1 - spend_lead;
+        flag_change_cycle = core_cycle - spend_lead;
+      end
+      overflow_flag = 1'b1;
+      held_exact    = CREDIT_MAX;
+    end else
+      held_exact = total - spent;
+    start_now = 1'b0;
+  endfunction
+
+  // The core clears the flag within three edges of the reset pin.
+  function automatic void credits_reset();
+    held_exact = 0;
+    start_now  = 1'b0;
+    return_line.delete();
+    if (overflow_flag) flag_change_cycle = core_cycle + 3;
+    overflow_flag  = 1'b0;
+    overflow_cycle = -1;
   endfunction
 
   function automatic void header_beat(bit [511:0] data, bit last);
@@ -403,7 +461,10 @@
       header_armed = 1'b0;
       if (msg_data[16]) end_header_cycle = core_cycle - 1;
     end
-    if (msg_valid === 1'b1 && msg_ready !== 1'b1) stalls_since_reset++;
+    if (msg_valid === 1'b1 && msg_ready !== 1'b1) begin
+      stalls_since_reset++;
+      if (excess_grants) stall_log.push_back(core_cycle - 1);
+    end
 
     if (msg_valid === 1'b1 && msg_ready === 1'b1) begin
       if (!in_message) begin
@@ -423,7 +484,10 @@
     if (credit_valid === 1'b1) begin
       credits_held    += int'(credit_count);
       credits_granted += credit_count;
-      if (credits_held > CREDIT_MAX) fail("bench granted more than 255 credits");
+      if (credits_held > CREDIT_MAX) begin
+        if (!excess_grants) fail("bench granted more than 255 credits");
+        credits_held = CREDIT_MAX;
+      end
     end
   endfunction
 
@@ -455,12 +519,24 @@
     credit_valid_next = amount > 0 || (zero_grants && chance(5));
     credit_count_next = 4'(amount);
 
+    // planned returns, 16 and up for credit_valid 0
+    if (credit_plan.exists(core_cycle + 1)) begin
+      credit_valid_next = credit_plan[core_cycle + 1] < 16;
+      credit_count_next = 4'(credit_plan[core_cycle + 1]);
+      credit_plan.delete(core_cycle + 1);
+    end
+
     // Returns sent into a core reset must be lost.
     if (reset_grants && core_rst_n !== 1'b1) begin
       credit_valid_next = 1'b1;
       credit_count_next = 4'd15;
     end
     msg_ready_next    = chance(ready_percent);
+    if (ready_plan.exists(core_cycle)) begin
+      ready_forced = ready_plan[core_cycle];
+      ready_plan.delete(core_cycle);
+    end
+    if (ready_force) msg_ready_next = ready_forced;
   endfunction
 
   // ==========================================================================
@@ -479,6 +555,8 @@
     entries_since_reset = 0;
     stalls_since_reset  = 0;
     starts_since_reset  = 0;
+    start_log.delete();
+    stall_log.delete();
     partial_seen        = 1'b0;
     order_skip          = flush_pending ? 2 : 0;
   endfunction
@@ -514,7 +592,10 @@
       else if (ready_fence_low) ready_fence = 1'b0;
     end
 
-    if (core_active()) monitor_messages();
+    if (core_active()) begin
+      monitor_messages();
+      count_credits();
+    end else credits_reset();
     drive_rows();
     drive_transport();
 
@@ -539,6 +620,7 @@
     frame_t      frame;
     int          id;
     longint      entry;
+    longint      core_entry;
   } ring_item_t;
 
   ring_item_t  ring_queue[$];
@@ -555,8 +637,10 @@
   longint      flush_requests   = 0;
   longint      flush_acks       = 0;
   longint      snapshot_acks    = 0;
-  bit [31:0]   snap_value[6];
-  bit          snap_known[6];
+  bit [31:0]   snap_value[SNAPSHOT_REGS];
+  bit          snap_known[SNAPSHOT_REGS];
+  longint      snapshot_from    = 0;
+  longint      ring_entry_core[int];
   longint      frames_checked   = 0;
   longint      frames_dropped   = 0;
 
@@ -601,7 +685,7 @@
     threshold_settle_time = $realtime + settle_ns();
   endfunction
 
-  function automatic void apply_write(bit [5:0] index, bit [31:0] data);
+  function automatic void apply_write(bit [5:0] index, bit [31:0] data, longint core_entry);
     bit [31:0] value = data & write_mask(index);
     case (index)
       REG_CONTROL: begin
@@ -613,6 +697,7 @@
           board.ring_flush();
         end
         if (data[1]) begin
+          if (!snapshot_pending) snapshot_from = core_entry;
           snapshot_pending = 1'b1;
           foreach (snap_known[i]) snap_known[i] = 1'b0;
         end
@@ -653,7 +738,7 @@
       care[1]   = !snapshot_pending;
     end else if (index >= REG_ROWS) begin
       want.data = snap_value[index - REG_ROWS];
-      if (!snap_known[index - REG_ROWS]) care = '0;
+      if (!snap_known[index - REG_ROWS]) care = index == REG_STATUS ? 32'hFFFF_FFFE : '0;
     end else
       want.data = reg_value[index];
     if (loose) care = '0;
@@ -665,7 +750,7 @@
     if (item.frame.write) begin
       // A write that entered before the reset ended is wiped by it.
       if (loose && item.entry < ring_rise_cycle) return;
-      apply_write(index, item.frame.data);
+      apply_write(index, item.frame.data, item.core_entry);
       return;
     end
     if (loose) return;
@@ -678,6 +763,12 @@
       if (snapshot_pending && !got.data[1]) begin
         snapshot_pending = 1'b0;
         snapshot_acks++;
+
+        // STATUS is known when the flag held still from the request on.
+        if (flag_change_cycle <= snapshot_from) begin
+          snap_known[REG_STATUS - REG_ROWS] = 1'b1;
+          snap_value[REG_STATUS - REG_ROWS] = 32'(overflow_flag);
+        end
       end
     end else if (index >= REG_ROWS && !snap_known[index - REG_ROWS] && !snapshot_pending) begin
       snap_known[index - REG_ROWS] = 1'b1;
@@ -756,8 +847,10 @@
     end
 
     ring_history[1]       = ring_history[0];
-    ring_history[0]       = ring_current;
-    ring_history[0].entry = ring_cycle;
+    ring_history[0]            = ring_current;
+    ring_history[0].entry      = ring_cycle;
+    ring_history[0].core_entry = core_cycle;
+    if (ring_current.id != 0) ring_entry_core[ring_current.id] = core_cycle;
 
     // The register may act anywhere in the frame's two cycles, so a limit
     // change or a flush counts from the frame's entry.
@@ -929,9 +1022,10 @@
 
   function automatic int ring_post(frame_t frame);
     ring_item_t item;
-    item.frame = frame;
-    item.id    = ring_next_id++;
-    item.entry = 0;
+    item.frame      = frame;
+    item.id         = ring_next_id++;
+    item.entry      = 0;
+    item.core_entry = 0;
     ring_queue.push_back(item);
     return item.id;
   endfunction
@@ -1836,6 +1930,8 @@
     if (data != 32'(starts_since_reset)) fail($sformatf("MESSAGES %0d, %0d started", data, starts_since_reset));
     ring_read(REG_STALLS, data);
     if (data != 32'(stalls_since_reset)) fail($sformatf("STALL_CYCLES %0d, %0d seen", data, stalls_since_reset));
+    ring_read(REG_STATUS, data);
+    if (data != 32'(overflow_flag)) fail($sformatf("STATUS %08h, flag %0d", data, overflow_flag));
     if (board.counts(hits, misses)) begin
       ring_read(REG_HITS, data);
       if (data != 32'(hits)) fail($sformatf("HITS %0d, %0d expected", data, hits));
@@ -1846,7 +1942,7 @@
 
   task automatic test_ring();
     bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
-    bit [5:0]  unmapped [6] = '{6'h05, 6'h06, 6'h07, 6'h0E, 6'h20, 6'h3F};
+    bit [5:0]  unmapped [6] = '{6'h05, 6'h06, 6'h07, 6'h0F, 6'h20, 6'h3F};
     bit [31:0] data;
     frame_t    result;
     bit        dropped;
@@ -1857,7 +1953,7 @@
     power_on();
 
     // reset values, every readable index
-    for (int i = 0; i <= REG_STALLS; i++) begin
+    for (int i = 0; i <= REG_STATUS; i++) begin
       ring_access(make_frame(1'b0, 6'(i), 32'h1234_5678), result, dropped);
       if (readable(6'(i)) && (dropped || !result.done)) fail($sformatf("read of %02h not served", i));
     end
@@ -1875,7 +1971,7 @@
     // CONTROL written 0, counters written, unmapped indices
     ring_write(REG_CONTROL, 32'h0);
     ring_read(REG_CONTROL, data);
-    for (int i = REG_ROWS; i <= REG_STALLS; i++) begin
+    for (int i = REG_ROWS; i <= REG_STATUS; i++) begin
       ring_access(make_frame(1'b1, 6'(i), 32'hFFFF_FFFF), result, dropped);
       ring_read(6'(i), data);
     end
@@ -1888,6 +1984,7 @@
     for (int hops = 1; hops < 4; hops++) begin
       ring_access(make_frame(1'b1, REG_COUNT, 32'h5, 2'(hops)), result, dropped);
       ring_access(make_frame(1'b0, REG_COUNT, 32'h77, 2'(hops)), result, dropped);
+      ring_access(make_frame(1'b0, REG_STATUS, 32'h88, 2'(hops)), result, dropped);
     end
     ring_access(make_frame(1'b1, REG_COUNT, 32'h6, 2'd0, 1'b1), result, dropped);
     ring_access(make_frame(1'b0, REG_SUM_LO, 32'h99, 2'd0, 1'b1), result, dropped);
@@ -2199,7 +2296,7 @@
     wait_ready();
     end_query();
     wait_quiet();
-    for (int i = 0; i <= REG_STALLS; i++) ring_access(make_frame(1'b0, 6'(i), 0), result, dropped);
+    for (int i = 0; i <= REG_STATUS; i++) ring_access(make_frame(1'b0, 6'(i), 0), result, dropped);
 
     // thresholds go back to their reset values in the core as well
     set_thresholds(SUM_CAP, 3);
@@ -2459,6 +2556,423 @@
   endtask
 
   // ==========================================================================
+  // Run 12: credit overflow status
+  // ==========================================================================
+
+  int          status_trials      = 0;
+  int          status_set         = 0;
+  int          same_cycle_trials  = 0;
+  bit          same_cycle_seen [4][16];
+  bit          cycle_before_seen [4][16];
+  int          start_delay        = -1;
+  int          before_boundary    = 0;
+  int          after_boundary     = 0;
+
+  task automatic wait_cycle(longint cycle, int limit = 5000);
+    int waited = 0;
+    while (core_cycle < cycle) begin
+      if (++waited > limit) begin
+        fail($sformatf("bench: cycle %0d never came", cycle));
+        return;
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic wait_starts(longint count, int limit = 2000);
+    int waited = 0;
+    while (starts_since_reset < count) begin
+      if (++waited > limit) begin
+        fail($sformatf("%0d messages started, %0d expected", starts_since_reset, count));
+        return;
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  // A core reset with nothing planned, which clears the flag and the credits
+  task automatic overflow_reset();
+    ready_force = 1'b0;
+    hold_after  = -1;
+    credit_plan.delete();
+    ready_plan.delete();
+    @(posedge core_clk);
+    #(0.3 * period_ns) core_rst_n = 1'b0;
+    drop_rows();
+    #(core_min_ns()) core_rst_n = 1'b1;
+    wait_ready();
+    core_wait(4);
+  endtask
+
+  // Returns of up to 15 on consecutive cycles, the first two cycles ahead
+  task automatic plan_grants(int total, output longint last);
+    longint at = core_cycle + 2;
+    last = at;
+    while (total > 0) begin
+      int amount = total > 15 ? 15 : total;
+      credit_plan[at] = amount;
+      total -= amount;
+      last = at++;
+    end
+  endtask
+
+  task automatic grant_now(int total);
+    longint last;
+    plan_grants(total, last);
+    wait_cycle(last + 4 + spend_lead);
+  endtask
+
+  // Rows that seal at once, 16 to a destination, so that each destination
+  // leaves as a full message with no flush.
+  task automatic send_full_messages(int count, int first_dest);
+    slot_t rows[$];
+    for (int m = 0; m < count; m++)
+      for (int i = 0; i < MESSAGE_ENTRIES; i++)
+        rows.push_back(row_slot(key_in(i % SLICES, (4 * m + i / 4) % SETS, 0), 1, 6'((first_dest + m) % 64)));
+    send_rows(rows);
+  endtask
+
+  task automatic read_status(string label, bit expected);
+    bit [31:0] data;
+    ring_read(REG_STATUS, data);
+    if (data != 32'(expected)) fail($sformatf("%s: STATUS %08h, expected %0d", label, data, expected));
+  endtask
+
+  task automatic snapshot_status(string label, bit expected);
+    snapshot();
+    read_status(label, expected);
+    status_trials++;
+    if (expected) status_set++;
+  endtask
+
+  // The held count is seen through the messages that can start: with full
+  // messages always waiting, the starts counted until the egress stalls for
+  // credit equal the credits held when counting began.
+  task automatic measure_held(int expected, string label, longint since = -1);
+    int quiet  = 0;
+    int waited = 0;
+    if (since < 0) since = starts_since_reset;
+    ready_force = 1'b0;
+    hold_after  = -1;
+    send_full_messages(expected + 4, 20);
+    while (quiet < 400) begin
+      if (++waited > 30000) begin
+        fail($sformatf("%s: egress never stalled for credit", label));
+        return;
+      end
+      @(posedge core_clk);
+      quiet = msg_valid === 1'b1 ? 0 : quiet + 1;
+    end
+    $display("held count %s: %0d messages started, %0d expected", label, starts_since_reset - since, expected);
+    if (starts_since_reset - since != expected)
+      fail($sformatf("%s: %0d messages started on the credits held, %0d expected",
+                     label, starts_since_reset - since, expected));
+    if (held_exact != 0) fail($sformatf("bench: %s ended with %0d credits held", label, held_exact));
+  endtask
+
+  // Held count and one return, with no message waiting. A planned value of
+  // 16 and up is credit_valid 0 with the count on the pins.
+  task automatic idle_trial(int held, int amount, bit valid, bit measure);
+    longint last;
+    bit     expect_flag = valid && held + amount > CREDIT_MAX;
+    int     expect_held = valid ? (held + amount > CREDIT_MAX ? CREDIT_MAX : held + amount) : held;
+    string  label       = $sformatf("held %0d, return %0d%s, no start", held, amount, valid ? "" : " not valid");
+
+    overflow_reset();
+    plan_grants(held, last);
+    credit_plan[last + 1 + amount % 3] = valid ? amount : 16 + amount;
+    wait_cycle(last + 8 + spend_lead);
+    if (held_exact != expect_held || overflow_flag != expect_flag)
+      fail($sformatf("bench: %s modelled as held %0d flag %0d", label, held_exact, overflow_flag));
+    if (starts_since_reset != 0) fail($sformatf("%s: a message started", label));
+    snapshot_status(label, expect_flag);
+    if (measure) measure_held(expect_held, label);
+  endtask
+
+  // Held count and one return in the cycle in which a message starts, or
+  // offset cycles later. The first message holds its header on msg_ready 0
+  // while the credits arrive, and the second starts once msg_ready rises.
+  task automatic start_trial(int held, int amount, int offset, bit measure, output int landed);
+    longint last;
+    longint ready_rise;
+    longint return_at;
+    bit     expect_flag;
+    int     expect_held;
+    string  label;
+
+    overflow_reset();
+    ready_force  = 1'b1;
+    ready_forced = 1'b0;
+    hold_after   = 2;
+    send_full_messages(2, 1);
+    core_wait(120);
+    plan_grants(held + 1, last);
+    wait_cycle(last + 40);
+    if (starts_since_reset != 1 || held_exact != held) begin
+      fail($sformatf("bench: %0d messages started and %0d credits held before the trial", starts_since_reset, held_exact));
+      landed = 99;
+      return;
+    end
+
+    ready_rise = core_cycle + 3;
+    return_at  = ready_rise + (start_delay < 0 ? 40 : start_delay) + offset;
+    ready_plan[ready_rise] = 1'b1;
+    credit_plan[return_at] = amount;
+    wait_starts(2);
+    wait_cycle(return_at + 4 + spend_lead);
+    if (start_log.size() != 2) begin
+      fail($sformatf("bench: %0d starts logged", start_log.size()));
+      landed = 99;
+      return;
+    end
+    if (start_delay < 0) start_delay = int'(start_log[1] - ready_rise);
+    landed = int'(return_at - start_log[1]);
+
+    // A return ahead of the spend meets the full count, one in the same
+    // cycle or later meets the count less the credit spent.
+    if (landed < -spend_lead) begin
+      expect_flag = held + amount > CREDIT_MAX;
+      expect_held = (expect_flag ? CREDIT_MAX : held + amount) - 1;
+    end else begin
+      expect_flag = held + amount - 1 > CREDIT_MAX;
+      expect_held = expect_flag ? CREDIT_MAX : held + amount - 1;
+    end
+    label = $sformatf("held %0d, return %0d, %0d cycles after a start", held, amount, landed);
+    if (held_exact != expect_held || overflow_flag != expect_flag)
+      fail($sformatf("bench: %s modelled as held %0d flag %0d", label, held_exact, overflow_flag));
+    snapshot_status(label, expect_flag);
+    if (landed == -spend_lead) begin
+      same_cycle_trials++;
+      same_cycle_seen[held - 252][amount] = 1'b1;
+    end
+    if (landed == -spend_lead - 1) cycle_before_seen[held - 252][amount] = 1'b1;
+    if (measure) measure_held(expect_held, label);
+  endtask
+
+  // Overflow placed offset core cycles after the snapshot request enters the
+  // ring. A message holds its header from the start, so STALL_CYCLES of the
+  // same snapshot names the cycle taken, and STATUS must show the overflow
+  // exactly when it came before that cycle.
+  task automatic snapshot_trial(int offset, output int delay);
+    int        id;
+    frame_t    result;
+    bit        dropped;
+    bit [31:0] stalls;
+    bit [31:0] messages;
+    bit [31:0] data;
+    longint    taken;
+    bit        expect_flag;
+
+    overflow_reset();
+    grant_now(CREDIT_MAX);
+    ready_force  = 1'b1;
+    ready_forced = 1'b0;
+    send_full_messages(1, 3);
+    wait_starts(1);
+    core_wait(30);
+    grant_now(1);
+
+    if (offset < 0) begin
+      grant_now(1);
+      core_wait(-offset);
+    end
+    id = ring_post(make_frame(1'b1, REG_CONTROL, 32'h2));
+    while (!ring_entry_core.exists(id)) @(posedge core_clk);
+    if (offset >= 0) begin
+      if (ring_entry_core[id] + offset < core_cycle + 2) fail($sformatf("bench: overflow offset %0d already past", offset));
+      credit_plan[ring_entry_core[id] + offset] = 1;
+    end
+    ring_collect(id, result, dropped);
+    if (dropped || !result.done) fail("SNAPSHOT write not served");
+    wait_control(1);
+    ring_read(REG_STALLS, stalls);
+    ring_read(REG_MESSAGES, messages);
+    ring_read(REG_STATUS, data);
+    if (overflow_cycle < 0) begin
+      fail("bench: no overflow in the snapshot trial");
+      delay = 0;
+      return;
+    end
+    if (stalls == 0 || stalls > stall_log.size() || stall_log[stalls - 1] != stall_log[0] + stalls - 1) begin
+      fail($sformatf("STALL_CYCLES %0d with %0d stall cycles seen, one run from %0d", stalls, stall_log.size(),
+                     stall_log.size() > 0 ? stall_log[0] : -1));
+      delay = 0;
+      return;
+    end
+    taken       = stall_log[stalls - 1] + 2;
+    delay       = int'(taken - ring_entry_core[id]);
+    expect_flag = overflow_cycle < taken;
+    $display("snapshot trial: request at %0d, cycle %0d taken, overflow in %0d, STATUS %08h",
+             ring_entry_core[id], taken, overflow_cycle, data);
+    if (messages != 1) fail($sformatf("MESSAGES %0d with one message started", messages));
+    if (data != 32'(expect_flag))
+      fail($sformatf("snapshot of cycle %0d: STATUS %08h with the overflow in cycle %0d", taken, data, overflow_cycle));
+    if (overflow_cycle == taken - 1) before_boundary++;
+    if (overflow_cycle == taken) after_boundary++;
+
+    // The register holds until the next snapshot, which shows the flag.
+    core_wait(60);
+    read_status("snapshot register before the next snapshot", data[0]);
+    snapshot_status("snapshot after the overflow", 1'b1);
+  endtask
+
+  task automatic test_credit_overflow();
+    bit [31:0] data;
+    frame_t    result;
+    bit        dropped;
+    int        landed;
+    int        delay;
+    longint    since;
+    int        id;
+    int        near_offsets [2];
+    int        far_offsets [3];
+
+    min_queries     = 1;
+    excess_grants   = 1'b1;
+    near_offsets    = '{-spend_lead, -spend_lead - 1};
+    far_offsets     = '{-spend_lead - 3, -spend_lead - 2, -spend_lead + 1};
+    power_on(0);
+    return_enable = 1'b0;
+
+    // STATUS before any snapshot, through hops and under a write
+    read_status("before any snapshot", 1'b0);
+    for (int hops = 1; hops < 4; hops++)
+      ring_access(make_frame(1'b0, REG_STATUS, 32'hC0DE_0000 + hops, 2'(hops)), result, dropped);
+    ring_access(make_frame(1'b1, REG_STATUS, 32'hFFFF_FFFF), result, dropped);
+    if (dropped || result.done) fail("write to STATUS served");
+    read_status("after a write", 1'b0);
+    set_thresholds(SUM_CAP, 1);
+
+    // Held counts of 252 to 255 and every return, egress idle
+    for (int held = 252; held <= CREDIT_MAX; held++)
+      for (int amount = 0; amount < 16; amount++)
+        idle_trial(held, amount, 1'b1,
+                   (held == 252 && (amount == 0 || amount == 3 || amount == 4)) || (held == 255 && amount == 15));
+    idle_trial(255, 15, 1'b0, 1'b0);
+    idle_trial(0, 15, 1'b1, 1'b0);
+
+    // The same with a message start in the cycle of the return, and with
+    // the return one cycle ahead of it. A trial that misses its cycle is run
+    // again with the delay it found.
+    start_trial(250, 1, 0, 1'b0, landed);
+    foreach (near_offsets[n])
+      for (int held = 252; held <= CREDIT_MAX; held++)
+        for (int amount = 0; amount < 16; amount++)
+          for (int attempt = 0; attempt < 3; attempt++) begin
+            start_trial(held, amount, near_offsets[n],
+                        (held == 255 && amount == 1) || (held == 252 && amount == 15), landed);
+            if (landed == near_offsets[n]) break;
+            start_delay -= landed - near_offsets[n];
+          end
+    foreach (same_cycle_seen[h, r]) begin
+      if (!same_cycle_seen[h][r])
+        fail($sformatf("bench: no return of %0d at held %0d in the cycle of a start", r, 252 + h));
+      if (!cycle_before_seen[h][r])
+        fail($sformatf("bench: no return of %0d at held %0d in the cycle before a start", r, 252 + h));
+    end
+
+    // two and three cycles ahead of the spend and one after, at the boundary
+    for (int held = 252; held <= CREDIT_MAX; held++)
+      for (int extra = 0; extra < 2; extra++)
+        foreach (far_offsets[i]) start_trial(held, 256 + extra - held, far_offsets[i], 1'b0, landed);
+
+    // CREDIT_LIMIT 0 pauses starts, never the count
+    overflow_reset();
+    set_limit(8'd0);
+    send_full_messages(2, 5);
+    grant_now(CREDIT_MAX);
+    snapshot_status("CREDIT_LIMIT 0 at 255 credits", 1'b0);
+    grant_now(15);
+    snapshot_status("CREDIT_LIMIT 0 and 15 credits past 255", 1'b1);
+    if (starts_since_reset != 0) fail("a message started under CREDIT_LIMIT 0");
+    since = starts_since_reset;
+    set_limit(8'd255);
+    measure_held(CREDIT_MAX, "after an overflow under CREDIT_LIMIT 0", since);
+
+    // Around the snapshot: a first trial finds the cycle taken, then the
+    // overflow moves across it one cycle at a time.
+    snapshot_trial(80, delay);
+    for (int offset = delay - 3; offset <= delay + 12; offset++) snapshot_trial(offset, landed);
+    snapshot_trial(-100, landed);
+    snapshot_trial(4, landed);
+    if (before_boundary == 0 || after_boundary == 0)
+      fail($sformatf("bench: overflow just before the cycle taken %0d times, in it %0d times",
+                     before_boundary, after_boundary));
+
+    // Core reset with the flag set: the ring keeps the snapshot, the next
+    // snapshot reads 0, and a new overflow shows again.
+    overflow_reset();
+    grant_now(CREDIT_MAX);
+    grant_now(1);
+    snapshot_status("overflow before a core reset", 1'b1);
+    overflow_reset();
+    read_status("after a core reset, before a snapshot", 1'b1);
+    snapshot_status("first snapshot after a core reset", 1'b0);
+    grant_now(CREDIT_MAX);
+    snapshot_status("255 credits after a core reset", 1'b0);
+    grant_now(1);
+    snapshot_status("overflow after a core reset", 1'b1);
+
+    // write and hops with the register at 1
+    ring_access(make_frame(1'b1, REG_STATUS, 32'h0), result, dropped);
+    if (dropped || result.done) fail("write to STATUS served");
+    read_status("after a write of 0", 1'b1);
+    for (int hops = 1; hops < 4; hops++) begin
+      ring_access(make_frame(1'b0, REG_STATUS, 32'h5555_0000, 2'(hops)), result, dropped);
+      if (dropped || result.done || result.data != 32'h5555_0000 || result.addr[7:6] != 2'(hops - 1))
+        fail($sformatf("read of STATUS at %0d hops served", hops));
+    end
+
+    // A snapshot requested during a core reset is served after it.
+    core_rst_n = 1'b0;
+    core_wait(2);
+    ring_write(REG_CONTROL, 32'h2);
+    core_wait(20);
+    core_rst_n = 1'b1;
+    wait_control(1);
+    read_status("snapshot requested during a core reset", 1'b0);
+    ring_read(REG_ROWS, data);
+    if (data != 0) fail($sformatf("ROWS %0d in a snapshot requested during a core reset", data));
+    wait_ready();
+
+    // Ring reset alone with the flag set: 0 until the next snapshot. A
+    // snapshot written during the reset is dropped.
+    grant_now(CREDIT_MAX);
+    grant_now(5);
+    snapshot_status("overflow before a ring reset", 1'b1);
+    ring_rst_n = 1'b0;
+    ring_wait(2);
+    id = ring_post(make_frame(1'b1, REG_CONTROL, 32'h2));
+    ring_collect(id, result, dropped);
+    if (!dropped) fail("SNAPSHOT write taken during a ring reset");
+    ring_wait(2);
+    ring_rst_n = 1'b1;
+    wait_ready();
+    ring_read(REG_CONTROL, data);
+    if (data[1]) fail("SNAPSHOT pending after a ring reset");
+    read_status("after a ring reset", 1'b0);
+    snapshot_status("first snapshot after a ring reset", 1'b1);
+
+    // a pending snapshot withdrawn by a ring reset
+    ring_write(REG_CONTROL, 32'h2);
+    ring_reset_pulse(ring_min_ns());
+    wait_ready();
+    read_status("snapshot withdrawn by a ring reset", 1'b0);
+    ring_read(REG_CONTROL, data);
+    if (data[1]) fail("SNAPSHOT pending after a ring reset");
+    snapshot_status("snapshot after the withdrawn one", 1'b1);
+
+    $display("credit overflow: %0d snapshots checked, %0d with the flag, %0d returns in the cycle of a start, start %0d cycles after msg_ready",
+             status_trials, status_set, same_cycle_trials, start_delay);
+
+    // a plain query to close the run
+    overflow_reset();
+    return_enable = 1'b1;
+    grant_pending += 100;
+    probe_query(0, 4);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2478,8 +2992,21 @@
              messages_started, messages_done, credits_held, credits_granted, flush_acks, flush_requests);
   endfunction
 
+  // The flag goes through a snapshot after everything that the run measures.
+  task automatic overflow_check();
+    bit [31:0] data;
+    snapshot();
+    ring_read(REG_STATUS, data);
+    $display("credit overflow: STATUS %08h at the end, %0d cycles with credits lost", data, overflow_cycles);
+    if (data != 32'(overflow_flag))
+      fail($sformatf("STATUS %08h at the end, credit overflow flag %0d", data, overflow_flag));
+    if (overflow_cycles != 0 && test_name != "credit_overflow")
+      fail($sformatf("bench: credits lost in %0d cycles of a run that grants no excess", overflow_cycles));
+  endtask
+
   task automatic finish_run();
     wait_quiet();
+    overflow_check();
     board.final_check();
     if (flush_pending) fail("ring flush never acknowledged");
     if (board.queries_checked < min_queries)
@@ -2497,25 +3024,28 @@
   initial begin
     foreach (reg_value[i]) reg_value[i] = reset_value(6'(i));
     ring_registers_reset();
-    ring_current.frame = '{default: 0};
-    ring_current.id    = 0;
-    ring_current.entry = 0;
-    ring_history[0]    = ring_current;
-    ring_history[1]    = ring_current;
-    row_current.data   = '0;
-    row_current.idle   = 0;
+    ring_current.frame      = '{default: 0};
+    ring_current.id         = 0;
+    ring_current.entry      = 0;
+    ring_current.core_entry = 0;
+    ring_history[0]         = ring_current;
+    ring_history[1]         = ring_current;
+    row_current.data        = '0;
+    row_current.idle        = 0;
     board = new();
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("spend_lead=%d", spend_lead));
     prng_state ^= 64'(seed) * 64'hD134_2543_DE82_EF95;
     void'(random32());
 
     check_hash();
     case (test_name)
-      "workload":     watchdog_ns = 60000.0;
-      "random":       watchdog_ns = 400000.0;
-      default:        watchdog_ns = 300000.0;
+      "workload":        watchdog_ns = 60000.0;
+      "random":          watchdog_ns = 400000.0;
+      "credit_overflow": watchdog_ns = 400000.0;
+      default:           watchdog_ns = 300000.0;
     endcase
     fork
       begin
@@ -2528,18 +3058,19 @@
     join_none
 
     case (test_name)
-      "workload":     test_workload();
-      "same_key":     test_same_key();
-      "set_conflict": test_set_conflict();
-      "seal":         test_seal();
-      "query_end":    test_query_end();
-      "credit":       test_credit();
-      "ring":         test_ring();
-      "reset_core":   test_reset_core();
-      "reset_ring":   test_reset_ring();
-      "reset_both":   test_reset_both();
-      "random":       test_random();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "workload":        test_workload();
+      "same_key":        test_same_key();
+      "set_conflict":    test_set_conflict();
+      "seal":            test_seal();
+      "query_end":       test_query_end();
+      "credit":          test_credit();
+      "ring":            test_ring();
+      "reset_core":      test_reset_core();
+      "reset_ring":      test_reset_ring();
+      "reset_both":      test_reset_both();
+      "random":          test_random();
+      "credit_overflow": test_credit_overflow();
+      default:           fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
diff -ruN a/tb/pagg_tb_pkg.sv b/tb/pagg_tb_pkg.sv
--- a/tb/pagg_tb_pkg.sv
+++ b/tb/pagg_tb_pkg.sv
@@ -35,6 +35,10 @@
   localparam bit [5:0] REG_EVICTIONS    = 6'h0B;
   localparam bit [5:0] REG_MESSAGES     = 6'h0C;
   localparam bit [5:0] REG_STALLS       = 6'h0D;
+  localparam bit [5:0] REG_STATUS       = 6'h0E;
+
+  // Counters 0x08 to 0x0D and STATUS, all loaded by one snapshot
+  localparam int SNAPSHOT_REGS = REG_STATUS - REG_ROWS + 1;
 
   localparam bit [31:0] RESET_SUM_LO       = 32'h8000_0000;
   localparam bit [31:0] RESET_SUM_HI       = 32'h0000_007F;
@@ -54,7 +58,7 @@
   endfunction
 
   function automatic bit readable(bit [5:0] index);
-    return index <= REG_CREDIT_LIMIT || (index >= REG_ROWS && index <= REG_STALLS);
+    return index <= REG_CREDIT_LIMIT || (index >= REG_ROWS && index <= REG_STATUS);
   endfunction
 
   function automatic bit [31:0] reset_value(bit [5:0] index);
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -23,7 +23,7 @@
 # One entry a run, as the sign-off configuration lists them
 TB_RUNS     = test=workload test=same_key test=set_conflict test=seal test=query_end \
               test=credit test=ring test=reset_core test=reset_ring test=reset_both \
-              test=random,seed=1 test=random,seed=2
+              test=random,seed=1 test=random,seed=2 test=credit_overflow
 TB_PERIOD   = 1.25
 TB_ARGS     = $$(echo "$(1)" | sed 's/^/+/; s/,/ +/g') +period_ns=$(TB_PERIOD)
 
