// ============================================================================
// pagg_slice_model.sv : behavioural slice for the control tests
// ============================================================================

`timescale 1ns/1ps

// Pops one queue entry a cycle, sends a flush-done behind each marker, pulses
// the statistics and now and then sends an entry.
module pagg_slice import pagg_pkg::*; (
  input  logic core_clk, input logic core_rst_n,
  input  logic [LANES-1:0] lane_valid, lane_marker, lane_flush,
  input  logic [LANES*KEY_W-1:0] lane_key, input logic [LANES*VALUE_W-1:0] lane_value,
  input  logic [LANES*DEST_W-1:0] lane_dest, input logic [LANES*SET_W-1:0] lane_set,
  output logic lane_credit,
  output logic evict_valid, evict_done, evict_flush, output logic [KEY_W-1:0] evict_key,
  output logic [SUM_W-1:0] evict_sum, output logic [COUNT_W-1:0] evict_count, output logic [DEST_W-1:0] evict_dest,
  input  logic evict_credit, input logic [SUM_W-1:0] cfg_sum_threshold, input logic [COUNT_W-1:0] cfg_count_threshold,
  output logic stat_hit, stat_miss, stat_evict, input logic scan_en, input logic [3:0] scan_in, output logic [3:0] scan_out);

  // entry: -1 end-of-query marker, -2 ring flush marker, else the row's value
  int queue[$];
  int received[$];
  int evict_credits;
  int done_pending[$];
  int hits = 0, misses = 0, evictions = 0;
  bit stall = 0;
  bit quiet = 0;
  assign scan_out = scan_in;
  assign evict_key = '0;
  assign evict_sum = '0;
  assign evict_count = '0;
  assign evict_dest = '0;

  logic [1:0] reset_sync;
  always @(posedge core_clk) reset_sync <= {reset_sync[0], core_rst_n};

  always @(posedge core_clk) begin
    if (!reset_sync[1]) begin
      queue.delete(); done_pending.delete();
      hits = 0; misses = 0; evictions = 0;
      lane_credit <= 0; evict_valid <= 0; evict_done <= 0; evict_flush <= 0;
      stat_hit <= 0; stat_miss <= 0; stat_evict <= 0;
      evict_credits = EVICT_CREDITS;
    end else begin
      lane_credit <= 0; stat_hit <= 0; stat_miss <= 0; stat_evict <= 0;
      evict_valid <= 0; evict_done <= 0; evict_flush <= 0;
      if (evict_credit) evict_credits++;
      // pop one entry
      if (queue.size() != 0 && !stall) begin
        automatic int e = queue.pop_front();
        lane_credit <= 1;
        if (e < 0) done_pending.push_back(e);
        else if ($urandom_range(1)) begin stat_hit <= 1; hits++; end
        else begin stat_miss <= 1; misses++; end
      end
      // flush-done beats, and now and then an entry beat
      if (evict_credits > 0 && done_pending.size() != 0) begin
        automatic int e = done_pending.pop_front();
        evict_valid <= 1; evict_done <= 1; evict_flush <= (e == -2);
        evict_credits--;
      end else if (evict_credits > 0 && !quiet && $urandom_range(15) == 0) begin
        evict_valid <= 1; stat_evict <= 1; evictions++;
        evict_credits--;
      end
      // write the lanes
      for (int l = 0; l < LANES; l++) if (lane_valid[l]) begin
        automatic int e = lane_marker[l] ? (lane_flush[l] ? -2 : -1) : int'(lane_value[32*l +: 32]);
        queue.push_back(e);
        received.push_back(e);
      end
    end
  end
endmodule

