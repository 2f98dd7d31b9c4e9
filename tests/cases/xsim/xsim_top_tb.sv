// ============================================================================
// xsim_top_tb.sv : top control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xsim_top_tb;

  localparam real CORE_PERIOD       = 1.25;
  localparam real RING_PERIOD       = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  BEATS             = 6;
  localparam int  TIMEOUT           = 6000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [511:0] row_data = '0;
  logic         msg_valid;
  logic         msg_ready = 1'b0;
  logic [511:0] msg_data;
  logic         msg_first;
  logic         msg_last;
  logic         credit_valid = 1'b0;
  logic [3:0]   credit_count = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_done = 1'b0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [20:0]  scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  pagg_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready),
    .msg_data       (msg_data),
    .msg_first      (msg_first),
    .msg_last       (msg_last),
    .credit_valid   (credit_valid),
    .credit_count   (credit_count),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (21'b0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Each side is checked from the third rising edge of its clock after its
  // reset pin falls. The core side also needs the ring reset, which reaches
  // it through a core_clk synchronizer, so it waits for both.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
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
    if (core_armed) begin
      check_known("row_ready", row_ready);
      check_known("msg_valid", msg_valid);
      check_known("msg_first", msg_first);
      check_known("msg_last", msg_last);
    end
    if (ring_armed) begin
      check_known("ring_out_valid", ring_out_valid);
      check_known("ring_out_write", ring_out_write);
      check_known("ring_out_done", ring_out_done);
    end
  end

  // ==========================================================================
  // Message side
  // ==========================================================================

  int headers = 0;
  int closing_headers = 0;
  int closed_queries = 0;
  bit in_closing = 1'b0;
  int frames_served = 0;
  int core_cycle = 0;
  int release_cycle = 0;

  int ready_cycle = -1;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(negedge core_clk) begin
    if (release_cycle > 0 && ready_cycle < 0 && row_ready === 1'b1) ready_cycle = core_cycle;
  end

  always @(posedge core_clk) begin
    if (core_armed && msg_valid === 1'b1 && msg_ready === 1'b1) begin
      if (msg_first === 1'b1) begin
        headers <= headers + 1;
        if (msg_data[16] === 1'b1) begin
          closing_headers <= closing_headers + 1;
          in_closing = 1'b1;
        end
      end
      if (msg_last === 1'b1 && in_closing) begin
        closed_queries <= closed_queries + 1;
        in_closing = 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin
    msg_ready <= ($urandom_range(3) != 0);
  end

  always @(posedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1 && ring_out_done === 1'b1) begin
      frames_served <= frames_served + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [63:0] keys [8];

  function automatic logic [127:0] slot(bit end_of_query);
    logic [127:0] value;
    value = '0;
    value[63:0]   = keys[$urandom_range(7)];
    value[95:64]  = $urandom;
    value[101:96] = 6'($urandom_range(2) * 4 + 1);
    value[102]    = end_of_query;
    value[103]    = 1'b1;
    return value;
  endfunction

  // row_ready comes from a register, so it is stable at the falling edge
  task automatic send_beat(logic [511:0] beat);
    row_valid = 1'b1;
    row_data  = beat;
    while (row_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    row_valid = 1'b0;
    row_data  = {16{$urandom}};
  endtask

  initial begin
    int waited = 0;

    for (int index = 0; index < 8; index++) keys[index] = {$urandom, $urandom};
    row_data = {16{$urandom}};

    // Both resets from an unknown start, for their minimum lengths
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_armed = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        ring_rst_n = 1'b1;
      end
    join
    release_cycle = core_cycle;

    // Message credits, then a register read on the ring
    repeat (4) @(negedge core_clk);
    credit_valid = 1'b1;
    credit_count = 4'd15;
    repeat (2) @(negedge core_clk);
    credit_valid = 1'b0;
    credit_count = '0;

    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_addr  = 8'h08;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_addr  = '0;

    // Rows once the configuration is loaded, the last one ending the query
    while (row_ready !== 1'b1 && core_cycle - release_cycle < TIMEOUT) @(negedge core_clk);
    if (row_ready !== 1'b1) begin
      errors++;
      $display("xsim: row_ready still low %0d cycles after reset", core_cycle - release_cycle);
    end else begin
      $display("xsim: row_ready rose %0d cycles after both resets ended", ready_cycle - release_cycle);
      for (int beat = 0; beat < BEATS; beat++) begin
        send_beat({slot(beat == BEATS - 1), slot(0), slot(0), slot(0)});
      end
      waited = 0;
      while (closed_queries == 0 && waited < TIMEOUT) begin
        @(negedge core_clk);
        waited++;
      end
    end
    repeat (20) @(negedge core_clk);

    // The run must have reached the ring, the slices and the egress
    if (frames_served != 1) begin
      errors++;
      $display("xsim: %0d ring frames served, expected 1", frames_served);
    end
    if (closed_queries != 1) begin
      errors++;
      $display("xsim: %0d queries closed by a message, expected 1", closed_queries);
    end

    foreach (x_cycles[name]) begin
      errors++;
      $display("xsim: %s unknown in %0d cycles", name, x_cycles[name]);
    end
    $display("xsim: %0d rows, %0d messages, query closed %0d cycles after the last beat",
             4 * BEATS, headers, waited);
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $error("xsim: %0d faults", errors);
      $display("XSIM FAIL");
    end
    $finish;
  end

endmodule
