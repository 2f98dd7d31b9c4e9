diff --git a/tests/cases/pagg_cdc_handshake/README.rst b/tests/cases/pagg_cdc_handshake/README.rst
index 6f0d57b..3ae7ce1 100644
--- a/tests/cases/pagg_cdc_handshake/README.rst
+++ b/tests/cases/pagg_cdc_handshake/README.rst
@@ -19,6 +19,32 @@ synchronizer (three ring cycles, eight core cycles). In mode 0 the answering
 side serves nothing for four ring cycles after its reset, as the top waits
 for the reload. It ends with ``BENCH PASS`` or ``BENCH FAIL``.
 
+After the random requests, a deterministic sweep resets the answering side
+alone. Each trial raises two requests back to back, and the reset falls a
+given number of answering-clock cycles after the first request rises, from
+before the request is seen until three trials after its acknowledge has
+fallen. Every such offset is run at eight phases between the clocks, moved
+by one eighth of the faster clock's period at a time. The sweeps are listed
+in the following table.
+
+======  ==================================  ======================  ==================
+Mode    Instance                            Completion              Reset lengths
+======  ==================================  ======================  ==================
+0       snapshot, configuration transfer    in the cycle of the     8 and 40 core
+                                            request                 cycles
+0       ring flush                          24 core cycles later    8 and 40 core
+                                                                    cycles
+1       configuration reload                in the cycle of the     3 and 8 ring
+                                            request                 cycles
+======  ==================================  ======================  ==================
+
+Each sweep prints how many resets fell in each phase of the first
+handshake: before the request is seen, with the request seen, with work
+under way, with the acknowledge up, after the request dropped, and after
+the acknowledge fell. Every phase must be reached, except work under way
+without a delayed completion and, in mode 1, the acknowledge up, which the
+core sees within two of its cycles and so before the next falling ring edge.
+
 2. Running
 ==========
 
@@ -31,7 +57,15 @@ With Verilator:
     build/handshake_tb/Vpagg_cdc_handshake_tb +seed=1 +mode=0
     build/handshake_tb/Vpagg_cdc_handshake_tb +seed=1 +mode=1
 
-``+short_resets=1`` allows resets shorter than the minimum.
+``+short_resets=1`` allows resets shorter than the minimum. ``+random=0``
+skips the random requests and ``+sweep=0`` skips the sweep. Both run by
+default.
+
+A handshake whose answering side drops its acknowledge at its reset, as
+release 1.3's does, fails the mode 0 sweep with ``served again`` and
+``3 acknowledges for two requests``, and the random requests of mode 0 with
+``served again``. Mode 1 cannot show that fault, because the core sees the
+ring's acknowledge before a ring reset can take it away.
 
 3. Checks
 =========
@@ -48,6 +82,14 @@ Own answer                  a done answers a service that began after its
                             reset)
 One service                 without a reset since the last done, a request is
                             served exactly once (mode 1: at least once)
+Answered once               a request whose acknowledge has risen is not
+                            served again, also through a reset of the
+                            answering side, unless a reset of the asking
+                            side has left a stage of either crossing high
+One acknowledge             in the sweep, two requests raise exactly two
+                            acknowledges
+Idle                        in the sweep, every stage of the handshake is low
+                            within 4 us of the second request
 Allowed                     no service while the answering side is held off
 Progress                    every request is done within 4 us once resets end
 ==========================  ==================================================
diff --git a/tests/cases/pagg_cdc_handshake/pagg_cdc_handshake_tb.sv b/tests/cases/pagg_cdc_handshake/pagg_cdc_handshake_tb.sv
index 2beb107..8b8885a 100644
--- a/tests/cases/pagg_cdc_handshake/pagg_cdc_handshake_tb.sv
+++ b/tests/cases/pagg_cdc_handshake/pagg_cdc_handshake_tb.sv
@@ -23,13 +23,29 @@ module pagg_cdc_handshake_tb;
 
   assign target_allow = allow_bench & !settle_hold;
 
