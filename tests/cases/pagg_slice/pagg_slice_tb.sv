// ============================================================================
// pagg_slice_tb.sv : slice testbench against a one-at-a-time cache model
// ============================================================================

`timescale 1ns/1ps

module pagg_slice_tb;
  import pagg_pkg::*;

  // Cache sets and the largest count threshold
  localparam int                 SETS                = 1 << SET_W;
  localparam logic [COUNT_W-1:0] COUNT_THRESHOLD_MAX = '1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic [LANES-1:0]         lane_valid = '0;
  logic [LANES-1:0]         lane_marker = '0;
  logic [LANES-1:0]         lane_flush = '0;
  logic [LANES*KEY_W-1:0]   lane_key = '0;
  logic [LANES*VALUE_W-1:0] lane_value = '0;
  logic [LANES*DEST_W-1:0]  lane_dest = '0;
  logic [LANES*SET_W-1:0]   lane_set = '0;
  logic                     lane_credit;
  logic                     evict_valid;
  logic                     evict_done;
  logic                     evict_flush;
  logic [KEY_W-1:0]         evict_key;
  logic [SUM_W-1:0]         evict_sum;
  logic [COUNT_W-1:0]       evict_count;
  logic [DEST_W-1:0]        evict_dest;
  logic                     evict_credit = 1'b0;
  logic [SUM_W-1:0]         cfg_sum_threshold = '0;
  logic [COUNT_W-1:0]       cfg_count_threshold = '0;
  logic                     stat_hit;
  logic                     stat_miss;
  logic                     stat_evict;
  logic                     scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0]  scan_in = '0;
  logic [SLICE_CHAINS-1:0]  scan_out;

  pagg_slice dut (.*);

  real half_period = 0.625;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever begin
      #(half_period) core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    bit          done;
    bit          flush;
    logic [63:0] key;
    longint      sum;
    int          count;
    logic [5:0]  dest;
  } beat_t;

  bit          cache_valid [SETS][WAYS];
  logic [63:0] cache_key   [SETS][WAYS];
  logic [5:0]  cache_dest  [SETS][WAYS];
  longint      cache_sum   [SETS][WAYS];
  int          cache_count [SETS][WAYS];
  int          pointer;
  longint      sum_limit;
  int          count_limit;

  beat_t expected_beats[$];
  bit    expected_hits[$];

  int errors = 0;
  int rows_applied = 0;
  int entries_expected = 0;
  int beats_seen = 0;
  int pulses_seen = 0;

  function automatic void model_clear();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        cache_valid[set][way] = 1'b0;
      end
    end
    pointer = 0;
  endfunction

  function automatic void expect_entry(int set, int way);
    beat_t beat;
    beat.done  = 1'b0;
    beat.flush = 1'b0;
    beat.key   = cache_key[set][way];
    beat.sum   = cache_sum[set][way];
    beat.count = cache_count[set][way];
    beat.dest  = cache_dest[set][way];
    expected_beats.push_back(beat);
    entries_expected++;
  endfunction

  function automatic void model_row(logic [63:0] key, int value, logic [5:0] dest, int set);
    int     way = -1;
    longint magnitude;
    for (int index = 0; index < WAYS; index++) begin
      if (cache_valid[set][index] && cache_key[set][index] == key) way = index;
    end
    if (way >= 0) begin
      cache_sum[set][way] += value;
      cache_count[set][way] += 1;
      expected_hits.push_back(1'b1);
    end else begin
      for (int index = WAYS - 1; index >= 0; index--) begin
        if (!cache_valid[set][index]) way = index;
      end
      if (way < 0) begin
        way = pointer;
        expect_entry(set, way);
        pointer = (pointer + 1) % WAYS;
      end
      cache_valid[set][way] = 1'b1;
      cache_key[set][way]   = key;
      cache_dest[set][way]  = dest;
      cache_sum[set][way]   = value;
      cache_count[set][way] = 1;
      expected_hits.push_back(1'b0);
    end
    magnitude = (cache_sum[set][way] < 0) ? -cache_sum[set][way] : cache_sum[set][way];
    if (magnitude >= sum_limit || cache_count[set][way] >= count_limit) begin
      expect_entry(set, way);
      cache_valid[set][way] = 1'b0;
    end
    rows_applied++;
  endfunction

  function automatic void model_marker(bit flush);
    beat_t beat;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (cache_valid[set][way]) begin
          expect_entry(set, way);
          cache_valid[set][way] = 1'b0;
        end
      end
    end
    beat.done  = 1'b1;
    beat.flush = flush;
    beat.key   = '0;
    beat.sum   = 0;
    beat.count = 0;
    beat.dest  = '0;
    expected_beats.push_back(beat);
  endfunction

  // ==========================================================================
  // Stimulus items
  // ==========================================================================

  typedef struct {
    bit          marker;
    bit          flush;
    logic [63:0] key;
    int          value;
    logic [5:0]  dest;
  } item_t;

  item_t items[$];

  // The slice takes the set from the lanes, so the bench picks it: the low
  // seven key bits, folded with bits 38:32
  function automatic int set_of(logic [63:0] key);
    return int'(key[6:0] ^ key[38:32]);
  endfunction

  function automatic logic [63:0] key_in_set(int set, int number);
    logic [63:0] key;
    key        = {32'(number * 2654435761), 32'h0};
    key[31:7]  = 25'(number * 7919 + 13);
    key[6:0]   = 7'(set) ^ key[38:32];
    return key;
  endfunction

  function automatic void add_row(logic [63:0] key, int value, logic [5:0] dest);
    item_t item;
    item.marker = 1'b0;
    item.flush  = 1'b0;
    item.key    = key;
    item.value  = value;
    item.dest   = dest;
    items.push_back(item);
  endfunction

  function automatic void add_marker(bit flush);
    item_t item;
    item.marker = 1'b1;
    item.flush  = flush;
    item.key    = '0;
    item.value  = 0;
    item.dest   = '0;
    items.push_back(item);
  endfunction

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  int lane_credits;
  int lanes_max = LANES;
  int credit_delay_max = 3;

  always @(posedge core_clk) begin
    if (core_rst_n && lane_credit) begin
      lane_credits++;
    end
  end

  // Items are applied to the model in the order they enter the queue
  task automatic drive_items();
    while (items.size() > 0) begin
      int count;
      @(negedge core_clk);
      count = $urandom_range(0, lanes_max);
      if (count > lane_credits) count = lane_credits;
      if (count > items.size()) count = items.size();
      lane_valid  = '0;
      lane_marker = 'x;
      lane_flush  = 'x;
      lane_key    = 'x;
      lane_value  = 'x;
      lane_dest   = 'x;
      lane_set    = 'x;
      for (int lane = 0; lane < count; lane++) begin
        item_t item = items.pop_front();
        lane_valid[lane]  = 1'b1;
        lane_marker[lane] = item.marker;
        lane_flush[lane]  = item.flush;
        if (item.marker) begin
          model_marker(item.flush);
        end else begin
          lane_key[lane*KEY_W +: KEY_W]       = item.key;
          lane_value[lane*VALUE_W +: VALUE_W] = item.value;
          lane_dest[lane*DEST_W +: DEST_W]    = item.dest;
          lane_set[lane*SET_W +: SET_W]       = SET_W'(set_of(item.key));
          model_row(item.key, item.value, item.dest, set_of(item.key));
        end
        lane_credits--;
      end
    end
    @(negedge core_clk);
    lane_valid = '0;
  endtask

  // ==========================================================================
  // Eviction side and statistics
  // ==========================================================================

  int credit_delays[$];

  always @(posedge core_clk) begin : check_outputs
    beat_t beat;
    if (!core_rst_n) begin
      credit_delays.delete();
    end else begin
      if (evict_valid) begin
        beats_seen++;
        if (expected_beats.size() == 0) begin
          $display("ERROR at %0t: beat with no entry expected (key %h)", $time, evict_key);
          errors++;
        end else begin
          beat = expected_beats.pop_front();
          if (evict_done !== beat.done || (beat.done && evict_flush !== beat.flush) ||
              evict_key !== beat.key || evict_sum !== SUM_W'(beat.sum) ||
              evict_count !== COUNT_W'(beat.count) || evict_dest !== beat.dest) begin
            $display("ERROR at %0t: beat done %b key %h sum %0d count %0d dest %0d, expected done %b key %h sum %0d count %0d dest %0d",
                     $time, evict_done, evict_key, $signed(evict_sum), evict_count, evict_dest,
                     beat.done, beat.key, beat.sum, beat.count, beat.dest);
            errors++;
          end
        end
        credit_delays.push_back($urandom_range(1, credit_delay_max));
        if (credit_delays.size() > EVICT_CREDITS) begin
          $display("ERROR at %0t: %0d eviction beats without credit", $time, credit_delays.size());
          errors++;
        end
      end
      if (stat_evict !== (evict_valid & ~evict_done)) begin
        $display("ERROR at %0t: stat_evict %b on a beat with valid %b and done %b", $time, stat_evict, evict_valid, evict_done);
        errors++;
      end
      if (stat_hit === 1'b1 && stat_miss === 1'b1) begin
        $display("ERROR at %0t: stat_hit and stat_miss together", $time);
        errors++;
      end
      if (stat_hit === 1'b1 || stat_miss === 1'b1) begin
        pulses_seen++;
        if (expected_hits.size() == 0) begin
          $display("ERROR at %0t: hit or miss pulse with no row", $time);
          errors++;
        end else if (expected_hits.pop_front() !== stat_hit) begin
          $display("ERROR at %0t: stat_hit %b against the model", $time, stat_hit);
          errors++;
        end
      end
      if ($isunknown({lane_credit, evict_valid, stat_hit, stat_miss, stat_evict})) begin
        $display("ERROR at %0t: unknown control output", $time);
        errors++;
      end
      if (evict_valid && $isunknown({evict_done, evict_flush, evict_key, evict_sum, evict_count, evict_dest})) begin
        $display("ERROR at %0t: unknown field on an eviction beat", $time);
        errors++;
      end
    end
  end

  // Credits return after a random delay
  always @(negedge core_clk) begin
    evict_credit = 1'b0;
    foreach (credit_delays[index]) begin
      credit_delays[index]--;
    end
    if (credit_delays.size() > 0 && credit_delays[0] <= 0) begin
      void'(credit_delays.pop_front());
      evict_credit = 1'b1;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic start_phase(longint sum_threshold, int count_threshold);
    core_rst_n          = 1'b0;
    cfg_sum_threshold   = SUM_W'(sum_threshold);
    cfg_count_threshold = COUNT_W'(count_threshold);
    sum_limit           = (sum_threshold > longint'(SUM_THRESHOLD_MAX)) ? longint'(SUM_THRESHOLD_MAX) : sum_threshold;
    count_limit         = count_threshold;
    repeat (10) @(negedge core_clk);
    lane_credits = IQ_DEPTH;
    model_clear();
    core_rst_n = 1'b1;
    // The top sends no lane in the first cycles after a reset
    repeat (3) @(negedge core_clk);
  endtask

  // A final end-of-query marker flushes the cache, so every entry is compared
  task automatic finish_phase(string name);
    int cycles = 0;
    add_marker(1'b0);
    drive_items();
    while ((expected_beats.size() > 0 || expected_hits.size() > 0 ||
            lane_credits != IQ_DEPTH || credit_delays.size() > 0) && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      $display("ERROR: phase %s stalled with %0d beats and %0d rows expected, %0d lane credits",
               name, expected_beats.size(), expected_hits.size(), lane_credits);
      errors++;
      expected_beats.delete();
      expected_hits.delete();
    end
    $display("phase %-30s rows %6d  entries %6d  beats %6d  errors %0d",
             name, rows_applied, entries_expected, beats_seen, errors);
  endtask

  // Same key with 0 to 6 rows of other sets between, which reaches the loop,
  // P4, both history entries and the macro
  task automatic same_key_phase();
    start_phase(longint'(SUM_THRESHOLD_MAX), COUNT_THRESHOLD_MAX);
    for (int distance = 0; distance <= 6; distance++) begin
      logic [63:0] key = key_in_set(5, 100 + distance);
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        add_row(key, repeat_index * 3 + distance - 7, 6'(distance));
        for (int other = 0; other < distance; other++) begin
          add_row(key_in_set(20 + other, 200 + other), 1, 6'd1);
        end
      end
    end
    lanes_max = LANES;
    credit_delay_max = 1;
    finish_phase("same key at distance 0 to 6");
  endtask

  // Two missed keys of one set 0 to 5 rows apart, over sets with 0 to 4 ways
  // in use
  task automatic set_conflict_phase();
    start_phase(longint'(SUM_THRESHOLD_MAX), COUNT_THRESHOLD_MAX);
    for (int gap = 0; gap <= 5; gap++) begin
      for (int fill = 0; fill <= WAYS; fill++) begin
        int set = 10 + gap * 5 + fill;
        for (int way = 0; way < fill; way++) add_row(key_in_set(set, 1000 + way), 5, 6'd2);
        for (int other = 0; other < 8; other++) add_row(key_in_set(set + 60, 2000 + other), 1, 6'd1);
        add_row(key_in_set(set, 3000 + gap), 10, 6'd3);
        for (int other = 0; other < gap; other++) add_row(key_in_set(100 + other, 4000 + other), 1, 6'd1);
        add_row(key_in_set(set, 5000 + gap), 20, 6'd4);
        add_row(key_in_set(set, 3000 + gap), 30, 6'd3);
      end
    end
    lanes_max = LANES;
    credit_delay_max = 1;
    finish_phase("two misses 0 to 5 apart");
  endtask

  task automatic count_seal_phase(int threshold);
    start_phase(longint'(SUM_THRESHOLD_MAX), threshold);
    for (int distance = 0; distance <= 5; distance++) begin
      for (int repeat_index = 0; repeat_index < 3 * threshold + 5; repeat_index++) begin
        add_row(key_in_set(7, 50 + distance), repeat_index - 3, 6'(distance));
        for (int other = 0; other < distance; other++) add_row(key_in_set(7, 60 + other), 2, 6'd2);
      end
    end
    lanes_max = LANES;
    credit_delay_max = 2;
    finish_phase($sformatf("count threshold %0d", threshold));
  endtask

  task automatic sum_seal_phase();
    start_phase(1000, COUNT_THRESHOLD_MAX);
    for (int row = 0; row < 400; row++) begin
      int number = $urandom_range(0, 5);
      add_row(key_in_set(3 + number % 2, 70 + number), int'($urandom_range(0, 700)) - (number < 3 ? 100 : 600), 6'(number));
    end
    lanes_max = LANES;
    credit_delay_max = 3;
    finish_phase("sum threshold 1000");

    // Extreme values at the largest threshold that the top passes on
    start_phase(longint'(SUM_THRESHOLD_MAX), COUNT_THRESHOLD_MAX);
    for (int row = 0; row < 600; row++) begin
      int number = $urandom_range(0, 3);
      add_row(key_in_set(9, 80 + number), (number < 2) ? 32'h7FFF_FFFF : 32'h8000_0000, 6'(number));
    end
    finish_phase("sum threshold at the ceiling, extreme values");

    start_phase(0, COUNT_THRESHOLD_MAX);
    for (int row = 0; row < 50; row++) add_row(key_in_set(9, 80 + row % 3), row, 6'd1);
    finish_phase("sum threshold 0");
  endtask

  // Markers of both types, back to back, on an empty and on a full cache
  task automatic flush_phase();
    start_phase(longint'(SUM_THRESHOLD_MAX), COUNT_THRESHOLD_MAX);
    add_marker(1'b1);
    for (int set = 0; set < SETS; set++) begin
      for (int number = 0; number < 5; number++) add_row(key_in_set(set, 9000 + number), set + number, 6'(number));
    end
    add_marker(1'b1);
    add_marker(1'b0);
    for (int row = 0; row < 40; row++) add_row(key_in_set(row % 3, 9100 + row % 7), row, 6'(row));
    add_marker(1'b1);
    for (int row = 0; row < 40; row++) add_row(key_in_set(row % 3, 9100 + row % 7), row, 6'(row));
    lanes_max = LANES;
    credit_delay_max = 4;
    finish_phase("flush walks");
  endtask

  // Rows over few sets and keys, rare markers, random lanes, thresholds and
  // credit delays
  task automatic random_phase(int rows);
    longint sum_threshold;
    int     count_threshold;
    int     sets = $urandom_range(1, 6);
    int     keys = $urandom_range(4, 30);
    case ($urandom_range(0, 3))
      0:       sum_threshold = longint'(SUM_THRESHOLD_MAX);
      1:       sum_threshold = $urandom_range(100, 5000);
      2:       sum_threshold = longint'(SUM_THRESHOLD_MAX) - $urandom_range(1, 1 << 20);
      default: sum_threshold = $urandom_range(0, 3);
    endcase
    count_threshold = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : $urandom_range(2, 70);
    start_phase(sum_threshold, count_threshold);
    for (int row = 0; row < rows; row++) begin
      int number = $urandom_range(0, keys - 1);
      if ($urandom_range(0, 199) == 0) begin
        add_marker(1'($urandom_range(0, 1)));
      end else begin
        add_row(key_in_set(number % sets * 17, number), int'($urandom()) >>> $urandom_range(0, 31), 6'($urandom()));
      end
    end
    lanes_max = $urandom_range(1, LANES);
    credit_delay_max = $urandom_range(1, 12);
    finish_phase($sformatf("random, %0d sets, %0d keys", sets, keys));
  endtask

  // ==========================================================================
  // Runs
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
    if (test == "all" || test == "same_key") begin
      same_key_phase();
    end
    if (test == "all" || test == "set_conflict") begin
      set_conflict_phase();
    end
    if (test == "all" || test == "seal") begin
      count_seal_phase(1);
      count_seal_phase(2);
      count_seal_phase(64);
      sum_seal_phase();
    end
    if (test == "all" || test == "flush") begin
      flush_phase();
    end
    if (test == "all" || test == "random") begin
      for (int phase = 0; phase < 6; phase++) begin
        random_phase(3000);
      end
    end
    if (errors == 0 && rows_applied > 0 && pulses_seen == rows_applied && beats_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d rows, %0d hit or miss pulses", errors, rows_applied, pulses_seen);
      $error("slice bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $error("slice bench watchdog");
    $finish;
  end

endmodule
