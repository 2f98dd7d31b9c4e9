// ============================================================================
// pagg_top_eoq_tb.sv : end of query behind a held full message
// ============================================================================

`timescale 1ns/1ps

module pagg_top_eoq_tb;

  logic core_clk = 0, ring_clk = 0;
  logic core_rst_n = 0, ring_rst_n = 0;
  logic row_valid = 0;
  logic row_ready;
  logic [511:0] row_data = '0;
  logic msg_valid, msg_first, msg_last;
  logic msg_ready = 1;
  logic [511:0] msg_data;
  logic credit_valid = 0;
  logic [3:0] credit_count = 0;
  logic ring_in_valid = 0, ring_in_write = 0, ring_in_done = 0;
  logic [7:0] ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid, ring_out_write, ring_out_done;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic [20:0] scan_in = 0, scan_out;

  // Every ring edge comes 0.275 ns after a core edge, so the two never meet
  always #0.625 core_clk = ~core_clk;
  initial begin #3.4; forever #5 ring_clk = ~ring_clk; end

  pagg_top dut (.*);

  int errors = 0;
  string phase = "start";

  task automatic fail(input string text);
    $display("ERROR %0t: [%s] %s", $time, phase, text);
    errors++;
  endtask

  // ==========================================================================
  // Message monitor
  // ==========================================================================

  typedef struct {
    logic [511:0] data;
    logic         first, last;
    int           edge_number;
  } beat_t;

  beat_t beats[$];
  int    core_edges = 0;
  bit    running = 0;

  always @(posedge core_clk) core_edges++;

  // Sampled between edges, so a beat counts with the edge that presented it
  always @(negedge core_clk) begin
    if (running) begin
      if ($isunknown(msg_valid)) fail("msg_valid unknown");
      else if (msg_valid && msg_ready) begin
        beat_t b;
        b.data = msg_data; b.first = msg_first; b.last = msg_last; b.edge_number = core_edges;
        beats.push_back(b);
        if (msg_first)
          $display("  message header %h at core edge %0d (dest %0d, count %0d, eoq %0d, last %0d)",
                   msg_data[16:0], core_edges, msg_data[5:0], msg_data[12:8], msg_data[16], msg_last);
      end
    end
  end

  function automatic int headers_seen();
    int n = 0;
    foreach (beats[i]) n += beats[i].first === 1;
    return n;
  endfunction

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  // time and core edge count where the last frame appeared on ring_out_
  int      leave_edge;
  realtime leave_time;

  task automatic ring_frame(input bit write, input logic [5:0] index, input logic [31:0] data,
                            output logic [31:0] data_out);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1; ring_in_write = write; ring_in_done = 0; ring_in_addr = {2'b00, index}; ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 0; ring_in_write = 0; ring_in_addr = 0; ring_in_data = 0;
    @(posedge ring_clk);
    leave_edge = core_edges;
    leave_time = $realtime;
    @(negedge ring_clk);
    data_out = ring_out_data;
    if (ring_out_valid !== 1 || ring_out_done !== 1 || ring_out_write !== write || ring_out_addr !== {2'b00, index})
      fail($sformatf("%s of %h returned valid %b done %b write %b addr %h", write ? "write" : "read", index,
           ring_out_valid, ring_out_done, ring_out_write, ring_out_addr));
    else if (write && ring_out_data !== data)
      fail($sformatf("write of %h returned data %h", index, ring_out_data));
  endtask

  task automatic ring_write(input logic [5:0] index, input logic [31:0] data);
    logic [31:0] unused;
    ring_frame(1, index, data, unused);
  endtask

  task automatic ring_read(input logic [5:0] index, output logic [31:0] data);
    ring_frame(0, index, 32'hA5A5_5A5A, data);
  endtask

  // ==========================================================================
  // Resets, credits and rows
  // ==========================================================================

  // Both resets at their minimum lengths, each counted in edges of its clock
  task automatic reset_both();
    running = 0;
    @(negedge ring_clk);
    core_rst_n = 0; ring_rst_n = 0;
    fork
      begin repeat (8) @(posedge core_clk); @(negedge core_clk); core_rst_n = 1; end
      begin repeat (4) @(posedge ring_clk); @(negedge ring_clk); ring_rst_n = 1; end
    join
    repeat (4) @(posedge core_clk);
    beats.delete();
    running = 1;
  endtask

  task automatic wait_ready();
    int n = 0;
    @(negedge core_clk);
    while (row_ready !== 1 && n < 5000) begin @(negedge core_clk); n++; end
    if (row_ready !== 1) fail("row_ready did not rise after the reset");
  endtask

  task automatic grant_credits(input int total);
    while (total > 0) begin
      @(negedge core_clk);
      credit_valid = 1;
      credit_count = total > 15 ? 15 : 4'(total);
      total -= credit_count;
    end
    @(negedge core_clk);
    credit_valid = 0;
    credit_count = 0;
  endtask

  // row_ready is a register, so its value between edges decides the next edge
  task automatic send_beat(input logic [511:0] beat);
    int n = 0;
    @(negedge core_clk);
    row_valid = 1;
    row_data = beat;
    while (row_ready !== 1 && n < 2000) begin @(negedge core_clk); n++; end
    if (row_ready !== 1) fail("row beat not accepted");
    @(negedge core_clk);
    row_valid = 0;
    row_data = '0;
  endtask

  function automatic logic [127:0] slot(input logic [63:0] key, input logic [31:0] value, input logic [5:0] dest,
                                        input bit eoq, input bit valid);
    return {24'b0, valid, eoq, dest, value, key};
  endfunction

  logic [63:0] keys[16];
  logic [31:0] values[16];

  task automatic make_rows();
    for (int i = 0; i < 16; i++) begin
      keys[i] = 64'h0123_4567_89AB_CDEF ^ (64'(i) * 64'h9E37_79B9_7F4A_7C15);
      values[i] = (i % 2) ? -32'(1000 * i + 7) : 32'(1000 * i + 7);
    end
    keys[0] = 0;
    values[1] = 32'h8000_0000;
    values[2] = 32'h7FFF_FFFF;
    values[3] = 32'hFFFF_FFFF;
  endtask

  task automatic send_rows();
    for (int b = 0; b < 4; b++) begin
      logic [511:0] beat;
      for (int s = 0; s < 4; s++) beat[128*s +: 128] = slot(keys[4*b + s], values[4*b + s], 6'd5, 0, 1);
      send_beat(beat);
    end
  endtask

  // ==========================================================================
  // Message checks
  // ==========================================================================

  // The order of entries between slices is free, so each key is looked up
  task automatic check_entries(input int start, input int count);
    bit seen[16];
    int beats_expected = (count + 3) / 4;
    foreach (seen[i]) seen[i] = 0;
    for (int k = 0; k < beats_expected; k++) begin
      beat_t b = beats[start + k];
      if (b.first !== 0) fail($sformatf("entry beat %0d has msg_first %b", k, b.first));
      if (b.last !== (k == beats_expected - 1)) fail($sformatf("entry beat %0d has msg_last %b", k, b.last));
      for (int j = 0; j < 4; j++) begin
        logic [127:0] entry = b.data[128*j +: 128];
        if (4*k + j >= count) begin
          if (entry !== '0) fail($sformatf("slot %0d beyond the count is %h", 4*k + j, entry));
          continue;
        end
        begin
          int found = -1;
          for (int i = 0; i < 16; i++) if (keys[i] === entry[63:0]) found = i;
          if (found < 0) fail($sformatf("entry %0d has unknown key %h", 4*k + j, entry[63:0]));
          else if (seen[found]) fail($sformatf("key %h sent twice", entry[63:0]));
          else begin
            logic [39:0] sum = {{8{values[found][31]}}, values[found]};
            seen[found] = 1;
            if (entry[103:64] !== sum) fail($sformatf("key %h sum %h, expected %h", entry[63:0], entry[103:64], sum));
            if (entry[120:104] !== 17'd1) fail($sformatf("key %h count %0d", entry[63:0], entry[120:104]));
            if (entry[126:121] !== 0) fail($sformatf("key %h bits 126:121 are %b", entry[63:0], entry[126:121]));
            if (entry[127] !== 1) fail($sformatf("key %h without its slot valid bit", entry[63:0]));
          end
        end
      end
    end
    if (count > 0) foreach (seen[i]) if (!seen[i]) fail($sformatf("key %h missing", keys[i]));
  endtask

  // Returns the index of the beat after the message
  task automatic check_message(input int start, input logic [5:0] dest, input int count, input bit eoq,
                               output int next);
    logic [511:0] header = {495'b0, eoq, 3'b0, 5'(count), 2'b0, dest};
    int length = 1 + (count + 3) / 4;
    next = start + length;
    if (beats.size() < start + length) begin
      fail($sformatf("message of dest %0d at beat %0d incomplete: %0d beats seen", dest, start, beats.size() - start));
      return;
    end
    if (beats[start].first !== 1) fail("message does not begin with msg_first");
    if (beats[start].data !== header)
      fail($sformatf("header %h, expected dest %0d count %0d eoq %0d", beats[start].data[31:0], dest, count, eoq));
    if (beats[start].last !== (count == 0)) fail($sformatf("header msg_last %b with count %0d", beats[start].last, count));
    check_entries(start + 1, count);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // The section 6.3 time of a flush from empty caches with no beat ahead
  localparam int FLUSH_TIME = 17 + 128;

  logic [31:0] value;

  task automatic setup();
    reset_both();
    wait_ready();
    grant_credits(60);

    // the threshold and limit writes find no transfer under way
    repeat (16) @(posedge ring_clk);
    ring_write(3, 1);
    repeat (8) @(posedge ring_clk);
    ring_write(4, 0);
    repeat (2) @(posedge ring_clk);

    make_rows();
    send_rows();
  endtask

  // Returns the core edge where the limit write's frame left the ring
  task automatic open_limit(output int opened);
    if (headers_seen() != 0) fail($sformatf("%0d headers with a limit of 0", headers_seen()));
    repeat (8) @(posedge ring_clk);
    ring_write(4, 255);
    opened = leave_edge;
  endtask

  task automatic wait_headers(input int count, input int limit);
    int n = 0;
    while ((headers_seen() < count || (beats.size() > 0 && beats[$].last !== 1)) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
  endtask

  // The held message waits only for a usable credit, so it starts 3 cycles
  // after the core copy, which is loaded within 4 of the frame leaving.
  task automatic check_release(input int opened);
    if (beats.size() == 0) return;
    if (beats[0].edge_number - opened > 7)
      fail($sformatf("first header %0d core cycles after the limit write left the ring, bound 7",
           beats[0].edge_number - opened));
    $display("  first header %0d core cycles after the limit write left the ring", beats[0].edge_number - opened);
  endtask

  task automatic check_counters(input int messages);
    int n = 0;
    logic [31:0] counter[7];
    ring_write(0, 2);
    do begin ring_read(0, value); n++; end while (value[1] === 1 && n < 100);
    if (value[1] !== 0) fail("CONTROL.SNAPSHOT stuck at 1");
    for (int c = 0; c < 7; c++) ring_read(6'(8 + c), counter[c]);
    $display("  ROWS %0d HITS %0d MISSES %0d EVICTIONS %0d MESSAGES %0d STALL_CYCLES %0d STATUS %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6]);
    if (counter[0] !== 16) fail($sformatf("ROWS %0d, expected 16", counter[0]));
    if (counter[1] !== 0) fail($sformatf("HITS %0d, expected 0", counter[1]));
    if (counter[2] !== 16) fail($sformatf("MISSES %0d, expected 16", counter[2]));
    if (counter[3] !== 16) fail($sformatf("EVICTIONS %0d, expected 16", counter[3]));
    if (counter[4] !== messages) fail($sformatf("MESSAGES %0d, expected %0d", counter[4], messages));
    if (counter[6] !== 0) fail($sformatf("STATUS %0d, expected 0", counter[6]));
  endtask

  // ==========================================================================
  // End of query behind the full destination
  // ==========================================================================

  task automatic run_eoq();
    int opened, next;
    phase = "eoq";
    $display("case eoq");
    setup();
    send_beat({384'b0, slot(0, 0, 0, 1, 0)});

    repeat (600) @(posedge core_clk);
    open_limit(opened);
    wait_headers(2, 2000);
    check_release(opened);
    repeat (400) @(posedge core_clk);

    check_message(0, 5, 16, 0, next);
    check_message(next, 0, 0, 1, next);
    if (beats.size() > next) fail($sformatf("%0d beats after the header-only message", beats.size() - next));
    if (beats.size() >= next && beats[next - 1].edge_number - opened > (FLUSH_TIME * 11 + 9) / 10)
      fail($sformatf("end-of-query header %0d core cycles after the limit write", beats[next - 1].edge_number - opened));
    check_counters(2);
  endtask

  // ==========================================================================
  // Ring flush behind the full destination
  // ==========================================================================

  task automatic run_flush();
    int opened, next, reads, flush_edge, bound;
    realtime opened_time;
    phase = "flush";
    $display("case flush");
    setup();
    ring_write(0, 1);
    flush_edge = leave_edge;

    // FLUSH holds while the limit is 0
    reads = 0;
    while (core_edges - flush_edge < 600) begin
      ring_read(0, value);
      reads++;
      if (value[0] !== 1) fail($sformatf("FLUSH reads %b %0d core cycles after the write", value[0], leave_edge - flush_edge));
    end
    $display("  FLUSH polled in %0d reads over %0d core cycles", reads, leave_edge - flush_edge);

    open_limit(opened);
    opened_time = leave_time;

    // a read leaving this late must see the acknowledge
    bound = (11 * (FLUSH_TIME + 4) + 9) / 10;
    reads = 0;
    do begin
      ring_read(0, value);
      reads++;
      if (value[0] === 0 && headers_seen() == 0) fail("FLUSH reads 0 before the message started");
      if (value[0] !== 0 && leave_time - opened_time >= bound * 1.25 + 5 * 10.0)
        fail($sformatf("FLUSH still 1 at %0d core cycles after the limit write, bound %0d plus 5 ring cycles",
             leave_edge - opened, bound));
    end while (value[0] !== 0 && reads < 100);
    $display("  FLUSH read 0 on read %0d, leaving %0d core cycles after the limit write", reads, leave_edge - opened);

    wait_headers(1, 2000);
    check_release(opened);
    repeat (400) @(posedge core_clk);

    check_message(0, 5, 16, 0, next);
    if (beats.size() > next) fail($sformatf("%0d beats after the flushed message", beats.size() - next));
    check_counters(1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (test != "all" && test != "eoq" && test != "flush") begin
      fail($sformatf("unknown test %s", test));
    end
    if (test == "all" || test == "eoq") run_eoq();
    if (test == "all" || test == "flush") run_flush();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "checks failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end
endmodule