+  // The sweep moves the phase between the clocks by stretching one low
+  // phase of the faster clock.
+  realtime stretch = 0.0;
+
   initial begin
-    forever #(source_half) source_clk = ~source_clk;
+    forever begin
+      #(source_half) source_clk = ~source_clk;
+      if (!source_clk && source_half < target_half && stretch > 0.0) begin
+        #(stretch);
+        stretch = 0.0;
+      end
+    end
   end
 
   initial begin
     #0.37;
-    forever #(target_half) target_clk = ~target_clk;
+    forever begin
+      #(target_half) target_clk = ~target_clk;
+      if (!target_clk && target_half < source_half && stretch > 0.0) begin
+        #(stretch);
+        stretch = 0.0;
+      end
+    end
   end
 
   pagg_cdc_handshake dut (.*);
@@ -56,6 +72,10 @@ module pagg_cdc_handshake_tb;
   realtime service_started = -1.0e9;
   realtime ack_service = -1.0e9;
   realtime last_source_reset = -1.0;
+  bit      answered = 1'b0;
+  bit      answer_exempt = 1'b0;
+  realtime answered_at = -1.0;
+  int      acknowledges = 0;
   realtime event_time[$];
   string   event_name[$];
 
@@ -73,6 +93,7 @@ module pagg_cdc_handshake_tb;
   always @(dut.request_q) begin
     if (dut.request_q) begin
       request_rise = $realtime;
+      answered     = 1'b0;
     end else begin
       last_request_high = $realtime;
     end
@@ -81,10 +102,25 @@ module pagg_cdc_handshake_tb;
 
   // The service behind each acknowledge
   always @(dut.acknowledge_q) begin
-    if (dut.acknowledge_q) ack_service = service_started;
+    if (dut.acknowledge_q) begin
+      ack_service = service_started;
+      answered    = 1'b1;
+      answered_at = $realtime;
+      acknowledges++;
+    end
     note(dut.acknowledge_q ? "acknowledge rises" : "acknowledge falls");
   end
 
+  // A reset of the asking side can withdraw a request and raise the next
+  // one before the answering side has seen the gap, which the answering
+  // side may then serve more than once. Such requests are exempt until
+  // every stage of both crossings is low again.
+  always @(posedge source_clk or posedge target_clk) begin
+    if (!dut.request_q && !dut.u_sync_request.stage1_q && !dut.request_seen &&
+        !dut.acknowledge_q && !dut.u_sync_acknowledge.stage1_q && !dut.acknowledge_seen)
+      answer_exempt = 1'b0;
+  end
+
   always @(source_rst_n) note(source_rst_n ? "source reset ends" : "source reset");
   always @(target_rst_n) note(target_rst_n ? "target reset ends" : "target reset");
   always @(target_allow) note(target_allow ? "allowed" : "not allowed");
@@ -128,6 +164,8 @@ module pagg_cdc_handshake_tb;
       services_this_request++;
       service_started = $realtime;
       if (!target_allow) fail("service while not allowed");
+      if (answered && !answer_exempt)
+        fail($sformatf("request from %0t answered at %0t served again", request_rise, answered_at));
       if (request_rise < 0) fail("service before any request");
       // the request is up, or fell within the synchronizer's delay
       if (!(dut.request_q || $realtime - last_request_high <= 6 * target_half + 0.01))
@@ -164,7 +202,8 @@ module pagg_cdc_handshake_tb;
   task automatic source_reset();
     reset_since_done = 1'b1;
     @(negedge source_clk);
-    source_rst_n = 1'b0;
+    source_rst_n  = 1'b0;
+    answer_exempt = 1'b1;
     last_source_reset = $realtime;
     repeat (mode == 0 ? slow_length() : fast_length()) @(negedge source_clk);
     source_rst_n = 1'b1;
@@ -179,15 +218,19 @@ module pagg_cdc_handshake_tb;
     end
   endtask
 
