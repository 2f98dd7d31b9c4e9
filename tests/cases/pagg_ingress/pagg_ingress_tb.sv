// ============================================================================
// pagg_ingress_tb.sv : ingress and dispatch against a cycle model
// ============================================================================

// The model keeps each beat as a list of items and walks it as the rule is
// written, so that it shares no structure with the bit masks of the RTL.

module pagg_ingress_tb;
  import pagg_pkg::*;
  import pagg_top_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic open = 0;
  logic row_valid = 0;
  logic row_ready;
  logic [511:0] row_data = '0;
  logic flush_request = 0;
  logic [2:0] rows_accepted;
  logic [SLICES-1:0][LANES-1:0] lane_valid, lane_marker, lane_flush;
  row_t [SLICES-1:0][LANES-1:0] lane_row;
  logic [SLICES-1:0] lane_credit = '0;

  always #5 clk = ~clk;

  pagg_ingress dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .open(open),
    .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
    .flush_request(flush_request), .rows_accepted(rows_accepted),
    .lane_valid(lane_valid), .lane_marker(lane_marker), .lane_flush(lane_flush),
    .lane_row(lane_row), .lane_credit(lane_credit));

  // ==========================================================================
  // Reference hash, byte-serial
  // ==========================================================================

  function automatic logic [31:0] crc_ref(input logic [63:0] key);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int b = 0; b < 8; b++) begin
      c = c ^ 32'(key[8*b +: 8]);
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  // ==========================================================================
  // Model of the rule
  // ==========================================================================

  typedef struct {
    bit is_marker;
    bit flush;
    int slice;          // rows only
    logic [63:0] key;
    logic [31:0] value;
    logic [5:0] dest;
    logic [6:0] set;
    bit taken[4];
  } item_t;

  typedef struct {
    item_t items[$];
  } beat_t;

  beat_t fifo[$];
  beat_t stage2[$];
  beat_t window[$];
  int credits[4];
  bit ready_m;
  bit pushed;
  bit flush_wait;
  int flush_ahead;

  // expected lanes of the last step
  bit exp_valid[4][4], exp_marker[4][4], exp_flush[4][4];
  item_t exp_item[4][4];

  int errors = 0;
  int cycles = 0;
  longint rows_in = 0, rows_out = 0;
  longint accepted_rows_rtl = 0;

  // per slice streams for the order check
  int sent_stream[4][$];
  int got_stream[4][$];
  int marker_id = -1;

  function automatic beat_t make_beat(input logic [511:0] data);
    beat_t b;
    for (int j = 0; j < 4; j++) begin
      logic [127:0] slot = data[128*j +: 128];
      if (slot[103]) begin
        item_t it;
        logic [31:0] c = crc_ref(slot[63:0]);
        it.is_marker = 0; it.flush = 0;
        it.slice = c[1:0]; it.set = c[8:2];
        it.key = slot[63:0]; it.value = slot[95:64]; it.dest = slot[101:96];
        for (int s = 0; s < 4; s++) it.taken[s] = (s != it.slice);
        b.items.push_back(it);
      end
      if (slot[102]) begin
        item_t it;
        it.is_marker = 1; it.flush = 0; it.slice = -1;
        it.key = 0; it.value = 0; it.dest = 0; it.set = 0;
        for (int s = 0; s < 4; s++) it.taken[s] = 0;
        b.items.push_back(it);
      end
    end
    return b;
  endfunction

  function automatic beat_t flush_beat();
    beat_t b;
    item_t it;
    it.is_marker = 1; it.flush = 1; it.slice = -1;
    it.key = 0; it.value = 0; it.dest = 0; it.set = 0;
    for (int s = 0; s < 4; s++) it.taken[s] = 0;
    b.items.push_back(it);
    return b;
  endfunction

  function automatic bit beat_done(input beat_t b);
    foreach (b.items[i]) for (int s = 0; s < 4; s++) if (!b.items[i].taken[s]) return 0;
    return 1;
  endfunction

  // One cycle of the rule, with the inputs of that cycle
  task automatic model_step(input bit in_valid, input logic [511:0] in_data, input bit in_flush,
                            input logic [3:0] in_credit);
    beat_t remaining[$];
    bit accept, freed, flush_ready, take_flush, pop, push;
    int used[4];
    // 1. lanes
    for (int s = 0; s < 4; s++) begin
      int limit = credits[s] < 4 ? credits[s] : 4;
      bit stop = 0;
      used[s] = 0;
      for (int l = 0; l < 4; l++) begin exp_valid[s][l] = 0; exp_marker[s][l] = 0; exp_flush[s][l] = 0; end
      foreach (window[w]) begin
        foreach (window[w].items[i]) begin
          if (!stop && !window[w].items[i].taken[s]) begin
            if (used[s] < limit) begin
              exp_valid[s][used[s]] = 1;
              exp_marker[s][used[s]] = window[w].items[i].is_marker;
              exp_flush[s][used[s]] = window[w].items[i].flush;
              exp_item[s][used[s]] = window[w].items[i];
              window[w].items[i].taken[s] = 1;
              used[s]++;
            end else stop = 1;
          end
        end
      end
    end
    // 2. departures
    foreach (window[w]) if (!beat_done(window[w])) remaining.push_back(window[w]);
    accept = stage2.size() != 0 && remaining.size() < 2;
    if (accept) remaining.push_back(stage2[0]);
    window = remaining;
    // 3. stage 2 and the skid buffer
    freed = stage2.size() == 0 || accept;
    flush_ready = flush_wait && flush_ahead == 0;
    take_flush = flush_ready && freed;
    pop = fifo.size() != 0 && freed && !flush_ready;
    if (accept) stage2.delete();
    if (take_flush) stage2.push_back(flush_beat());
    if (pop) stage2.push_back(fifo.pop_front());
    push = in_valid && ready_m;
    pushed = push;
    if (push) begin
      fifo.push_back(make_beat(in_data));
      record_sent(in_data);
    end
    ready_m = open && fifo.size() < 2;
    if (in_flush) begin
      for (int s = 0; s < 4; s++) sent_stream[s].push_back(-2);
      flush_wait = 1;
      flush_ahead = fifo.size();
    end else begin
      if (take_flush) flush_wait = 0;
      if (pop && flush_ahead > 0) flush_ahead--;
    end
    for (int s = 0; s < 4; s++) credits[s] = credits[s] - used[s] + in_credit[s];
  endtask

  // ==========================================================================
  // Slices: queue written at t+1, popped from t+2, credit in t+3
  // ==========================================================================

  int queue_items[4][$];
  bit pop_now[4];
  int pop_percent[4] = '{100, 100, 100, 100};
  int received_cycle[int];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int valid_percent = 100;
  int flush_percent = 0;
  int eoq_percent = 3;
  int empty_percent = 5;
  int bias_slice = -1;
  int bias_percent = 0;
  int row_counter = 0;
  logic [63:0] slice_keys[4][$];

  function automatic logic [63:0] pick_key();
    if (bias_slice >= 0 && $urandom_range(99) < bias_percent)
      return slice_keys[bias_slice][$urandom_range(slice_keys[bias_slice].size() - 1)];
    return {$urandom, $urandom} % 1024;
  endfunction

  logic [511:0] directed_beats[$];

  function automatic logic [511:0] random_beat();
    logic [511:0] d = '0;
    if (directed_beats.size() != 0) return directed_beats.pop_front();
    for (int j = 0; j < 4; j++) begin
      logic [127:0] slot = '0;
      slot[103] = $urandom_range(99) >= empty_percent;
      slot[102] = $urandom_range(99) < eoq_percent;
      slot[63:0] = pick_key();
      slot[95:64] = 32'($urandom);
      slot[101:96] = 6'($urandom);
      slot[127:104] = 24'($urandom);   // reserved bits are ignored
      d[128*j +: 128] = slot;
    end
    return d;
  endfunction

  // A slot with a key of the given slice
  function automatic logic [127:0] slot_for(input int slice, input bit valid, input bit eoq);
    logic [127:0] slot = '0;
    slot[63:0] = slice_keys[slice][$urandom_range(slice_keys[slice].size() - 1)];
    slot[101:96] = 6'($urandom);
    slot[102] = eoq;
    slot[103] = valid;
    return slot;
  endfunction

  function automatic logic [511:0] beat_of(input logic [127:0] s0, input logic [127:0] s1,
                                           input logic [127:0] s2, input logic [127:0] s3);
    return {s3, s2, s1, s0};
  endfunction

  // Streams: rows carry their number in the value field
  function automatic void record_sent(input logic [511:0] d);
    for (int j = 0; j < 4; j++) begin
      logic [127:0] slot = d[128*j +: 128];
      if (slot[103]) begin
        logic [31:0] c = crc_ref(slot[63:0]);
        sent_stream[c[1:0]].push_back(int'(slot[95:64]));
        rows_in++;
      end
      if (slot[102]) for (int s = 0; s < 4; s++) sent_stream[s].push_back(marker_id);
    end
  endfunction

  bit directed = 0;
  int pending_directed = 0;
  int flushes_requested = 0, flush_markers_seen[4];

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic compare_lanes();
    for (int s = 0; s < 4; s++) begin
      int n = 0;
      // packed from lane 0
      for (int l = 0; l < 4; l++) if (lane_valid[s][l]) n++;
      if (lane_valid[s] != 4'((1 << n) - 1)) begin
        $error("slice %0d lanes not packed: %b", s, lane_valid[s]); errors++;
      end
      for (int l = 0; l < 4; l++) begin
        if (lane_valid[s][l] !== exp_valid[s][l]) begin
          $error("cycle %0d slice %0d lane %0d valid %b expected %b", cycles, s, l, lane_valid[s][l], exp_valid[s][l]); errors++;
        end else if (exp_valid[s][l]) begin
          if (lane_marker[s][l] !== exp_marker[s][l] || (exp_marker[s][l] && lane_flush[s][l] !== exp_flush[s][l])) begin
            $error("cycle %0d slice %0d lane %0d marker %b/%b expected %b/%b", cycles, s, l,
                   lane_marker[s][l], lane_flush[s][l], exp_marker[s][l], exp_flush[s][l]); errors++;
          end else if (!exp_marker[s][l]) begin
            if (lane_row[s][l].key !== exp_item[s][l].key || lane_row[s][l].value !== exp_item[s][l].value ||
                lane_row[s][l].dest !== exp_item[s][l].dest || lane_row[s][l].set !== exp_item[s][l].set) begin
              $error("cycle %0d slice %0d lane %0d row %h/%h/%h/%h expected %h/%h/%h/%h", cycles, s, l,
                     lane_row[s][l].key, lane_row[s][l].value, lane_row[s][l].dest, lane_row[s][l].set,
                     exp_item[s][l].key, exp_item[s][l].value, exp_item[s][l].dest, exp_item[s][l].set); errors++;
            end
          end
        end
      end
    end
    if (row_ready !== ready_m) begin
      $error("cycle %0d row_ready %b expected %b", cycles, row_ready, ready_m); errors++;
    end
  endtask

  // independent of the model: credits held by the bench, and per-slice streams
  int bench_credits[4];
  // Lanes loaded at the end of cycle t are at the pins in t+1 and enter the
  // slice's queue at the end of t+1
  int at_pins[4];

  task automatic check_lanes_independent();
    for (int s = 0; s < 4; s++) begin
      repeat (at_pins[s]) queue_items[s].push_back(1);
      at_pins[s] = 0;
      for (int l = 0; l < 4; l++) if (lane_valid[s][l]) begin
        if (bench_credits[s] <= 0) begin
          $error("slice %0d lane %0d without a credit", s, l); errors++;
        end
        bench_credits[s]--;
        if (lane_marker[s][l]) begin
          if (lane_flush[s][l]) begin
            flush_markers_seen[s]++;
            got_stream[s].push_back(-2);
          end else got_stream[s].push_back(marker_id);
        end else begin
          got_stream[s].push_back(int'(lane_row[s][l].value));
          received_cycle[int'(lane_row[s][l].value)] = cycles;
          if (!$isunknown(lane_row[s][l].key) && crc_ref(lane_row[s][l].key) % 4 != s) begin
            $error("row of slice %0d on lanes of slice %0d", crc_ref(lane_row[s][l].key) % 4, s); errors++;
          end
          rows_out++;
        end
        at_pins[s]++;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic reset_all();
    rst_n = 0; open = 0; row_valid = 0; flush_request = 0; lane_credit = '0;
    fifo.delete(); stage2.delete(); window.delete();
    for (int s = 0; s < 4; s++) begin
      credits[s] = IQ_DEPTH; bench_credits[s] = IQ_DEPTH; queue_items[s].delete(); at_pins[s] = 0;
      sent_stream[s].delete(); got_stream[s].delete(); flush_markers_seen[s] = 0; pop_now[s] = 0;
      for (int l = 0; l < 4; l++) exp_valid[s][l] = 0;
    end
    row_counter = 0; received_cycle.delete(); directed_beats.delete();
    ready_m = 0; pushed = 0; flush_wait = 0; flush_ahead = 0; flushes_requested = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
  endtask

  task automatic run(input int n_cycles, input string name);
    logic [511:0] next_data = random_beat();
    int start_errors = errors;
    longint start_rows = rows_out;
    for (int c = 0; c < n_cycles; c++) begin
      // drive at the falling edge
      @(negedge clk);
      if (c == 5) open = 1;
      if (pushed) begin
        row_counter++;
        if (directed && pending_directed > 0) pending_directed--;
        next_data = random_beat();
      end
      row_valid = directed ? (pending_directed > 0) : $urandom_range(99) < valid_percent;
      // value field numbers the rows
      for (int j = 0; j < 4; j++) next_data[128*j + 64 +: 32] = row_counter * 4 + j;
      row_data = next_data;
      flush_request = 0;
      if (!flush_wait && !flush_request && flush_percent > 0 && $urandom_range(999) < flush_percent) begin
        bit any_flush_in_flight = 0;
        foreach (stage2[i]) if (stage2[i].items.size() == 1 && stage2[i].items[0].flush) any_flush_in_flight = 1;
        if (!any_flush_in_flight) begin
          flush_request = 1; flushes_requested++;
        end
      end
      // slices: pop decided on the queue at the start of the cycle
      for (int s = 0; s < 4; s++) pop_now[s] = queue_items[s].size() != 0 && $urandom_range(99) < pop_percent[s];
      @(posedge clk);
      model_step(row_valid, row_data, flush_request, lane_credit);
      for (int s = 0; s < 4; s++) begin
        if (pop_now[s]) begin void'(queue_items[s].pop_front()); end
      end
      #1;
      cycles++;
      compare_lanes();
      check_lanes_independent();
      for (int s = 0; s < 4; s++) begin
        lane_credit[s] = pop_now[s];
        bench_credits[s] += pop_now[s];
      end
      accepted_rows_rtl += rows_accepted;
    end
    $display("%-28s cycles %0d rows %0d rows/cycle %0.3f errors %0d", name, n_cycles, rows_out - start_rows,
             real'(rows_out - start_rows) / n_cycles, errors - start_errors);
  endtask

  task automatic drain();
    row_valid = 0;
    flush_percent = 0;
    repeat (200) begin
      @(negedge clk);
      row_valid = 0;
      flush_request = 0;
      for (int s = 0; s < 4; s++) pop_now[s] = queue_items[s].size() != 0;
      @(posedge clk);
      model_step(0, row_data, 0, lane_credit);
      for (int s = 0; s < 4; s++) if (pop_now[s]) void'(queue_items[s].pop_front());
      #1;
      cycles++;
      compare_lanes();
      check_lanes_independent();
      for (int s = 0; s < 4; s++) begin lane_credit[s] = pop_now[s]; bench_credits[s] += pop_now[s]; end
      accepted_rows_rtl += rows_accepted;
    end
  endtask

  task automatic check_streams(input string name);
    for (int s = 0; s < 4; s++) begin
      if (sent_stream[s].size() != got_stream[s].size()) begin
        $error("%s: slice %0d sent %0d items, got %0d", name, s, sent_stream[s].size(), got_stream[s].size()); errors++;
      end else foreach (sent_stream[s][i]) if (sent_stream[s][i] != got_stream[s][i]) begin
        $error("%s: slice %0d item %0d is %0d, expected %0d", name, s, i, got_stream[s][i], sent_stream[s][i]); errors++;
        break;
      end
      if (flush_markers_seen[s] != flushes_requested) begin
        $error("%s: slice %0d got %0d flush markers of %0d", name, s, flush_markers_seen[s], flushes_requested); errors++;
      end
      if (bench_credits[s] != IQ_DEPTH) begin
        $error("%s: slice %0d ends with %0d credits", name, s, bench_credits[s]); errors++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // keys of each slice, for biased streams
    for (int k = 0; slice_keys[0].size() < 32 || slice_keys[1].size() < 32 || slice_keys[2].size() < 32 || slice_keys[3].size() < 32; k++) begin
      automatic logic [31:0] c;
      c = crc_ref(64'(k));
      if (slice_keys[c[1:0]].size() < 32) slice_keys[c[1:0]].push_back(64'(k));
    end

    // Directed: one slice keeps its order across both beats while another
    // takes its rows from the newer beat
    reset_all();
    directed = 1;
    pop_percent = '{0, 100, 100, 100};
    for (int i = 0; i < 3; i++) directed_beats.push_back(beat_of(slot_for(0, 1, 0), slot_for(0, 1, 0), slot_for(0, 1, 0), slot_for(0, 1, 0)));
    directed_beats.push_back(beat_of(slot_for(0, 1, 0), slot_for(0, 1, 0), slot_for(0, 1, 0), slot_for(0, 1, 0)));
    directed_beats.push_back(beat_of(slot_for(0, 1, 0), slot_for(1, 1, 0), slot_for(0, 1, 0), slot_for(1, 1, 0)));
    pending_directed = 5;
    run(60, "directed: two beats");
    // Slice 0 has spent its 12 credits on the first three beats, so the fourth
    // beat and two rows of the fifth wait.
    if (bench_credits[0] != 0) begin
      $error("slice 0 holds %0d credits, expected none", bench_credits[0]); errors++;
    end
    if (!received_cycle.exists(4 * 4 + 1) || !received_cycle.exists(4 * 4 + 3)) begin
      $error("slice 1 did not take its rows from the newer beat"); errors++;
    end
    pop_percent = '{100, 100, 100, 100};
    run(40, "directed: release slice 0");
    if (received_cycle[4 * 4 + 1] >= received_cycle[3 * 4 + 3]) begin
      $error("slice 1 waited for slice 0"); errors++;
    end
    check_streams("directed: two beats");

    // Directed: an end-of-query marker sits between the rows of two queries
    reset_all();
    directed_beats.push_back(beat_of(slot_for(2, 1, 1), slot_for(2, 1, 0), slot_for(3, 1, 1), slot_for(2, 0, 0)));
    pending_directed = 1;
    run(30, "directed: end of query");
    if (got_stream[2].size() != 4 || got_stream[2][0] != 0 || got_stream[2][1] != marker_id ||
        got_stream[2][2] != 1 || got_stream[2][3] != marker_id) begin
      $error("slice 2 stream %p", got_stream[2]); errors++;
    end
    if (got_stream[3].size() != 3 || got_stream[3][0] != marker_id || got_stream[3][1] != 2 ||
        got_stream[3][2] != marker_id) begin
      $error("slice 3 stream %p", got_stream[3]); errors++;
    end
    check_streams("directed: end of query");

    // Directed: no more lanes than credits while a slice pops nothing
    reset_all();
    pop_percent = '{100, 100, 100, 0};
    for (int i = 0; i < 5; i++) directed_beats.push_back(beat_of(slot_for(3, 1, 0), slot_for(3, 1, 0), slot_for(3, 1, 0), slot_for(3, 1, 0)));
    pending_directed = 5;
    run(80, "directed: credits");
    if (got_stream[3].size() != IQ_DEPTH) begin
      $error("slice 3 took %0d items with %0d credits", got_stream[3].size(), IQ_DEPTH); errors++;
    end
    pop_percent = '{100, 100, 100, 100};
    run(40, "directed: credits back");
    check_streams("directed: credits");
    directed = 0;

    // sustained workload: uniform keys, slices pop every cycle
    reset_all();
    valid_percent = 100; pop_percent = '{100, 100, 100, 100}; eoq_percent = 0; empty_percent = 0; flush_percent = 0; bias_slice = -1;
    run(4000, "sustained");
    drain();
    check_streams("sustained");

    // one slice favoured: per-slice order across both beats
    reset_all();
    valid_percent = 90; pop_percent = '{70, 70, 70, 70}; eoq_percent = 10; empty_percent = 10; bias_slice = 2; bias_percent = 80;
    run(4000, "slice 2 favoured");
    drain();
    check_streams("slice 2 favoured");

    // slow slices: credits run out
    reset_all();
    valid_percent = 100; pop_percent = '{25, 25, 25, 25}; eoq_percent = 15; empty_percent = 20; bias_slice = 0; bias_percent = 30;
    run(4000, "slow slices");
    drain();
    check_streams("slow slices");

    // end-of-query markers and ring flushes
    reset_all();
    valid_percent = 70; pop_percent = '{60, 60, 60, 60}; eoq_percent = 30; empty_percent = 40; flush_percent = 30; bias_slice = -1;
    run(6000, "markers and flushes");
    drain();
    check_streams("markers and flushes");

    // flushes while the pins stall
    reset_all();
    valid_percent = 20; pop_percent = '{90, 90, 90, 90}; eoq_percent = 5; empty_percent = 50; flush_percent = 100; bias_slice = 1; bias_percent = 50;
    run(4000, "sparse rows, many flushes");
    drain();
    check_streams("sparse rows, many flushes");

    if (accepted_rows_rtl != rows_in) begin
      $error("rows_accepted sums to %0d, %0d rows sent", accepted_rows_rtl, rows_in); errors++;
    end
    $display("rows in %0d, rows out %0d, errors %0d", rows_in, rows_out, errors);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
