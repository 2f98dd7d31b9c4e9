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

  // Headers taken at the port and acknowledge cycles
  typedef struct {
    int dest;
    int count;
    bit eoq;
    int start;
  } header_t;

  header_t     header_log   [$];
  header_t     expect_log   [$];
  int          complete_log [$];
  int          port_cycle;
  int          header_start;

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
    header_log.push_back('{message_dest, message_entries, message_eoq, header_start});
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
    port_cycle++;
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
        header_start = port_cycle;
        headers_presented++;
        announced_total += int'(msg_data[HDR_COUNT_LSB +: FILL_W]);
        if (headers_presented > granted_total) begin
          fail("a message started without a credit");
        end
      end

      if (flush_complete) begin
        complete_log.push_back(port_cycle);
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
  // Flushes behind waiting messages
  // ==========================================================================

  typedef enum {HOLD_LIMIT, HOLD_CREDIT, HOLD_STALL, HOLD_OPEN} hold_t;

  // Loops over all destinations take their bound from a variable, because
  // the simulator unrolls constant loops and the build then takes very long.
  int    dest_total = DESTS;

  string scenario_name;
  hold_t scenario_hold;
  int    scenario_errors;

  task automatic scenario_fail(string text);
    fail($sformatf("%s: %s", scenario_name, text));
  endtask

  task automatic expect_header(int dest, int count, bit eoq);
    expect_log.push_back('{dest, count, eoq, 0});
  endtask

  // Every eviction credit back means every beat sent was taken.
  task automatic wait_taken();
    int guard = 0;
    while (stream_items[0].size() + stream_items[1].size() + stream_items[2].size() + stream_items[3].size() != 0
           || slice_credit[0] + slice_credit[1] + slice_credit[2] + slice_credit[3] != SLICES * EVICT_CREDITS) begin
      @(posedge clk);
      guard++;
      if (guard > 5000) begin
        scenario_fail($sformatf("the packer stopped taking eviction beats, %0d %0d %0d %0d left, %0d headers presented",
                                stream_items[0].size() + EVICT_CREDITS - slice_credit[0],
                                stream_items[1].size() + EVICT_CREDITS - slice_credit[1],
                                stream_items[2].size() + EVICT_CREDITS - slice_credit[2],
                                stream_items[3].size() + EVICT_CREDITS - slice_credit[3], headers_presented));
        return;
      end
    end
    cycles(8);
  endtask

  // The specification does not require the packer to take entries while
  // msg_ready is 0, so a stalled scenario reports what is left and goes on.
  task automatic wait_settled();
    int left;
    if (scenario_hold != HOLD_STALL) begin
      wait_taken();
      return;
    end
    cycles(300);
    left = SLICES * EVICT_CREDITS - slice_credit[0] - slice_credit[1] - slice_credit[2] - slice_credit[3];
    for (int s = 0; s < SLICES; s++) begin
      left += stream_items[s].size();
    end
    $display("%s: %0d eviction beats not taken while msg_ready is 0", scenario_name, left);
  endtask

  // A failed scenario can leave the monitor a flush or some entries behind,
  // so it is brought level after the reset to keep the next verdict its own.
  // A message stalled at the port stops the packer taking entries once its
  // entry beats are read, so the stall is held by an empty query's
  // header-only message instead.
  task automatic begin_scenario(string name, hold_t hold);
    credit_limit <= 8'd255;
    ready_pct    = 100;
    grant_budget = 100;
    for (int s = 0; s < SLICES; s++) begin
      send_pct[s] = 100;
    end
    wait_quiet(20);
    apply_reset();
    next_flush      = flush_ring.size();
    received_total  = total_sent;
    announced_total = total_sent;
    header_log.delete();
    expect_log.delete();
    complete_log.delete();
    scenario_name   = name;
    scenario_hold   = hold;
    scenario_errors = errors;

    case (hold)
      HOLD_LIMIT: begin
        credit_limit <= 8'd0;
        grant_budget = 200;
      end
      HOLD_STALL: begin
        ready_pct    = 0;
        grant_budget = 200;
        add_marker_all(1'b0);
        expect_header(0, 0, 1'b1);
      end
      HOLD_OPEN: begin
        grant_budget = 200;
      end
      default: ;
    endcase
  endtask

  task automatic check_held();
    if ((scenario_hold == HOLD_LIMIT || scenario_hold == HOLD_CREDIT) && headers_presented != 0) begin
      scenario_fail($sformatf("%0d messages started while egress was held", headers_presented));
    end
    if (complete_log.size() != 0) begin
      scenario_fail("flush_complete while the messages of the flush wait");
    end
  endtask

  task automatic release_egress();
    case (scenario_hold)
      HOLD_LIMIT:  credit_limit <= 8'd255;
      HOLD_CREDIT: grant_budget = 200;
      HOLD_STALL:  ready_pct = 100;
      default: ;
    endcase
  endtask

  // The headers must match the expected list exactly. A ring acknowledge
  // must follow the start of the header given by ack_after.
  task automatic end_scenario(int acks, int ack_after);
    int shown = 0;
    wait_quiet(40);
    check_all_received(scenario_name);

    if (header_log.size() != expect_log.size()) begin
      scenario_fail($sformatf("%0d headers seen, %0d expected", header_log.size(), expect_log.size()));
    end
    for (int i = 0; i < header_log.size() || i < expect_log.size(); i++) begin
      string seen;
      string wanted;
      seen   = i < header_log.size() ? $sformatf("dest %0d count %0d eoq %0d", header_log[i].dest,
                                               header_log[i].count, header_log[i].eoq) : "none";
      wanted = i < expect_log.size() ? $sformatf("dest %0d count %0d eoq %0d", expect_log[i].dest,
                                               expect_log[i].count, expect_log[i].eoq) : "none";
      if (seen != wanted && shown < 6) begin
        scenario_fail($sformatf("header %0d is %s, expected %s", i, seen, wanted));
        shown++;
      end
    end
    if (headers_presented != expect_log.size()) begin
      scenario_fail($sformatf("%0d headers presented, %0d expected", headers_presented, expect_log.size()));
    end

    if (complete_log.size() != acks) begin
      scenario_fail($sformatf("%0d flush_complete pulses, %0d expected", complete_log.size(), acks));
    end
    if (ack_after >= 0 && complete_log.size() > 0) begin
      if (header_log.size() <= ack_after) begin
        scenario_fail("flush_complete although the flush's message never left");
      end else if (complete_log[0] < header_log[ack_after].start) begin
        scenario_fail($sformatf("flush_complete %0d cycles before its last message started",
                                header_log[ack_after].start - complete_log[0]));
      end
    end

    if (errors == scenario_errors) begin
      $display("scenario %s: pass", scenario_name);
    end else begin
      $display("scenario %s: FAIL, %0d errors", scenario_name, errors - scenario_errors);
    end
  endtask

  // Full destinations queued ahead of an end of query that stages nothing
  task automatic scenario_full_waiting(string name, hold_t hold, int dests[$]);
    begin_scenario(name, hold);
    foreach (dests[i]) begin
      add_entries(0, DEST_SLOTS, dests[i], dests[i]);
    end
    wait_settled();
    add_marker_all(1'b0);
    wait_settled();
    cycles(100);
    check_held();
    release_egress();
    foreach (dests[i]) begin
      expect_header(dests[i], DEST_SLOTS, 1'b0);
    end
    expect_header(0, 0, 1'b1);
    end_scenario(0, -1);
  endtask

  // Every destination fills in the last round, so the queue holds all 64
  // (or, with open egress, most of them) when the flush-dones are taken.
  task automatic scenario_all_full(string name, hold_t hold);
    begin_scenario(name, hold);
    for (int i = 0; i < dest_total * DEST_SLOTS; i++) begin
      add_entry(0, i % DESTS);
    end
    add_marker_all(1'b0);
    wait_settled();
    if (hold == HOLD_OPEN) begin
      $display("%s: %0d of 64 messages started when the flush-dones were taken", name, headers_presented);
      if (headers_presented >= DESTS) begin
        scenario_fail("no full message was left waiting at the end of query");
      end
    end else begin
      cycles(100);
      check_held();
      release_egress();
    end
    for (int d = 0; d < dest_total; d++) begin
      expect_header(d, DEST_SLOTS, 1'b0);
    end
    expect_header(0, 0, 1'b1);
    end_scenario(0, -1);
  endtask

  // A full destination waits while the scan stages three fresh ones, one
  // below it and two above.
  task automatic scenario_full_and_fresh(string name, hold_t hold);
    begin_scenario(name, hold);
    add_entries(0, DEST_SLOTS, 60, 60);
    wait_taken();
    add_entries(2, 2, 2, 2);
    add_entries(3, 1, 9, 9);
    add_entries(1, 3, 33, 33);
    add_entries(0, 1, 33, 33);
    add_marker_all(1'b0);
    wait_taken();
    cycles(100);
    check_held();
    release_egress();
    expect_header(60, DEST_SLOTS, 1'b0);
    expect_header(2, 2, 1'b0);
    expect_header(9, 1, 1'b0);
    expect_header(33, 4, 1'b1);
    end_scenario(0, -1);
  endtask

  // A ring flush that stages nothing behind a waiting full destination,
  // optionally followed by an end of query that stages nothing either
  task automatic scenario_ring_waiting(string name, hold_t hold, bit then_eoq);
    begin_scenario(name, hold);
    add_entries(0, DEST_SLOTS, 12, 12);
    wait_taken();
    add_marker_all(1'b1);
    wait_taken();
    if (then_eoq) begin
      add_marker_all(1'b0);
      wait_sent();
    end
    cycles(100);
    check_held();
    release_egress();
    expect_header(12, DEST_SLOTS, 1'b0);
    if (then_eoq) begin
      expect_header(0, 0, 1'b1);
    end
    end_scenario(1, 0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_base();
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
  endtask

  task automatic run_flush_wait();
    scenario_full_waiting("a limit 0", HOLD_LIMIT, '{5});
    scenario_full_waiting("a limit 0, four full", HOLD_LIMIT, '{9, 5, 33, 2});
    scenario_full_waiting("b no credit", HOLD_CREDIT, '{5});
    scenario_full_waiting("b no credit, four full", HOLD_CREDIT, '{9, 5, 33, 2});
    scenario_full_waiting("c msg_ready 0", HOLD_STALL, '{5});
    scenario_full_waiting("c msg_ready 0, four full", HOLD_STALL, '{9, 5, 33, 2});
    scenario_all_full("d limit 0, all full", HOLD_LIMIT);
    scenario_all_full("d no credit, all full", HOLD_CREDIT);
    scenario_all_full("d msg_ready 0, all full", HOLD_STALL);
    scenario_all_full("d open egress, all full", HOLD_OPEN);
    scenario_full_and_fresh("e limit 0, full and fresh", HOLD_LIMIT);
    scenario_full_and_fresh("e no credit, full and fresh", HOLD_CREDIT);
    scenario_ring_waiting("f ring, limit 0", HOLD_LIMIT, 1'b0);
    scenario_ring_waiting("f ring, no credit", HOLD_CREDIT, 1'b0);
    scenario_ring_waiting("f ring then end of query, limit 0", HOLD_LIMIT, 1'b1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string test;
    int    seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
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
    if (test == "all") begin
      run_base();
    end
    if (test == "all" || test == "flush_wait") begin
      run_flush_wait();
    end
    if (test != "all" && test != "flush_wait") begin
      fail($sformatf("unknown test %s", test));
    end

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