-  task automatic target_reset();
+  task automatic target_reset_for(int length);
     reset_since_done = 1'b1;
-    @(negedge target_clk);
     target_rst_n = 1'b0;
-    repeat (mode == 0 ? fast_length() : slow_length()) @(negedge target_clk);
+    repeat (length) @(negedge target_clk);
     target_rst_n = 1'b1;
     settle();
   endtask
 
+  task automatic target_reset();
+    @(negedge target_clk);
+    target_reset_for(mode == 0 ? fast_length() : slow_length());
+  endtask
+
   // A ring reset as the core sees it: the ring side resets, the core side
   // stops answering for a while
   task automatic ring_reset_seen();
@@ -213,24 +256,10 @@ module pagg_cdc_handshake_tb;
   endtask
 
   // ==========================================================================
-  // Runs
+  // Random requests and resets
   // ==========================================================================
 
-  initial begin
-    int seed;
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    void'($value$plusargs("mode=%d", mode));
-    void'($value$plusargs("short_resets=%d", short_resets));
-    void'($urandom(seed));
-    if (mode == 1) begin
-      source_half = 0.625;
-      target_half = 5.0;
-    end
-    repeat (4) @(posedge source_clk);
-    repeat (4) @(posedge target_clk);
-    source_rst_n = 1'b1;
-    target_rst_n = 1'b1;
-
+  task automatic random_requests();
     // Plain requests; only the ring's requests (flush) take long
     for (int i = 0; i < 50; i++) begin
       work_delay = (mode == 0 && $urandom_range(3) == 0) ? $urandom_range(40) : 0;
@@ -278,9 +307,151 @@ module pagg_cdc_handshake_tb;
       join
       wait_done(4000);
     end
