// ============================================================================
// pagg_packer_model.sv : behavioural packer for the control tests
// ============================================================================

`timescale 1ns/1ps

// Returns eviction credits, completes a ring flush once every slice has sent
// its flush-done, and pulses message_started and stall_cycle at random. It
// sends no message, so returned message credits only add up, and the
// overflow flag is set once they pass 255.
module pagg_packer (
  input logic clk, rst_n, scan_en, input logic [3:0] evict_valid, evict_done, evict_flush,
  input logic [4*64-1:0] evict_key, input logic [4*40-1:0] evict_sum, input logic [4*17-1:0] evict_count,
  input logic [4*6-1:0] evict_dest, output logic [3:0] evict_credit, input logic [7:0] credit_limit,
  input logic credit_valid, input logic [3:0] credit_count, output logic msg_valid, input logic msg_ready,
  output logic [511:0] msg_data, output logic msg_first, msg_last, flush_complete, message_started, stall_cycle,
  output logic credit_overflow);
  int flush_dones[4];
  int messages = 0, stalls = 0, flushes_completed = 0;
  int held = 0;
  int complete_delay = -1;
  bit quiet = 0;
  assign msg_valid = 0; assign msg_data = '0; assign msg_first = 0; assign msg_last = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      evict_credit <= 0; flush_complete <= 0; message_started <= 0; stall_cycle <= 0;
      credit_overflow <= 0;
      held = 0;
      for (int s = 0; s < 4; s++) flush_dones[s] = 0;
      complete_delay = -1;
      messages = 0; stalls = 0;
    end else begin
      evict_credit <= evict_valid;
      if (credit_valid) begin
        held += credit_count;
        if (held > 255) begin
          held = 255;
          credit_overflow <= 1;
        end
      end
      flush_complete <= 0;
      message_started <= !quiet && $urandom_range(7) == 0;
      stall_cycle <= !quiet && $urandom_range(5) == 0;
      if (message_started) messages++;
      if (stall_cycle) stalls++;
      for (int s = 0; s < 4; s++) if (evict_valid[s] && evict_done[s] && evict_flush[s]) flush_dones[s]++;
      if (flush_dones[0] > 0 && flush_dones[1] > 0 && flush_dones[2] > 0 && flush_dones[3] > 0) begin
        for (int s = 0; s < 4; s++) flush_dones[s]--;
        complete_delay = $urandom_range(1, 30);
      end
      if (complete_delay == 0) begin
        flush_complete <= 1;
        flushes_completed++;
      end
      if (complete_delay >= 0) complete_delay--;
    end
  end
endmodule
