// ============================================================================
// xsim_slice_tb.sv : slice control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xsim_slice_tb;

  localparam real CORE_PERIOD  = 1.25;
  localparam int  RESET_CYCLES = 8;
  localparam int  ROWS         = 24;
  localparam int  KEYS         = 6;
  localparam int  OUTSTANDING  = 4;
  localparam int  TIMEOUT      = 4000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic [3:0]   lane_valid = '0;
  logic [3:0]   lane_marker = '0;
  logic [3:0]   lane_flush = '0;
  logic [255:0] lane_key = '0;
  logic [127:0] lane_value = '0;
  logic [23:0]  lane_dest = '0;
  logic [27:0]  lane_set = '0;
  logic         lane_credit;
  logic         evict_valid;
  logic         evict_done;
  logic         evict_flush;
  logic [63:0]  evict_key;
  logic [39:0]  evict_sum;
  logic [16:0]  evict_count;
  logic [5:0]   evict_dest;
  logic         evict_credit = 1'b0;
  logic         stat_hit;
  logic         stat_miss;
  logic         stat_evict;
  logic [3:0]   scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Thresholds at their reset values, so that no entry is sealed early
  pagg_slice dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .lane_valid          (lane_valid),
    .lane_marker         (lane_marker),
    .lane_flush          (lane_flush),
    .lane_key            (lane_key),
    .lane_value          (lane_value),
    .lane_dest           (lane_dest),
    .lane_set            (lane_set),
    .lane_credit         (lane_credit),
    .evict_valid         (evict_valid),
    .evict_done          (evict_done),
    .evict_flush         (evict_flush),
    .evict_key           (evict_key),
    .evict_sum           (evict_sum),
    .evict_count         (evict_count),
    .evict_dest          (evict_dest),
    .evict_credit        (evict_credit),
    .cfg_sum_threshold   (40'h7F_8000_0000),
    .cfg_count_threshold (17'h1_FFFF),
    .stat_hit            (stat_hit),
    .stat_miss           (stat_miss),
    .stat_evict          (stat_evict),
    .scan_en             (1'b0),
    .scan_in             (4'b0),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Checked on every falling edge from the third rising edge after the
  // reset pin falls, when the synchronized reset has reached every register
  bit armed = 1'b0;
  int x_cycles [string];
  int errors = 0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!x_cycles.exists(name)) begin
        x_cycles[name] = 0;
        $display("xsim: %s is %b at %0.3f ns", name, value, $realtime);
      end
      x_cycles[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      check_known("lane_credit", lane_credit);
      check_known("evict_valid", evict_valid);
      check_known("evict_done", evict_done);
      check_known("stat_hit", stat_hit);
      check_known("stat_miss", stat_miss);
      check_known("stat_evict", stat_evict);
    end
  end

  // ==========================================================================
  // Counts and eviction credits
  // ==========================================================================

  int credits_back = 0;
  int lookups = 0;
  int entry_beats = 0;
  int evict_pulses = 0;
  int done_beats = 0;

  always @(posedge core_clk) begin
    if (armed) begin
      credits_back <= credits_back + (lane_credit === 1'b1);
      lookups      <= lookups + (stat_hit === 1'b1) + (stat_miss === 1'b1);
      evict_pulses <= evict_pulses + (stat_evict === 1'b1);
      entry_beats  <= entry_beats + (evict_valid === 1'b1 && evict_done === 1'b0);
      done_beats   <= done_beats + (evict_valid === 1'b1 && evict_done === 1'b1);
      evict_credit <= (evict_valid === 1'b1);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [63:0] keys [KEYS];
  int sent = 0;
  int keyed = 0;

  // Lanes are packed from lane 0 and never exceed the credits held back
  task automatic send_lanes(int count, bit marker);
    while (sent - credits_back + count > OUTSTANDING) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane]  = lane < count;
      lane_marker[lane] = marker && lane < count;
      lane_flush[lane]  = 1'b0;
      if (lane < count && !marker) begin
        logic [63:0] key;
        // each key once before the random draws, so that no seed leaves one out
        key = (keyed < KEYS) ? keys[keyed] : keys[$urandom_range(KEYS - 1)];
        keyed++;
        lane_key[64*lane +: 64]  = key;
        lane_value[32*lane +: 32] = $urandom;
        lane_dest[6*lane +: 6]   = key[13:8];
        lane_set[7*lane +: 7]    = key[6:0];
      end
    end
    sent += count;
    @(negedge core_clk);
    lane_valid  = '0;
    lane_marker = '0;
  endtask

  initial begin
    int rows_sent;
    int waited;

    // Distinct sets, so that every key stays cached until the flush walk
    for (int index = 0; index < KEYS; index++) begin
      keys[index] = {$urandom, $urandom};
      keys[index][6:0] = 7'(17 * index + 3);
    end

    // Reset from an unknown start, for its minimum length
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        armed = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Rows during the clear walk, then an end-of-query marker
    rows_sent = 0;
    while (rows_sent < ROWS) begin
      int count;
      count = $urandom_range(1, 4);
      if (count > ROWS - rows_sent) count = ROWS - rows_sent;
      send_lanes(count, 1'b0);
      rows_sent += count;
    end
    send_lanes(1, 1'b1);

    waited = 0;
    while (done_beats == 0 && waited < TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (20) @(negedge core_clk);

    // The run must have gone through issue, the flush walk and eviction
    if (done_beats != 1) begin
      errors++;
      $display("xsim: %0d flush-done markers after %0d cycles, expected 1", done_beats, waited);
    end
    if (lookups != ROWS) begin
      errors++;
      $display("xsim: %0d hit or miss pulses for %0d rows", lookups, ROWS);
    end
    if (credits_back != sent) begin
      errors++;
      $display("xsim: %0d lane credits back for %0d queue entries", credits_back, sent);
    end
    if (entry_beats != KEYS || evict_pulses != KEYS) begin
      errors++;
      $display("xsim: %0d entry beats and %0d evict pulses for %0d keys", entry_beats, evict_pulses, KEYS);
    end

    foreach (x_cycles[name]) begin
      errors++;
      $display("xsim: %s unknown in %0d cycles", name, x_cycles[name]);
    end
    $display("xsim: %0d rows, %0d entries evicted, flush done after %0d cycles", ROWS, entry_beats, waited);
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $error("xsim: %0d faults", errors);
      $display("XSIM FAIL");
    end
    $finish;
  end

endmodule
