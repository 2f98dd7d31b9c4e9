// ============================================================================
// scan_tb.sv : scan shift through every chain of a placed level
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // CHAINS, LENGTH and INVERT, traced from the netlist under test
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 96;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Both clocks run in phase at the shift period. Resets stay released and
  // every functional input is held, since the chains alone must move.
`ifdef SCAN_TOP
  pagg_top dut (
    .core_clk       (clk),
    .ring_clk       (clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .row_valid      (1'b0),
    .row_ready      (),
    .row_data       (512'b0),
    .msg_valid      (),
    .msg_ready      (1'b0),
    .msg_data       (),
    .msg_first      (),
    .msg_last       (),
    .credit_valid   (1'b0),
    .credit_count   (4'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_addr   (8'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_done  (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  pagg_slice dut (
    .core_clk            (clk),
    .core_rst_n          (1'b1),
    .lane_valid          (4'b0),
    .lane_marker         (4'b0),
    .lane_flush          (4'b0),
    .lane_key            (256'b0),
    .lane_value          (128'b0),
    .lane_dest           (24'b0),
    .lane_set            (28'b0),
    .lane_credit         (),
    .evict_valid         (),
    .evict_done          (),
    .evict_flush         (),
    .evict_key           (),
    .evict_sum           (),
    .evict_count         (),
    .evict_dest          (),
    .evict_credit        (1'b0),
    .cfg_sum_threshold   (40'b0),
    .cfg_count_threshold (17'b0),
    .stat_hit            (),
    .stat_miss           (),
    .stat_evict          (),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern
  // ==========================================================================

  int longest;
  int shortest;
  bit pattern [CHAINS][$];

  initial begin
    longest = 0;
    shortest = LENGTH[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      if (LENGTH[chain] < shortest) shortest = LENGTH[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + EXTRA; bit_index++) begin
        pattern[chain].push_back(bit'($urandom));
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit n enters at rising edge n and leaves a chain of length L after edge
  // n + L - 1, so it is read on the falling edge after that one.
  int errors = 0;
  int checked [CHAINS];

  initial begin
    int edge_count;
    edge_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) checked[chain] = 0;

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    while (edge_count < longest + EXTRA) begin
      @(negedge clk);
      edge_count++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - LENGTH[chain];
        if (position >= 0 && position < EXTRA) begin
          logic expected;
          expected = pattern[chain][position] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("scan: chain %0d bit %0d: scan_out %b, expected %b", chain, position,
                       scan_out[chain], expected);
            end
          end
        end
        if (edge_count < longest + EXTRA) scan_in[chain] = pattern[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != EXTRA) begin
        errors++;
        $display("scan: chain %0d: %0d bits compared, expected %0d", chain, checked[chain], EXTRA);
      end
    end

    if (errors == 0) begin
      $display("scan: %0d chains, %0d to %0d flops, %0d bits each compared", CHAINS,
               shortest, longest, EXTRA);
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d mismatches", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
