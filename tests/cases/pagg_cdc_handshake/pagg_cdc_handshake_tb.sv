// ============================================================================
// pagg_cdc_handshake_tb.sv : clock handshake under resets of either side
// ============================================================================

`timescale 1ns/1ps

module pagg_cdc_handshake_tb;

  realtime source_half = 5.0;
  realtime target_half = 0.625;
  logic    source_clk = 1'b0;
  logic    target_clk = 1'b0;
  logic    source_rst_n = 1'b0;
  logic    target_rst_n = 1'b0;
  logic    source_start = 1'b0;
  logic    source_idle;
  logic    source_done;
  logic    allow_bench = 1'b1;
  logic    settle_hold = 1'b0;
  logic    target_allow;
  logic    target_request;
  logic    target_complete;

  assign target_allow = allow_bench & !settle_hold;

  // The sweep moves the phase between the clocks by stretching one low
  // phase of the faster clock.
  realtime stretch = 0.0;

  initial begin
    forever begin
      #(source_half) source_clk = ~source_clk;
      if (!source_clk && source_half < target_half && stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      #(target_half) target_clk = ~target_clk;
      if (!target_clk && target_half < source_half && stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  pagg_cdc_handshake dut (.*);

  // ==========================================================================
  // Records
  // ==========================================================================

  // mode 0 has the ring ask and the core answer, mode 1 the reverse
  int      mode = 0;
  int      short_resets = 0;
  int      errors = 0;
  int      requests = 0;
  int      dones = 0;
  int      services = 0;
  int      services_this_request = 0;
  int      work_delay = 0;
  int      complete_countdown = -1;
  bit      outstanding = 1'b0;
  bit      reset_since_done = 1'b0;
  realtime request_rise = -1.0;
  realtime last_request_high = -1.0e9;
  realtime start_time = -1.0;
  realtime service_started = -1.0e9;
  realtime ack_service = -1.0e9;
  realtime last_source_reset = -1.0;
  bit      answered = 1'b0;
  bit      answer_exempt = 1'b0;
  realtime answered_at = -1.0;
  int      acknowledges = 0;
  realtime event_time[$];
  string   event_name[$];

  task automatic fail(input string text);
    $error("%s", text);
    foreach (event_time[i]) $display("  %0t %s", event_time[i], event_name[i]);
    errors++;
  endtask

  function automatic void note(input string name);
    event_time.push_back($realtime);
    event_name.push_back(name);
  endfunction

  always @(dut.request_q) begin
    if (dut.request_q) begin
      request_rise = $realtime;
      answered     = 1'b0;
    end else begin
      last_request_high = $realtime;
    end
    note(dut.request_q ? "request rises" : "request falls");
  end

  // The service behind each acknowledge
  always @(dut.acknowledge_q) begin
    if (dut.acknowledge_q) begin
      ack_service = service_started;
      answered    = 1'b1;
      answered_at = $realtime;
      acknowledges++;
    end
    note(dut.acknowledge_q ? "acknowledge rises" : "acknowledge falls");
  end

  // A reset of the asking side can withdraw a request and raise the next
  // one before the answering side has seen the gap, which the answering
  // side may then serve more than once. Such requests are exempt until
  // every stage of both crossings is low again.
  always @(posedge source_clk or posedge target_clk) begin
    if (!dut.request_q && !dut.u_sync_request.stage1_q && !dut.request_seen &&
        !dut.acknowledge_q && !dut.u_sync_acknowledge.stage1_q && !dut.acknowledge_seen)
      answer_exempt = 1'b0;
  end

  always @(source_rst_n) note(source_rst_n ? "source reset ends" : "source reset");
  always @(target_rst_n) note(target_rst_n ? "target reset ends" : "target reset");
  always @(target_allow) note(target_allow ? "allowed" : "not allowed");

  // ==========================================================================
  // Requesting side
  // ==========================================================================

  // A done answers a service of this request. When the core asks, a service
  // of a request that its reset withdrew may answer, which still follows
  // that reset and so still brings a transfer after it.
  always @(posedge source_clk) begin
    if (source_rst_n && source_start && source_idle) begin
      start_time  = $realtime;
      outstanding = 1'b1;
      requests++;
    end
    if (source_rst_n && source_done) begin
      dones++;
      if (!(ack_service > start_time) &&
          !(mode == 1 && last_source_reset >= 0 && ack_service > last_source_reset))
        fail($sformatf("done at %0t answers a service from %0t, request from %0t", $realtime, ack_service, start_time));
      if (!reset_since_done && (mode == 0 ? services_this_request != 1 : services_this_request == 0))
        fail($sformatf("request from %0t served %0d times without a reset", start_time, services_this_request));
      services_this_request = 0;
      reset_since_done      = 1'b0;
      outstanding           = 1'b0;
      event_time.delete();
      event_name.delete();
    end
    if (!source_rst_n) outstanding = 1'b0;
  end

  // ==========================================================================
  // Answering side
  // ==========================================================================

  always @(posedge target_clk) begin
    if (target_rst_n && target_request) begin
      services++;
      services_this_request++;
      service_started = $realtime;
      if (!target_allow) fail("service while not allowed");
      if (answered && !answer_exempt)
        fail($sformatf("request from %0t answered at %0t served again", request_rise, answered_at));
      if (request_rise < 0) fail("service before any request");
      // the request is up, or fell within the synchronizer's delay
      if (!(dut.request_q || $realtime - last_request_high <= 6 * target_half + 0.01))
        fail($sformatf("service at %0t with no request since %0t", $realtime, last_request_high));
    end
  end

  // Work done at once or some cycles later
  assign target_complete = (target_request && work_delay == 0) || complete_countdown == 0;

  always @(posedge target_clk) begin
    if (!target_rst_n) begin
      complete_countdown <= -1;
    end else if (target_request && work_delay != 0) begin
      complete_countdown <= work_delay - 1;
    end else if (complete_countdown >= 0) begin
      complete_countdown <= complete_countdown - 1;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Ring side three cycles or more behind its synchronizer, core side eight
  function automatic int slow_length();
    return short_resets ? $urandom_range(1, 6) : $urandom_range(3, 6);
  endfunction

  function automatic int fast_length();
    return short_resets ? $urandom_range(1, 20) : $urandom_range(8, 20);
  endfunction

  task automatic source_reset();
    reset_since_done = 1'b1;
    @(negedge source_clk);
    source_rst_n  = 1'b0;
    answer_exempt = 1'b1;
    last_source_reset = $realtime;
    repeat (mode == 0 ? slow_length() : fast_length()) @(negedge source_clk);
    source_rst_n = 1'b1;
  endtask

  // The top serves the ring again only after the reload
  task automatic settle();
    if (mode == 0) begin
      settle_hold = 1'b1;
      repeat (4) @(negedge source_clk);
      settle_hold = 1'b0;
    end
  endtask

  task automatic target_reset_for(int length);
    reset_since_done = 1'b1;
    target_rst_n = 1'b0;
    repeat (length) @(negedge target_clk);
    target_rst_n = 1'b1;
    settle();
  endtask

  task automatic target_reset();
    @(negedge target_clk);
    target_reset_for(mode == 0 ? fast_length() : slow_length());
  endtask

  // A ring reset as the core sees it: the ring side resets, the core side
  // stops answering for a while
  task automatic ring_reset_seen();
    reset_since_done = 1'b1;
    fork
      source_reset();
      begin
        repeat (2) @(negedge target_clk);
        allow_bench = 1'b0;
      end
    join
    repeat ($urandom_range(0, 3)) @(negedge target_clk);
    allow_bench = 1'b1;
    settle();
  endtask

  // Without resets every request is done in bounded time
  task automatic wait_done(input realtime limit);
    realtime start;
    start = $realtime;
    while (outstanding && $realtime - start < limit) @(posedge source_clk);
    if (outstanding) fail($sformatf("request from %0t not done after %0t", start_time, limit));
  endtask

  // ==========================================================================
  // Random requests and resets
  // ==========================================================================

  task automatic random_requests();
    // Plain requests; only the ring's requests (flush) take long
    for (int i = 0; i < 50; i++) begin
      work_delay = (mode == 0 && $urandom_range(3) == 0) ? $urandom_range(40) : 0;
      @(negedge source_clk);
      source_start = 1'b1;
      @(negedge source_clk);
      source_start = 1'b0;
      wait_done(2000);
    end

    // Requests with a reset of either side or both at a random point
    for (int i = 0; i < 3000; i++) begin
      work_delay = (mode == 0 && $urandom_range(2) == 0) ? $urandom_range(60) : 0;
      fork
        begin
          repeat ($urandom_range(30)) @(negedge source_clk);
          source_start = 1'b1;
          repeat ($urandom_range(1, 40)) @(negedge source_clk);
          source_start = 1'b0;
        end
        begin
          case ($urandom_range(5))
            0: begin
              repeat ($urandom_range(60)) @(negedge source_clk);
              source_reset();
            end
            1: begin
              repeat ($urandom_range(400)) @(negedge target_clk);
              target_reset();
            end
            2: begin
              repeat ($urandom_range(60)) @(negedge source_clk);
              fork
                source_reset();
                target_reset();
              join
            end
            3: begin
              repeat ($urandom_range(60)) @(negedge source_clk);
              ring_reset_seen();
            end
            default: ;
          endcase
        end
      join
      wait_done(4000);
    end
  endtask

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  // Phase of the handshake when the answering side's reset falls
  typedef enum int {BEFORE_SEEN, SEEN, WORKING, ANSWERED, DROPPED, FINISHED, PHASES} phase_t;
  string   phase_name [PHASES] = '{"before the request is seen", "request seen", "work under way",
                                   "acknowledge up", "request dropped", "acknowledge down"};
  int      sweep_trials = 0;

  function automatic phase_t handshake_phase(int first_request, int first_done);
    if (dones == first_done) begin
      if (dut.acknowledge_q) return ANSWERED;
      if (dut.busy_q) return WORKING;
      if (dut.request_seen) return SEEN;
      return BEFORE_SEEN;
    end
    if (dut.acknowledge_q && requests == first_request + 1) return DROPPED;
    return FINISHED;
  endfunction

  task automatic wait_quiet(input realtime limit);
    realtime start = $realtime;
    while (!(source_idle && !dut.request_q && !dut.acknowledge_q && !dut.busy_q && !dut.request_seen)) begin
      if ($realtime - start > limit) begin
        fail($sformatf("handshake not idle %0t after the request from %0t", limit, start_time));
        return;
      end
      @(posedge source_clk);
    end
  endtask

  // Two requests back to back, with the answering side's reset falling
  // offset answering-clock cycles after the first request rises. Each must
  // be answered exactly once and done in bounded time.
  task automatic sweep_trial(int offset, int length, output phase_t phase);
    int first_request = requests;
    int first_done    = dones;
    int first_ack     = acknowledges;

    phase = BEFORE_SEEN;
    wait_quiet(4000);
    @(negedge source_clk);
    source_start = 1'b1;
    fork
      begin
        realtime start = $realtime;
        while (requests < first_request + 2 && $realtime - start < 4000) @(negedge source_clk);
        source_start = 1'b0;
      end
      begin
        @(posedge dut.request_q);
        repeat (offset + 1) @(negedge target_clk);
        phase = handshake_phase(first_request, first_done);
        target_reset_for(length);
      end
    join
    wait_done(4000);
    wait_quiet(4000);
    sweep_trials++;
    if (requests != first_request + 2 || dones != first_done + 2)
      fail($sformatf("reset %0d cycles after a request: %0d requests, %0d done", offset,
                     requests - first_request, dones - first_done));
    if (acknowledges != first_ack + 2)
      fail($sformatf("reset %0d cycles after a request (%s): %0d acknowledges for two requests",
                     offset, phase_name[phase], acknowledges - first_ack));
  endtask

  // Every answering-clock cycle from before the request is seen to after
  // it has dropped, at each clock phase, for one reset length
  task automatic sweep(int length, int delay, int phases);
    phase_t phase;
    int     local_count [PHASES];
    realtime fast_period = 2.0 * (mode == 0 ? target_half : source_half);

    work_delay = delay;
    local_count = '{default: 0};
    for (int p = 0; p < phases; p++) begin
      int past = 0;
      stretch = p == 0 ? 0.0 : fast_period / phases;
      repeat (2) @(negedge source_clk);
      for (int offset = 0; past < 3 && offset < 400; offset++) begin
        sweep_trial(offset, length, phase);
        local_count[phase]++;
        past = phase == FINISHED ? past + 1 : 0;
      end
      if (past < 3) fail($sformatf("reset of %0d cycles: sweep never passed the end of the handshake", length));
    end
    $display("sweep, reset of %0d cycles, completion after %0d cycles: %0d before seen, %0d seen, %0d working, %0d acknowledged, %0d dropped, %0d after",
             length, delay, local_count[BEFORE_SEEN], local_count[SEEN], local_count[WORKING],
             local_count[ANSWERED], local_count[DROPPED], local_count[FINISHED]);
    // When the core asks, it sees the acknowledge within two of its cycles,
    // before the next falling ring edge.
    for (int i = 0; i < PHASES; i++)
      if (local_count[i] == 0 && !(i == WORKING && delay == 0) && !(i == ANSWERED && mode == 1))
        fail($sformatf("reset of %0d cycles: no reset %s", length, phase_name[i]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    int seed;
    int random_run;
    int sweep_run;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", random_run)) random_run = 1;
    if (!$value$plusargs("sweep=%d", sweep_run)) sweep_run = 1;
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("short_resets=%d", short_resets));
    void'($urandom(seed));
    if (mode == 1) begin
      source_half = 0.625;
      target_half = 5.0;
    end
    repeat (4) @(posedge source_clk);
    repeat (4) @(posedge target_clk);
    source_rst_n = 1'b1;
    target_rst_n = 1'b1;

    if (random_run != 0) begin
      random_requests();
      if (requests < 1000 || dones < 1000) fail("too few transfers");
    end

    // Answering side reset at every cycle of a handshake
    if (sweep_run != 0) begin
      if (mode == 0) begin
        sweep(8, 0, 8);
        sweep(40, 0, 8);
        sweep(8, 24, 8);
        sweep(40, 24, 8);
      end else begin
        sweep(3, 0, 8);
        sweep(8, 0, 8);
      end
      if (sweep_trials < 100) fail("too few sweep trials");
    end

    $display("requests %0d, done %0d, services %0d, sweep trials %0d, errors %0d",
             requests, dones, services, sweep_trials, errors);
    if (random_run == 0 && sweep_run == 0) fail("nothing run");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