+  endtask
+
+  // ==========================================================================
+  // Reset sweep
+  // ==========================================================================
+
+  // Phase of the handshake when the answering side's reset falls
+  typedef enum int {BEFORE_SEEN, SEEN, WORKING, ANSWERED, DROPPED, FINISHED, PHASES} phase_t;
+  string   phase_name [PHASES] = '{"before the request is seen", "request seen", "work under way",
+                                   "acknowledge up", "request dropped", "acknowledge down"};
+  int      sweep_trials = 0;
+
+  function automatic phase_t handshake_phase(int first_request, int first_done);
+    if (dones == first_done) begin
+      if (dut.acknowledge_q) return ANSWERED;
+      if (dut.busy_q) return WORKING;
+      if (dut.request_seen) return SEEN;
+      return BEFORE_SEEN;
+    end
+    if (dut.acknowledge_q && requests == first_request + 1) return DROPPED;
+    return FINISHED;
+  endfunction
+
+  task automatic wait_quiet(input realtime limit);
+    realtime start = $realtime;
+    while (!(source_idle && !dut.request_q && !dut.acknowledge_q && !dut.busy_q && !dut.request_seen)) begin
+      if ($realtime - start > limit) begin
+        fail($sformatf("handshake not idle %0t after the request from %0t", limit, start_time));
+        return;
+      end
+      @(posedge source_clk);
+    end
+  endtask
+
+  // Two requests back to back, with the answering side's reset falling
+  // offset answering-clock cycles after the first request rises. Each must
+  // be answered exactly once and done in bounded time.
+  task automatic sweep_trial(int offset, int length, output phase_t phase);
+    int first_request = requests;
+    int first_done    = dones;
+    int first_ack     = acknowledges;
+
+    phase = BEFORE_SEEN;
+    wait_quiet(4000);
+    @(negedge source_clk);
+    source_start = 1'b1;
+    fork
+      begin
+        realtime start = $realtime;
+        while (requests < first_request + 2 && $realtime - start < 4000) @(negedge source_clk);
+        source_start = 1'b0;
+      end
+      begin
+        @(posedge dut.request_q);
+        repeat (offset + 1) @(negedge target_clk);
+        phase = handshake_phase(first_request, first_done);
+        target_reset_for(length);
+      end
+    join
+    wait_done(4000);
+    wait_quiet(4000);
+    sweep_trials++;
+    if (requests != first_request + 2 || dones != first_done + 2)
+      fail($sformatf("reset %0d cycles after a request: %0d requests, %0d done", offset,
+                     requests - first_request, dones - first_done));
+    if (acknowledges != first_ack + 2)
+      fail($sformatf("reset %0d cycles after a request (%s): %0d acknowledges for two requests",
+                     offset, phase_name[phase], acknowledges - first_ack));
+  endtask
+
+  // Every answering-clock cycle from before the request is seen to after
+  // it has dropped, at each clock phase, for one reset length
+  task automatic sweep(int length, int delay, int phases);
+    phase_t phase;
+    int     local_count [PHASES];
+    realtime fast_period = 2.0 * (mode == 0 ? target_half : source_half);
+
+    work_delay = delay;
+    local_count = '{default: 0};
+    for (int p = 0; p < phases; p++) begin
+      int past = 0;
+      stretch = p == 0 ? 0.0 : fast_period / phases;
+      repeat (2) @(negedge source_clk);
+      for (int offset = 0; past < 3 && offset < 400; offset++) begin
+        sweep_trial(offset, length, phase);
+        local_count[phase]++;
+        past = phase == FINISHED ? past + 1 : 0;
+      end
+      if (past < 3) fail($sformatf("reset of %0d cycles: sweep never passed the end of the handshake", length));
+    end
+    $display("sweep, reset of %0d cycles, completion after %0d cycles: %0d before seen, %0d seen, %0d working, %0d acknowledged, %0d dropped, %0d after",
+             length, delay, local_count[BEFORE_SEEN], local_count[SEEN], local_count[WORKING],
+             local_count[ANSWERED], local_count[DROPPED], local_count[FINISHED]);
+    // When the core asks, it sees the acknowledge within two of its cycles,
+    // before the next falling ring edge.
+    for (int i = 0; i < PHASES; i++)
+      if (local_count[i] == 0 && !(i == WORKING && delay == 0) && !(i == ANSWERED && mode == 1))
+        fail($sformatf("reset of %0d cycles: no reset %s", length, phase_name[i]));
+  endtask
+
+  // ==========================================================================
+  // Runs
+  // ==========================================================================
+
+  initial begin
+    int seed;
+    int random_run;
+    int sweep_run;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("random=%d", random_run)) random_run = 1;
+    if (!$value$plusargs("sweep=%d", sweep_run)) sweep_run = 1;
+    void'($value$plusargs("mode=%d", mode));
+    void'($value$plusargs("short_resets=%d", short_resets));
+    void'($urandom(seed));
+    if (mode == 1) begin
+      source_half = 0.625;
+      target_half = 5.0;
+    end
+    repeat (4) @(posedge source_clk);
+    repeat (4) @(posedge target_clk);
+    source_rst_n = 1'b1;
+    target_rst_n = 1'b1;
+
+    if (random_run != 0) begin
+      random_requests();
+      if (requests < 1000 || dones < 1000) fail("too few transfers");
+    end
+
+    // Answering side reset at every cycle of a handshake
+    if (sweep_run != 0) begin
+      if (mode == 0) begin
+        sweep(8, 0, 8);
+        sweep(40, 0, 8);
+        sweep(8, 24, 8);
+        sweep(40, 24, 8);
+      end else begin
+        sweep(3, 0, 8);
+        sweep(8, 0, 8);
+      end
+      if (sweep_trials < 100) fail("too few sweep trials");
+    end
 
-    $display("requests %0d, done %0d, services %0d, errors %0d", requests, dones, services, errors);
-    if (requests < 1000 || dones < 1000) fail("too few transfers");
+    $display("requests %0d, done %0d, services %0d, sweep trials %0d, errors %0d",
+             requests, dones, services, sweep_trials, errors);
+    if (random_run == 0 && sweep_run == 0) fail("nothing run");
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
