// ============================================================================
// pagg_packer_tb.sv : self-checking unit testbench of the packer
// ============================================================================

`timescale 1ns / 1ps

module pagg_packer_tb;

  import pagg_pkg::*;
  import pagg_packer_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int  WATCHDOG  = 400000;
  localparam int  DRAIN_CYCLES_MAX = 180;

  typedef struct packed {
    logic               marker;
    logic               ring;
    logic [KEY_W-1:0]   key;
    logic [SUM_W-1:0]   sum;
    logic [COUNT_W-1:0] count;
    logic [DEST_W-1:0]  dest;
  } item_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   scan_en;
  logic [SLICES-1:0]      evict_valid;
  logic [SLICES-1:0]      evict_done;
  logic [SLICES-1:0]      evict_flush;
  logic [SLICES*64-1:0]   evict_key;
  logic [SLICES*40-1:0]   evict_sum;
  logic [SLICES*17-1:0]   evict_count;
  logic [SLICES*6-1:0]    evict_dest;
  logic [SLICES-1:0]      evict_credit;
  logic [7:0]             credit_limit;
  logic                   credit_valid;
  logic [3:0]             credit_count;
  logic                   msg_valid;
  logic                   msg_ready;
  logic [511:0]           msg_data;
  logic                   msg_first;
  logic                   msg_last;
  logic                   flush_complete;
  logic                   message_started;
  logic                   stall_cycle;
  logic                   credit_overflow;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  pagg_packer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .evict_valid     (evict_valid),
    .evict_done      (evict_done),
    .evict_flush     (evict_flush),
    .evict_key       (evict_key),
    .evict_sum       (evict_sum),
    .evict_count     (evict_count),
    .evict_dest      (evict_dest),
    .evict_credit    (evict_credit),
    .credit_limit    (credit_limit),
    .credit_valid    (credit_valid),
    .credit_count    (credit_count),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_data        (msg_data),
    .msg_first       (msg_first),
    .msg_last        (msg_last),
    .flush_complete  (flush_complete),
    .message_started (message_started),
    .stall_cycle     (stall_cycle),
    .credit_overflow (credit_overflow)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  int          errors = 0;
  item_t       stream_items [SLICES][$];
  int          stream_scope [SLICES];
  int          stream_seq   [SLICES];
  int          send_pct     [SLICES];
  bit          flush_ring   [$];
  int          sent_in_scope [int];
  int          total_sent;

  logic [DEST_W-1:0]  expect_dest  [logic [KEY_W-1:0]];
  logic [SUM_W-1:0]   expect_sum   [logic [KEY_W-1:0]];
  logic [COUNT_W-1:0] expect_count [logic [KEY_W-1:0]];
  bit                 received     [logic [KEY_W-1:0]];
  int                 last_seq     [int];

  int          ready_pct;
  int          grant_budget;
  int          grant_exact;
  int          granted_total;
  int          headers_presented;
  int          excess_max;
  int          announced_total;
  int          received_total;
  int          started_pulses;
  int          complete_pulses;
  int          stall_pulses;
  int          ready_stalls;
  int          next_flush;
  int          header_only_count;
  int          full_messages;
  bit          ring_close_pending;
  bit          check_streaming;
  int          message_cycles;

  // Current message at the port
  bit          in_message;
  int          message_dest;
  int          message_entries;
  bit          message_eoq;
  int          message_beat;
  int          message_beats;
  int          message_scope;
  int          partial_scope;
  int          partial_dest;

  // Previous cycle at the port
  bit           held_before;
  logic [511:0] held_data;
  logic         held_first;
  logic         held_last;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic int sent_through(int flush);
    int total = 0;
    for (int f = 0; f <= flush; f++) begin
      if (sent_in_scope.exists(f)) begin
        total += sent_in_scope[f];
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Stimulus generators
  // ==========================================================================

  function automatic logic [KEY_W-1:0] make_key(int stream, int scope, int seq);
    return {8'hA0 + 8'(stream), 24'(scope), 32'(seq)};
  endfunction

  task automatic add_entry(int stream, int dest);
    item_t item;
    item.marker = 1'b0;
    item.ring   = 1'b0;
    item.key    = make_key(stream, stream_scope[stream], stream_seq[stream]);
    item.sum    = SUM_W'({$urandom, $urandom});
    item.count  = COUNT_W'($urandom);
    item.dest   = DEST_W'(dest);
    stream_seq[stream]++;
    expect_dest[item.key]  = item.dest;
    expect_sum[item.key]   = item.sum;
    expect_count[item.key] = item.count;
    if (sent_in_scope.exists(stream_scope[stream])) begin
      sent_in_scope[stream_scope[stream]]++;
    end else begin
      sent_in_scope[stream_scope[stream]] = 1;
    end
    total_sent++;
    stream_items[stream].push_back(item);
  endtask

  task automatic add_entries(int stream, int count, int dest_low, int dest_high);
    for (int i = 0; i < count; i++) begin
      add_entry(stream, $urandom_range(dest_high, dest_low));
    end
  endtask

  // Every slice sees the same marker sequence, as the ingress inserts each
  // marker into all four input queues.
  task automatic add_marker(int stream, bit ring);
    item_t item;
    item        = '0;
    item.marker = 1'b1;
    item.ring   = ring;
    stream_scope[stream]++;
    if (stream_scope[stream] > flush_ring.size()) begin
      flush_ring.push_back(ring);
    end else if (flush_ring[stream_scope[stream] - 1] != ring) begin
      fail("testbench marker sequences differ between streams");
    end
    stream_items[stream].push_back(item);
  endtask

  task automatic add_marker_all(bit ring);
    for (int s = 0; s < SLICES; s++) begin
      add_marker(s, ring);
    end
  endtask

  // ==========================================================================
  // Slice models
  // ==========================================================================

  int slice_credit [SLICES];

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        slice_credit[s] = EVICT_CREDITS;
        evict_valid[s] <= 1'b0;
      end else begin
        if (evict_credit[s]) begin
          slice_credit[s]++;
        end
        if (slice_credit[s] > EVICT_CREDITS) begin
          fail($sformatf("slice %0d got more credits back than it spent", s));
        end
        if (slice_credit[s] > 0 && stream_items[s].size() > 0 && $urandom_range(99) < send_pct[s]) begin
          item_t item;
          item = stream_items[s].pop_front();
          slice_credit[s]--;
          evict_valid[s]                       <= 1'b1;
          evict_done[s]                        <= item.marker;
          evict_flush[s]                       <= item.ring;
          evict_key[KEY_W*s +: KEY_W]          <= item.key;
          evict_sum[SUM_W*s +: SUM_W]          <= item.sum;
          evict_count[COUNT_W*s +: COUNT_W]    <= item.count;
          evict_dest[DEST_W*s +: DEST_W]       <= item.dest;
        end else begin
          // Idle beats carry junk that must be ignored
          evict_valid[s]                       <= 1'b0;
          evict_done[s]                        <= 1'($urandom);
          evict_flush[s]                       <= 1'($urandom);
          evict_key[KEY_W*s +: KEY_W]          <= {$urandom, $urandom};
          evict_sum[SUM_W*s +: SUM_W]          <= SUM_W'({$urandom, $urandom});
          evict_count[COUNT_W*s +: COUNT_W]    <= COUNT_W'($urandom);
          evict_dest[DEST_W*s +: DEST_W]       <= DEST_W'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // Transport model
  // ==========================================================================

  always @(posedge clk) begin
    msg_ready <= $urandom_range(99) < ready_pct;
    if (rst_n && grant_exact > 0) begin
      granted_total += grant_exact;
      credit_valid  <= 1'b1;
      credit_count  <= 4'(grant_exact);
      grant_exact    = 0;
    end else if (rst_n && grant_budget > 0 && $urandom_range(1) == 1) begin
      int grant;
      grant = $urandom_range(15, 1);
      if (grant > grant_budget) begin
        grant = grant_budget;
      end
      grant_budget  -= grant;
      granted_total += grant;
      credit_valid  <= 1'b1;
      credit_count  <= 4'(grant);
    end else begin
      credit_valid <= 1'b0;
      credit_count <= 4'($urandom);
    end
  end

  // ==========================================================================
  // Message monitor
  // ==========================================================================

  task automatic close_flush(string cause);
    if (next_flush >= flush_ring.size()) begin
      fail($sformatf("%s with no flush outstanding", cause));
    end
    next_flush++;
  endtask

  task automatic take_header();
    message_dest    = int'(msg_data[HDR_DEST_LSB +: DEST_W]);
    message_entries = int'(msg_data[HDR_COUNT_LSB +: FILL_W]);
    message_eoq     = msg_data[HDR_EOQ_BIT];
    message_beat    = 0;
    message_beats   = (message_entries + BANKS - 1) / BANKS;
    message_scope   = -1;
    if (!msg_first) begin
      fail("a message begins without msg_first");
    end
    if ((msg_data & ~(512'h3F | (512'h1F << HDR_COUNT_LSB) | (512'h1 << HDR_EOQ_BIT))) != '0) begin
      fail("header has bits set outside its fields");
    end
    if (message_entries > DEST_SLOTS) begin
      fail($sformatf("header count %0d", message_entries));
    end
    if (msg_last != (message_entries == 0)) begin
      fail("msg_last wrong on a header");
    end
    if (message_entries == 0 && (!message_eoq || message_dest != 0)) begin
      fail("a header-only message is not dest 0 with end of query");
    end
    in_message = message_entries != 0;
    if (message_entries == 0) begin
      header_only_count++;
      end_message();
    end
  endtask

  task automatic take_entry_beat();
    if (msg_first) begin
      fail("msg_first on an entry beat");
    end
    if (msg_last != (message_beat == message_beats - 1)) begin
      fail("msg_last wrong on an entry beat");
    end
    for (int j = 0; j < BANKS; j++) begin
      logic [SLOT_W-1:0] slot;
      int                index;
      slot  = msg_data[SLOT_W*j +: SLOT_W];
      index = message_beat * BANKS + j;
      if (index >= message_entries) begin
        if (slot != '0) begin
          fail($sformatf("slot %0d beyond the count is not zero", index));
        end
      end else begin
        logic [KEY_W-1:0] key;
        int               stream;
        int               scope;
        int               seq;
        key = slot[SLOT_KEY_LSB +: KEY_W];
        if (!slot[SLOT_VALID_BIT] || slot[SLOT_VALID_BIT-1 -: 6] != '0) begin
          fail($sformatf("slot %0d flag bits wrong", index));
        end
        if (!expect_dest.exists(key)) begin
          fail($sformatf("unknown key %h", key));
          continue;
        end
        if (received.exists(key)) begin
          fail($sformatf("key %h sent twice", key));
        end
        received[key] = 1'b1;
        received_total++;
        if (expect_dest[key] != DEST_W'(message_dest)) begin
          fail($sformatf("key %h in a message to %0d, not %0d", key, message_dest, expect_dest[key]));
        end
        if (slot[SLOT_SUM_LSB +: SUM_W] != expect_sum[key] || slot[SLOT_COUNT_LSB +: COUNT_W] != expect_count[key]) begin
          fail($sformatf("key %h sum or count changed", key));
        end
        stream = int'(key[63:56]) - 'hA0;
        scope  = int'(key[55:32]);
        seq    = int'(key[31:0]);
        if (message_scope < 0) begin
          message_scope = scope;
        end else if (scope != message_scope) begin
          fail("one message holds entries of two flush scopes");
        end
        if (last_seq.exists(stream * DESTS + message_dest) && seq <= last_seq[stream * DESTS + message_dest]) begin
          fail($sformatf("stream %0d entries for destination %0d out of order", stream, message_dest));
        end
        last_seq[stream * DESTS + message_dest] = seq;
      end
    end
    message_beat++;
    if (message_beat == message_beats) begin
      in_message = 1'b0;
      end_message();
    end
  endtask

  task automatic end_message();
    if (message_entries > 0) begin
      if (message_scope != next_flush) begin
        fail($sformatf("message of scope %0d while flush %0d is open", message_scope, next_flush));
      end
      if (message_entries == DEST_SLOTS) begin
        full_messages++;
      end else begin
        if (partial_scope == message_scope && message_dest <= partial_dest) begin
          fail("flushed destinations not in ascending order");
        end
        partial_scope = message_scope;
        partial_dest  = message_dest;
      end
    end
    if (message_eoq) begin
      if (next_flush >= flush_ring.size() || flush_ring[next_flush]) begin
        fail("end of query flag where no end of query is outstanding");
      end else if (received_total != sent_through(next_flush)) begin
        fail($sformatf("end of query after %0d of %0d entries", received_total, sent_through(next_flush)));
      end
      close_flush("end of query");
    end
    if (ring_close_pending) begin
      ring_close_pending = 1'b0;
      close_flush("ring flush");
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      held_before        = 1'b0;
      in_message         = 1'b0;
      ring_close_pending = 1'b0;
    end else begin
      bit presented;

      // Beats stay put under a stall
      if (held_before && !(msg_valid && msg_data == held_data && msg_first == held_first && msg_last == held_last)) begin
        fail("beat changed while stalled");
      end

      // message_started marks the header's first cycle, stall_cycle follows
      // a msg_ready stall by one cycle.
      presented = msg_valid && msg_first && !held_before;
      if (message_started != presented) begin
        fail("message_started does not mark the header's first cycle");
      end
      if (held_before && !stall_cycle) begin
        fail("stall_cycle missing after a msg_ready stall");
      end
      started_pulses += int'(message_started);
      stall_pulses   += int'(stall_cycle);
      if (granted_total - headers_presented > excess_max) excess_max = granted_total - headers_presented;

      if (presented) begin
        headers_presented++;
        announced_total += int'(msg_data[HDR_COUNT_LSB +: FILL_W]);
        if (headers_presented > granted_total) begin
          fail("a message started without a credit");
        end
      end

      if (flush_complete) begin
        complete_pulses++;
        if (next_flush >= flush_ring.size() || !flush_ring[next_flush]) begin
          fail("flush_complete where no ring flush is outstanding");
        end else if (announced_total != sent_through(next_flush)) begin
          fail($sformatf("flush_complete after %0d of %0d entries started", announced_total, sent_through(next_flush)));
        end
        if (in_message || (msg_valid && msg_first && msg_data[HDR_COUNT_LSB +: FILL_W] != 0)) begin
          ring_close_pending = 1'b1;
        end else begin
          close_flush("ring flush");
        end
      end

      if (msg_valid && msg_ready) begin
        if (!in_message) begin
          take_header();
        end else begin
          take_entry_beat();
        end
      end

      // With msg_ready held high a message streams three beats in four cycles.
      if (msg_valid && msg_first && !held_before) begin
        message_cycles = 0;
      end
      message_cycles++;
      if (check_streaming && msg_valid && msg_ready && msg_last && message_cycles > 6) begin
        fail($sformatf("a message of up to five beats took %0d cycles", message_cycles));
      end

      ready_stalls    += int'(msg_valid && !msg_ready);
      held_before      = msg_valid && !msg_ready;
      held_data        = msg_data;
      held_first       = msg_first;
      held_last        = msg_last;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    int guard = 0;
    while (stream_items[0].size() + stream_items[1].size() + stream_items[2].size() + stream_items[3].size() != 0) begin
      @(posedge clk);
      guard++;
      if (guard > 100000) begin
        fail("streams did not drain");
        return;
      end
    end
  endtask

  // Quiet means nothing left to send and no beat for a while.
  task automatic wait_quiet(int quiet_cycles);
    int quiet = 0;
    int guard = 0;
    wait_sent();
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = msg_valid ? 0 : quiet + 1;
      guard++;
      if (guard > 100000) begin
        fail("port did not go quiet");
        return;
      end
    end
  endtask

  // Held credits return to 0, so credit phases start from a known count.
  task automatic apply_reset();
    grant_budget = 0;
    cycles(2);
    rst_n <= 1'b0;
    cycles(10);
    granted_total     = 0;
    headers_presented = 0;
    started_pulses    = 0;
    excess_max        = 0;
    rst_n <= 1'b1;
  endtask

  // Grants counted when driven and starts when presented bound the count:
  // at most 255 ahead means no credit lost, and far beyond that it must be.
  task automatic check_overflow(string phase);
    if (excess_max <= 255 && credit_overflow !== 1'b0)
      fail($sformatf("%s: credit_overflow %b with at most %0d credits ahead", phase, credit_overflow, excess_max));
    if (excess_max >= 255 + 64 && credit_overflow !== 1'b1)
      fail($sformatf("%s: credit_overflow %b with %0d credits ahead", phase, credit_overflow, excess_max));
  endtask

  task automatic check_all_received(string phase);
    if (received_total != total_sent) begin
      fail($sformatf("%s: %0d of %0d entries received", phase, received_total, total_sent));
    end
    if (next_flush != flush_ring.size()) begin
      fail($sformatf("%s: %0d of %0d flushes closed", phase, next_flush, flush_ring.size()));
    end
    if (started_pulses != headers_presented) begin
      fail($sformatf("%s: %0d message_started pulses for %0d headers", phase, started_pulses, headers_presented));
    end
    check_overflow(phase);
    $display("%s: %0d entries, %0d flushes, %0d headers, %0d full, %0d header-only, %0d ring acks",
             phase, received_total, next_flush, headers_presented, full_messages, header_only_count, complete_pulses);
  endtask

  // ==========================================================================
  // Directed phases
  // ==========================================================================

  // A destination reaching 16 leaves without any flush.
  task automatic phase_fill();
    int baseline;
    baseline        = full_messages;
    check_streaming = 1'b1;
    add_entries(0, 16, 5, 5);
    add_entries(1, 8, 9, 9);
    add_entries(2, 8, 9, 9);
    wait_quiet(20);
    check_streaming = 1'b0;
    if (full_messages - baseline != 2 || received_total != total_sent) begin
      fail("full destinations did not leave on their own");
    end
  endtask

  // Unbalanced streams, and next-query entries queued behind flush-dones
  task automatic phase_end_of_query();
    add_entries(0, 37, 0, 7);
    add_entries(1, 3, 0, 7);
    add_marker_all(1'b0);
    add_entries(1, 5, 0, 3);
    add_entries(2, 5, 0, 3);
    add_entries(0, 2, 60, 63);
    add_marker_all(1'b0);
    wait_quiet(30);
  endtask

  // A query with nothing staged closes with a header-only message.
  task automatic phase_empty_query();
    int baseline;
    baseline = header_only_count;
    add_marker_all(1'b0);
    wait_quiet(30);
    if (header_only_count != baseline + 1) begin
      fail("empty query not closed by one header-only message");
    end
  endtask

  // Ring flushes with and without staged entries
  task automatic phase_ring_flush();
    int baseline;
    baseline = complete_pulses;
    add_entries(3, 6, 20, 23);
    add_entries(2, 1, 40, 40);
    add_marker_all(1'b1);
    add_marker_all(1'b1);
    add_entries(0, 4, 30, 31);
    add_marker_all(1'b0);
    wait_quiet(30);
    if (complete_pulses != baseline + 2) begin
      fail("flush_complete did not pulse once per ring flush");
    end
  endtask

  // A ring flush with nothing of its own is acknowledged only after the
  // messages ahead of it have started, here held back by msg_ready.
  task automatic phase_ring_behind_stall();
    int baseline;
    baseline  = complete_pulses;
    ready_pct = 0;
    add_entry(0, 33);
    add_marker_all(1'b0);
    add_marker_all(1'b1);
    wait_sent();
    cycles(60);
    if (complete_pulses != baseline) begin
      fail("ring flush acknowledged while earlier messages wait at the port");
    end
    ready_pct = 100;
    wait_quiet(30);
    if (complete_pulses != baseline + 1) begin
      fail("ring flush behind a stall not acknowledged");
    end
  endtask

  // Every backlogged stream makes progress.
  task automatic phase_fairness();
    int taken [SLICES];
    int total;
    for (int s = 0; s < SLICES; s++) begin
      add_entries(s, 120, 0, DESTS - 1);
      taken[s] = 0;
    end
    cycles(20);
    for (int i = 0; i < 80; i++) begin
      @(posedge clk);
      for (int s = 0; s < SLICES; s++) begin
        taken[s] += int'(evict_credit[s]);
      end
    end
    total = taken[0] + taken[1] + taken[2] + taken[3];
    for (int s = 0; s < SLICES; s++) begin
      if (taken[s] * 100 < total * 15) begin
        fail($sformatf("stream %0d had %0d of %0d entries taken", s, taken[s], total));
      end
    end
    $display("fairness: %0d %0d %0d %0d of %0d in 80 cycles", taken[0], taken[1], taken[2], taken[3], total);
    add_marker_all(1'b0);
    wait_quiet(30);
  endtask

  // A message that waits for a credit while the last flush-dones arrive is
  // started at every offset around the scan, and only the last message of
  // the query carries the flag.
  task automatic phase_flush_timing();
    wait_quiet(10);
    apply_reset();
    for (int offset = 0; offset < 16; offset++) begin
      add_entries(0, 16, 7, 7);
      add_entry(1, 8);
      wait_sent();
      cycles(8);
      add_marker_all(1'b0);
      cycles(offset);
      grant_exact = 2;
      wait_quiet(20);
    end
  endtask

  // Credits held across a limit of 0 become usable again.
  task automatic phase_credit_limit();
    int baseline;
    bit saw_stall;
    wait_quiet(10);
    apply_reset();
    credit_limit <= 8'd0;
    grant_budget = 6;
    cycles(40);
    baseline = headers_presented;
    for (int d = 1; d <= 3; d++) begin
      add_entries(d, 16, d + 10, d + 10);
    end
    wait_sent();
    saw_stall = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      saw_stall |= stall_cycle && !msg_valid;
    end
    if (headers_presented != baseline) begin
      fail("a message started with a credit limit of 0");
    end
    if (!saw_stall) begin
      fail("waiting for a credit was not counted as a stall");
    end
    credit_limit <= 8'd1;
    cycles(100);
    if (headers_presented != baseline + 3) begin
      fail($sformatf("held credits not usable after the limit came back: %0d messages", headers_presented - baseline));
    end
    credit_limit <= 8'd255;
    for (int d = 0; d < 4; d++) begin
      add_entries(d, 16, 50 + d, 50 + d);
    end
    wait_sent();
    cycles(150);
    if (headers_presented != baseline + 6) begin
      fail($sformatf("%0d messages started on 6 credits", headers_presented - baseline));
    end
    grant_budget = 1;
    wait_quiet(20);
    if (headers_presented != baseline + 7) begin
      fail("the last message did not start on a new credit");
    end
  endtask

  // Held credits stop at 255.
  task automatic phase_saturation();
    int baseline;
    int drain_cycles;
    wait_quiet(10);
    apply_reset();
    credit_limit <= 8'd0;
    grant_budget = 255;
    while (grant_budget != 0) begin
      @(posedge clk);
    end
    cycles(4);
    if (credit_overflow !== 1'b0) fail("credit_overflow set at 255 credits held");
    grant_budget = 45;
    while (grant_budget != 0) begin
      @(posedge clk);
    end
    cycles(4);
    if (credit_overflow !== 1'b1) fail("credit_overflow not set with 300 credits granted");

    // Only 255 of the 300 credits granted can be held, which the credit
    // check of the monitor then enforces.
    baseline      = headers_presented;
    granted_total = 255;
    for (int f = 0; f < 5; f++) begin
      for (int d = 0; d < DESTS; d++) begin
        add_entry(d % SLICES, d);
      end
      add_marker_all(1'b1);
    end

    // The first flush has all 64 destinations queued, and its messages of one
    // entry leave back to back, two beats each at three beats in four cycles.
    cycles(200);
    credit_limit <= 8'd255;
    drain_cycles = 0;
    while (headers_presented - baseline < DESTS && drain_cycles < 400) begin
      @(posedge clk);
      drain_cycles++;
    end
    $display("64 queued messages started in %0d cycles", drain_cycles);
    if (drain_cycles > DRAIN_CYCLES_MAX) begin
      fail($sformatf("64 queued messages took %0d cycles", drain_cycles));
    end
    cycles(3000);
    if (headers_presented - baseline != 255) begin
      fail($sformatf("%0d messages started on a saturated count of 255", headers_presented - baseline));
    end
    grant_budget = 200;
    wait_quiet(30);
  endtask

  // Random traffic, stalls and credit pacing
  task automatic phase_random(int flushes);
    for (int f = 0; f < flushes; f++) begin
      bit ring;
      ring = $urandom_range(3) == 0;
      for (int s = 0; s < SLICES; s++) begin
        int count;
        bit narrow;
        count  = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
        narrow = 1'($urandom_range(1));
        for (int i = 0; i < count; i++) begin
          add_entry(s, narrow ? $urandom_range(7) : $urandom_range(DESTS - 1));
        end
        add_marker(s, ring);
      end
      while (stream_items[0].size() > 40) begin
        @(posedge clk);
        if (grant_budget < 20) begin
          grant_budget += 10;
        end
        if ($urandom_range(200) == 0) begin
          credit_limit <= $urandom_range(3) == 0 ? 8'd0 : 8'($urandom_range(255, 1));
        end
        ready_pct = $urandom_range(100, 20);
      end
    end
    credit_limit <= 8'd255;
    grant_budget = 100000;
    wait_quiet(50);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_en            = 1'b0;
    evict_valid        = '0;
    evict_done         = '0;
    evict_flush        = '0;
    evict_key          = '0;
    evict_sum          = '0;
    evict_count        = '0;
    evict_dest         = '0;
    rst_n              = 1'b0;
    credit_limit       = 8'd255;
    credit_valid       = 1'b0;
    credit_count       = '0;
    msg_ready          = 1'b0;
    ready_pct          = 100;
    grant_exact        = 0;
    check_streaming    = 1'b0;
    total_sent         = 0;
    received_total     = 0;
    announced_total    = 0;
    next_flush         = 0;
    complete_pulses    = 0;
    stall_pulses       = 0;
    ready_stalls       = 0;
    header_only_count  = 0;
    full_messages      = 0;
    partial_scope      = -1;
    partial_dest       = -1;
    for (int s = 0; s < SLICES; s++) begin
      stream_scope[s] = 0;
      stream_seq[s]   = 0;
      send_pct[s]     = 100;
    end

    apply_reset();
    grant_budget = 1000;

    phase_fill();
    check_all_received("fill");

    ready_pct = 70;
    for (int s = 0; s < SLICES; s++) begin
      send_pct[s] = 60;
    end
    phase_end_of_query();
    check_all_received("end of query");

    phase_empty_query();
    check_all_received("empty query");

    phase_ring_flush();
    check_all_received("ring flush");

    phase_ring_behind_stall();
    check_all_received("ring flush behind a stall");

    for (int s = 0; s < SLICES; s++) begin
      send_pct[s] = 100;
    end
    ready_pct = 100;
    phase_fairness();
    check_all_received("fairness");
    for (int s = 0; s < SLICES; s++) begin
      send_pct[s] = 60;
    end

    ready_pct = 100;
    phase_flush_timing();
    check_all_received("flush timing");

    phase_credit_limit();
    check_all_received("credit limit");

    ready_pct = 30;
    grant_budget = 1000;
    add_entries(0, 40, 12, 13);
    add_entries(3, 40, 12, 13);
    add_marker_all(1'b0);
    wait_quiet(50);
    check_all_received("stalls");

    ready_pct = 100;
    phase_saturation();
    check_all_received("saturation");

    // Staged words survive the reset but must not come back.
    wait_quiet(10);
    apply_reset();
    grant_budget = 0;
    add_entries(1, 3, 5, 5);
    add_marker_all(1'b0);
    wait_sent();
    cycles(100);
    if (headers_presented != 0) begin
      fail("a message started after reset before any credit");
    end
    if (credit_overflow !== 1'b0) fail("credit_overflow not cleared by the reset");
    grant_budget = 5;
    wait_quiet(30);
    check_all_received("after reset");

    phase_random(40);
    check_all_received("random");

    if (stall_pulses < ready_stalls) begin
      fail($sformatf("%0d stall pulses for %0d msg_ready stalls", stall_pulses, ready_stalls));
    end
    $display("stall pulses %0d, msg_ready stalls %0d, cycles %0d", stall_pulses, ready_stalls, cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "checks failed");
    end
    $finish;
  end

endmodule
