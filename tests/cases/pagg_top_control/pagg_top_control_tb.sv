// ============================================================================
// pagg_top_control_tb.sv : ring, crossings and resets of the top
// ============================================================================

`timescale 1ns/1ps

// The slices and the packer are the behavioural models of this folder, so
// that the ring registers, the crossings, the counters and both resets are
// tested apart from the cache and the egress. The bench reaches into the
// design for the core copies and the models' counts.

module pagg_top_control_tb;

  import pagg_pkg::*;
  import pagg_top_pkg::*;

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

  always #0.625 core_clk = ~core_clk;
  initial begin #3.1; forever #5 ring_clk = ~ring_clk; end

  pagg_top dut (.*);

  int errors = 0;
  string phase = "start";

  task automatic fail(input string text);
    $error("[%s] %s", phase, text);
    errors++;
  endtask

  // ==========================================================================
  // Ring mirror
  // ==========================================================================

  logic [31:0] mirror_lo;
  logic [7:0]  mirror_hi;
  logic [16:0] mirror_count;
  logic [7:0]  mirror_limit;

  task automatic mirror_reset();
    mirror_lo = 32'h8000_0000; mirror_hi = 8'h7F; mirror_count = 17'h1FFFF; mirror_limit = 8'hFF;
  endtask

  function automatic logic [39:0] clamp(input logic [39:0] value);
    return value > 40'h7F_8000_0000 ? 40'h7F_8000_0000 : value;
  endfunction

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // Every frame leaves exactly two ring cycles after it enters.
  typedef struct { bit valid, write, done; logic [7:0] addr; logic [31:0] data; bit data_free; } frame_t;
  frame_t history[$];
  int skip_compare = 0;        // cycles not judged around a ring reset
  bit ring_in_reset = 0;

  function automatic frame_t expected_out(input frame_t f);
    frame_t e = f;
    logic [1:0] hop = f.addr[7:6];
    logic [5:0] index = f.addr[5:0];
    e.data_free = 0;
    if (!f.valid) begin
      e.write = 0; e.done = 0; e.addr = 0; e.data = 0;
      return e;
    end
    if (f.done) return e;
    if (hop != 0) begin
      e.addr[7:6] = hop - 1;
      return e;
    end
    if (f.write) begin
      if (index <= 4) begin
        e.done = 1;
        case (index)
          1: mirror_lo = f.data;
          2: mirror_hi = f.data[7:0];
          3: mirror_count = f.data[16:0];
          4: mirror_limit = f.data[7:0];
          default: ;
        endcase
      end
    end else begin
      if (index <= 4 || (index >= 8 && index <= 14)) begin
        e.done = 1;
        case (index)
          1: e.data = mirror_lo;
          2: e.data = 32'(mirror_hi);
          3: e.data = 32'(mirror_count);
          4: e.data = 32'(mirror_limit);
          default: e.data_free = 1;   // control bits and snapshots are judged by the tests
        endcase
      end
    end
    return e;
  endfunction

  always @(negedge ring_clk) begin
    frame_t now, out, e;
    now.valid = ring_in_valid; now.write = ring_in_write; now.done = ring_in_done;
    now.addr = ring_in_addr; now.data = ring_in_data;
    out.valid = ring_out_valid; out.write = ring_out_write; out.done = ring_out_done;
    out.addr = ring_out_addr; out.data = ring_out_data;
    history.push_back(now);
    if (history.size() > 2) begin
      automatic frame_t f = history.pop_front();
      if (ring_in_reset || skip_compare > 0) begin
        if (out.valid !== 0 && ring_in_reset) fail("ring_out_valid during a ring reset");
      end else begin
        e = expected_out(f);
        if (out.valid !== e.valid || (e.valid && (out.write !== e.write || out.done !== e.done || out.addr !== e.addr ||
            (!e.data_free && out.data !== e.data))) || (!e.valid && {out.write, out.done, out.addr, out.data} !== '0)) begin
          fail($sformatf("frame v%0d w%0d d%0d a%h %h left as v%0d w%0d d%0d a%h %h, expected v%0d w%0d d%0d a%h %h",
               f.valid, f.write, f.done, f.addr, f.data, out.valid, out.write, out.done, out.addr, out.data,
               e.valid, e.write, e.done, e.addr, e.data));
        end
      end
    end
    if (skip_compare > 0) skip_compare--;
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_frame(input bit write, input logic [1:0] hop, input logic [5:0] index, input logic [31:0] data,
                            input bit done_in, output logic [31:0] data_out, output bit done_out, output logic [7:0] addr_out);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1; ring_in_write = write; ring_in_done = done_in; ring_in_addr = {hop, index}; ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 0; ring_in_write = $urandom; ring_in_done = $urandom; ring_in_addr = $urandom; ring_in_data = $urandom;
    @(posedge ring_clk);
    @(negedge ring_clk);
    data_out = ring_out_data; done_out = ring_out_done; addr_out = ring_out_addr;
    if (!ring_out_valid) fail("frame did not come out two cycles later");
  endtask

  task automatic ring_write(input logic [5:0] index, input logic [31:0] data);
    logic [31:0] d; bit done; logic [7:0] a;
    ring_frame(1, 0, index, data, 0, d, done, a);
  endtask

  task automatic ring_read(input logic [5:0] index, output logic [31:0] data);
    bit done; logic [7:0] a;
    ring_frame(0, 0, index, $urandom, 0, data, done, a);
    if (!done) fail($sformatf("read of %h not served", index));
  endtask

  // core copies within 8 ring cycles and 4 core cycles of the frame leaving
  task automatic check_copies(input string what);
    repeat (8) @(posedge ring_clk);
    repeat (4) @(posedge core_clk);
    #0.1;
    if (dut.cfg_sum_threshold !== clamp({mirror_hi, mirror_lo}) || dut.cfg_count_threshold !== mirror_count ||
        dut.cfg_credit_limit !== mirror_limit)
      fail($sformatf("%s: core copies %h %h %h, ring %h %h %h", what, dut.cfg_sum_threshold, dut.cfg_count_threshold,
           dut.cfg_credit_limit, clamp({mirror_hi, mirror_lo}), mirror_count, mirror_limit));
  endtask

  // ==========================================================================
  // Rows
  // ==========================================================================

  bit traffic = 0;
  int rows_sent = 0;            // rows with valid 1 accepted since the last core reset
  int row_number = 1;

  always @(negedge core_clk) begin
    if (traffic) begin
      row_valid = $urandom_range(3) != 0;
      for (int j = 0; j < 4; j++) begin
        automatic logic [127:0] slot = '0;
        slot[63:0] = $urandom_range(300);
        slot[95:64] = row_number * 4 + j;
        slot[103] = $urandom_range(9) != 0;
        slot[102] = $urandom_range(19) == 0;
        row_data[128*j +: 128] = slot;
      end
    end else row_valid = 0;
  end

  int bound_at_request = -1;
  always @(posedge core_clk) begin
    if (dut.flush_request) begin
      // the beat on the pins counts only if it is accepted in this cycle
      bound_at_request = (row_valid && row_ready) ? row_number * 4 + 3 : row_number * 4 - 1;
    end
    if (row_valid && row_ready) begin
      for (int j = 0; j < 4; j++) rows_sent += row_data[128*j + 103];
      row_number++;
    end
  end

  // one above the highest row number accepted so far
  function automatic int last_row();
    return row_number * 4;
  endfunction

  function automatic int count_in(input int s, input int value);
    int n = 0;
    case (s)
      0: foreach (dut.u_slice0.received[i]) n += dut.u_slice0.received[i] == value;
      1: foreach (dut.u_slice1.received[i]) n += dut.u_slice1.received[i] == value;
      2: foreach (dut.u_slice2.received[i]) n += dut.u_slice2.received[i] == value;
      3: foreach (dut.u_slice3.received[i]) n += dut.u_slice3.received[i] == value;
    endcase
    return n;
  endfunction

  function automatic int flush_markers(input int s);
    return count_in(s, -2);
  endfunction

  // rows with numbers up to a bound that arrived behind the last flush marker
  function automatic int late_rows(input int s, input int bound);
    int n = 0, last_marker = -1;
    int items[$];
    case (s)
      0: items = dut.u_slice0.received;
      1: items = dut.u_slice1.received;
      2: items = dut.u_slice2.received;
      3: items = dut.u_slice3.received;
    endcase
    foreach (items[i]) if (items[i] == -2) last_marker = i;
    for (int i = last_marker + 1; i < items.size(); i++) if (items[i] >= 0 && items[i] <= bound) n++;
    return n;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    @(negedge core_clk) core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    rows_sent = 0;
    core_rst_n = 1;
  endtask

  // The ring logic enters and leaves reset behind its own synchronizer
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #0.3 ring_rst_n = 0;
    skip_compare = 1000;
    repeat (3) @(negedge ring_clk);
    ring_in_reset = 1;
    repeat (cycles - 3) @(negedge ring_clk);
    ring_rst_n = 1;
    check_at_ready = 1;
    mirror_reset();
    // frames are taken from the third ring cycle after the pin rises
    repeat (2) @(negedge ring_clk);
    ring_in_reset = 0;
    skip_compare = 3;
  endtask

  // row_ready is 0 while either reset is seen and rises only after the reload.
  // It is a register, so it follows the reload state one cycle later.
  bit open_before = 0;
  always @(posedge core_clk) begin
    if (row_ready && !open_before)
      fail("row_ready 1 before the reload");
    open_before = dut.core_loaded && !dut.core_ring_reset;
  end
  int core_low_edges = 0;
  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    // reset values from the third rising edge on, seen here before the fourth
    if (core_low_edges >= 4 && row_ready !== 0) fail("row_ready not 0 in a core reset");
    if (core_low_edges >= 4 && msg_valid !== 0) fail("msg_valid not 0 in a core reset");
  end

  // After a ring reset the copies hold the reset values once row_ready rises
  bit check_at_ready = 0;
  always @(posedge core_clk) begin
    if (row_ready && check_at_ready) begin
      check_at_ready = 0;
      if (dut.cfg_sum_threshold !== 40'h7F_8000_0000 || dut.cfg_count_threshold !== 17'h1FFFF || dut.cfg_credit_limit !== 8'hFF)
        fail($sformatf("row_ready rose with copies %h %h %h after a ring reset", dut.cfg_sum_threshold,
             dut.cfg_count_threshold, dut.cfg_credit_limit));
    end
  end

  task automatic wait_ready(input string what);
    int n = 0;
    while (!row_ready && n < 5000) begin @(posedge core_clk); n++; end
    if (!row_ready) fail($sformatf("%s: row_ready did not rise", what));
  endtask

  task automatic wait_control_clear(input int bit_index, input string what);
    logic [31:0] value;
    int n = 0;
    do begin
      ring_read(0, value);
      n++;
    end while (value[bit_index] && n < 200);
    if (value[bit_index]) fail($sformatf("%s: CONTROL bit %0d stuck at 1", what, bit_index));
    if (value[31:2] !== 0) fail("CONTROL upper bits not zero");
  endtask

  task automatic quiesce();
    traffic = 0;
    dut.u_packer.quiet = 1;
    dut.u_slice0.quiet = 1; dut.u_slice1.quiet = 1; dut.u_slice2.quiet = 1; dut.u_slice3.quiet = 1;
    repeat (300) @(posedge core_clk);
  endtask

  task automatic unquiet();
    dut.u_packer.quiet = 0;
    dut.u_slice0.quiet = 0; dut.u_slice1.quiet = 0; dut.u_slice2.quiet = 0; dut.u_slice3.quiet = 0;
  endtask

  logic [31:0] snapshot_rows;

  task automatic status_check(input string what, input bit expected);
    logic [31:0] value;
    ring_read(14, value);
    if (value !== 32'(expected)) fail($sformatf("%s: STATUS reads %h, expected %0d", what, value, expected));
  endtask

  task automatic return_credits(input int total);
    while (total > 0) begin
      @(negedge core_clk);
      credit_valid = 1;
      credit_count = total > 15 ? 15 : 4'(total);
      total -= credit_count;
    end
    @(negedge core_clk);
    credit_valid = 0;
    credit_count = 0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic status_snapshot(input string what, input bit expected);
    ring_write(0, 2);
    wait_control_clear(1, what);
    if (dut.u_packer.credit_overflow !== expected)
      fail($sformatf("%s: packer model flag %0d, expected %0d", what, dut.u_packer.credit_overflow, expected));
    status_check(what, expected);
  endtask

  task automatic snapshot_check(input string what);
    logic [31:0] value[6];
    int expected[6];
    ring_write(0, 2);
    wait_control_clear(1, what);
    for (int c = 0; c < 6; c++) ring_read(8 + c, value[c]);
    expected[0] = rows_sent;
    expected[1] = dut.u_slice0.hits + dut.u_slice1.hits + dut.u_slice2.hits + dut.u_slice3.hits;
    expected[2] = dut.u_slice0.misses + dut.u_slice1.misses + dut.u_slice2.misses + dut.u_slice3.misses;
    expected[3] = dut.u_slice0.evictions + dut.u_slice1.evictions + dut.u_slice2.evictions + dut.u_slice3.evictions;
    expected[4] = dut.u_packer.messages;
    expected[5] = dut.u_packer.stalls;
    for (int c = 0; c < 6; c++) if (value[c] !== 32'(expected[c]))
      fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, c, value[c], expected[c]));
    status_check(what, dut.u_packer.credit_overflow);
    if (expected[0] == 0) fail($sformatf("%s: no rows counted", what));
    snapshot_rows = value[0];
  endtask

  task automatic flush_and_check(input string what);
    int earlier[4];
    int bound;
    for (int s = 0; s < 4; s++) earlier[s] = flush_markers(s);
    bound = last_row() - 1;
    ring_write(0, 1);
    wait_control_clear(0, what);
    for (int s = 0; s < 4; s++) begin
      if (flush_markers(s) != earlier[s] + 1)
        fail($sformatf("%s: slice %0d got %0d flush markers", what, s, flush_markers(s) - earlier[s]));
      if (late_rows(s, bound) != 0)
        fail($sformatf("%s: slice %0d has %0d rows accepted before the flush behind its marker", what, s, late_rows(s, bound)));
    end
  endtask

  function automatic int total_flush_markers();
    return flush_markers(0) + flush_markers(1) + flush_markers(2) + flush_markers(3);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [31:0] value, data_out;
    bit done_out;
    logic [7:0] addr_out;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    mirror_reset();
    ring_in_reset = 1;

    // power-up: both resets, then the reload
    phase = "power-up";
    repeat (20) @(posedge core_clk);
    @(negedge ring_clk) ring_rst_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_in_reset = 0;
    skip_compare = 2;
    core_reset(0);
    wait_ready("power-up");
    check_copies("power-up");

    // every register with its reset value, unmapped indices pass
    phase = "register map";
    for (int i = 0; i < 64; i++) begin
      automatic logic [31:0] sent = $urandom;
      ring_frame(0, 0, i, sent, 0, data_out, done_out, addr_out);
      if ((i <= 4 || (i >= 8 && i <= 14)) != done_out) fail($sformatf("read of %h done %0d", i, done_out));
      case (i)
        0: if (data_out !== 0) fail("CONTROL reset value");
        1: if (data_out !== 32'h8000_0000) fail("SUM_THRESHOLD_LO reset value");
        2: if (data_out !== 32'h7F) fail("SUM_THRESHOLD_HI reset value");
        3: if (data_out !== 32'h1FFFF) fail("COUNT_THRESHOLD reset value");
        4: if (data_out !== 32'hFF) fail("CREDIT_LIMIT reset value");
        8, 9, 10, 11, 12, 13, 14: if (data_out !== 0) fail($sformatf("snapshot %h reset value", i));
        default: if (data_out !== sent) fail($sformatf("unmapped read of %h changed the data", i));
      endcase
    end
    // writes to read-only and unmapped indices pass unchanged
    for (int i = 5; i < 64; i++) begin
      ring_frame(1, 0, i, $urandom, 0, data_out, done_out, addr_out);
      if (done_out) fail($sformatf("write to %h served", i));
    end
    for (int i = 8; i <= 14; i++) begin
      ring_read(i, value);
      if (value !== 0) fail("a write reached a snapshot register");
    end
    // every writable register written and read back, bits not listed read zero
    for (int round = 0; round < 6; round++) begin
      logic [31:0] v[5];
      for (int i = 1; i <= 4; i++) begin
        v[i] = $urandom;
        if (round == 0 && i == 2) v[i] = 32'hFFFF_FFFF;    // above the ceiling
        if (round == 0 && i == 1) v[i] = 32'hFFFF_FFFF;
        ring_write(i, v[i]);
      end
      ring_read(1, value); if (value !== v[1]) fail("SUM_THRESHOLD_LO read back");
      ring_read(2, value); if (value !== {24'b0, v[2][7:0]}) fail("SUM_THRESHOLD_HI read back");
      ring_read(3, value); if (value !== {15'b0, v[3][16:0]}) fail("COUNT_THRESHOLD read back");
      ring_read(4, value); if (value !== {24'b0, v[4][7:0]}) fail("CREDIT_LIMIT read back");
      check_copies($sformatf("write round %0d", round));
    end
    // writing 0 to CONTROL does nothing
    ring_write(0, 0);
    ring_read(0, value);
    if (value !== 0) fail("CONTROL after writing 0");

    // hop count and done bit
    phase = "hops";
    for (int hop = 1; hop < 4; hop++) begin
      ring_frame(1, hop, 1, 32'h1234_5678, 0, data_out, done_out, addr_out);
      if (done_out || addr_out !== {2'(hop - 1), 6'd1} || data_out !== 32'h1234_5678) fail("write with a hop count");
      ring_frame(0, hop, 3, 32'hCAFE, 0, data_out, done_out, addr_out);
      if (done_out || addr_out !== {2'(hop - 1), 6'd3} || data_out !== 32'hCAFE) fail("read with a hop count");
    end
    ring_frame(1, 0, 3, 32'h77, 1, data_out, done_out, addr_out);
    if (!done_out || addr_out !== 8'h03 || data_out !== 32'h77) fail("frame with done 1 changed");
    ring_frame(1, 2, 3, 32'h77, 1, data_out, done_out, addr_out);
    if (!done_out || addr_out !== 8'h83) fail("frame with done 1 and a hop count changed");
    ring_read(3, value);
    if (value !== 32'(mirror_count)) fail("register changed by a frame not addressed to it");
    // back-to-back frames, the monitor checks each
    for (int i = 0; i < 200; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = $urandom_range(3) != 0;
      ring_in_write = $urandom_range(1) && ($urandom_range(3) != 0);
      ring_in_done = $urandom_range(7) == 0;
      ring_in_addr = {2'($urandom_range(3) == 0 ? $urandom : 0), 6'($urandom_range(15))};
      ring_in_data = $urandom;
      if (ring_in_write && ring_in_addr[5:0] == 0) ring_in_data[1:0] = 0;   // no flush or snapshot here
    end
    @(posedge ring_clk); #1 ring_in_valid = 0;
    repeat (3) @(posedge ring_clk);
    check_copies("back-to-back frames");
    // bursts of threshold writes, some landing as a transfer starts
    for (int burst = 0; burst < 60; burst++) begin
      automatic int length = $urandom_range(1, 5);
      for (int i = 0; i < length; i++) begin
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1; ring_in_write = 1; ring_in_done = 0;
        ring_in_addr = 8'($urandom_range(1, 4)); ring_in_data = $urandom;
        @(posedge ring_clk);
        #1 ring_in_valid = 0;
        repeat ($urandom_range(0, 4)) @(posedge ring_clk);
      end
      repeat (2) @(posedge ring_clk);
      check_copies($sformatf("write burst %0d", burst));
    end

    // traffic, flushes, snapshots
    phase = "traffic";
    ring_write(1, 32'h0000_1000);
    ring_write(2, 0);
    ring_write(3, 17'd50);
    check_copies("traffic settings");
    traffic = 1;
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      flush_and_check($sformatf("flush %0d under traffic", i));
    end
    // flushes behind a full skid buffer: the slices stall until the core
    // has taken the request
    for (int i = 0; i < 4; i++) begin
      int earlier[4];
      dut.u_slice0.stall = 1; dut.u_slice1.stall = 1; dut.u_slice2.stall = 1; dut.u_slice3.stall = 1;
      repeat (100) @(posedge core_clk);
      if (row_ready) fail("row_ready high with every slice stalled");
      for (int s = 0; s < 4; s++) earlier[s] = flush_markers(s);
      fork
        ring_write(0, 1);
        begin
          @(posedge dut.flush_request);
          repeat ($urandom_range(0, 20)) @(posedge core_clk);
          dut.u_slice0.stall = 0; dut.u_slice1.stall = 0; dut.u_slice2.stall = 0; dut.u_slice3.stall = 0;
        end
      join
      wait_control_clear(0, "flush behind a full skid buffer");
      for (int s = 0; s < 4; s++) begin
        if (flush_markers(s) != earlier[s] + 1) fail("flush behind a full skid buffer: marker count");
        if (late_rows(s, bound_at_request) != 0)
          fail($sformatf("flush behind a full skid buffer: slice %0d has %0d earlier rows behind its marker", s,
               late_rows(s, bound_at_request)));
      end
    end
    quiesce();
    flush_and_check("flush while idle");
    snapshot_check("quiet snapshot");
    unquiet();
    traffic = 1;
    repeat (500) @(posedge core_clk);
    ring_write(0, 3);                    // flush and snapshot together
    wait_control_clear(0, "flush with a snapshot");
    wait_control_clear(1, "snapshot with a flush");
    quiesce();
    snapshot_check("second quiet snapshot");

    // core reset alone, mid-traffic and in each phase of a transfer
    phase = "core reset";
    unquiet();
    for (int offset = 0; offset < 48; offset += 3) begin
      automatic int markers = total_flush_markers();
      traffic = 1;
      repeat ($urandom_range(20, 100)) @(posedge core_clk);
      fork
        ring_write(3, $urandom_range(1, 100));
        begin
          repeat (20 + offset) @(posedge core_clk);
          core_reset($urandom_range(8, 20));
        end
      join
      wait_ready($sformatf("core reset at %0d", offset));
      check_copies($sformatf("core reset at %0d", offset));
      if (total_flush_markers() != markers) fail("a core reset alone caused a ring flush");
    end
    quiesce();
    ring_read(8, value);
    if (value !== snapshot_rows) fail($sformatf("snapshot register reads %0d after core resets, %0d before", value, snapshot_rows));
    snapshot_check("snapshot after core resets");

    // ring reset alone, in each phase of a transfer
    phase = "ring reset";
    unquiet();
    for (int offset = 0; offset < 12; offset++) begin
      automatic int markers = total_flush_markers();
      traffic = 1;
      fork
        ring_write(1, $urandom);
        begin
          repeat (offset) @(posedge ring_clk);
          repeat ($urandom_range(8)) @(posedge core_clk);
          ring_reset($urandom_range(4, 7));

          // a frame in the first ring cycle after the reset
          ring_frame(0, 0, 3, $urandom, 0, data_out, done_out, addr_out);
          if (!done_out || data_out !== 32'h1FFFF)
            fail($sformatf("first frame after the reset: done %0d data %h", done_out, data_out));
        end
      join
      wait_ready($sformatf("ring reset at %0d", offset));
      check_copies($sformatf("ring reset at %0d", offset));
      for (int i = 1; i <= 4; i++) begin
        ring_read(i, value);
      end
      if (total_flush_markers() != markers) fail("a ring reset alone caused a ring flush");
    end
    ring_read(8, value);
    if (value !== 0) fail("snapshot register not cleared by the ring reset");

    // a pending flush and a core reset
    phase = "flush and core reset";
    for (int offset = 0; offset < 60; offset += 4) begin
      automatic int markers = total_flush_markers();
      traffic = 1;
      fork
        ring_write(0, 1);
        begin
          repeat (10 + offset) @(posedge core_clk);
          core_reset($urandom_range(8, 16));
        end
      join
      wait_control_clear(0, $sformatf("flush with a core reset at %0d", offset));
      if (total_flush_markers() - markers > 8 || total_flush_markers() == markers)
        fail($sformatf("flush with a core reset at %0d: %0d markers", offset, total_flush_markers() - markers));
      wait_ready("after flush and core reset");
    end

    // a pending flush and a ring reset
    phase = "flush and ring reset";
    for (int offset = 0; offset < 16; offset++) begin
      automatic int markers = total_flush_markers();
      traffic = 1;
      ring_write(0, 1);
      repeat (offset) @(posedge ring_clk);
      ring_reset($urandom_range(4, 6));
      ring_read(0, value);
      if (value !== 0) fail("flush not withdrawn by the ring reset");
      wait_ready("after flush and ring reset");
      if (total_flush_markers() - markers > 4) fail("more than one flush for one request");
      flush_and_check($sformatf("flush after a ring reset at %0d", offset));
    end

    // a pending snapshot and a reset of either side
    phase = "snapshot and resets";
    for (int offset = 0; offset < 40; offset += 4) begin
      traffic = 1;
      fork
        ring_write(0, 2);
        begin repeat (10 + offset) @(posedge core_clk); core_reset(10); end
      join
      wait_control_clear(1, "snapshot with a core reset");
      wait_ready("after snapshot and core reset");
    end
    for (int offset = 0; offset < 8; offset++) begin
      ring_write(0, 2);
      repeat (offset) @(posedge ring_clk);
      ring_reset(5);
      ring_read(0, value);
      if (value !== 0) fail("snapshot not withdrawn by the ring reset");
      wait_ready("after snapshot and ring reset");
    end
    quiesce();
    snapshot_check("snapshot at the end");

    // credit overflow flag through the snapshot and both resets
    phase = "credit overflow";
    return_credits(255);
    status_snapshot("255 credits held", 0);
    return_credits(1);
    status_check("overflow before a snapshot", 0);
    status_snapshot("one credit past 255", 1);
    core_reset(10);
    wait_ready("core reset with the flag set");
    status_check("core reset with the flag set", 1);
    status_snapshot("snapshot after the core reset", 0);
    return_credits(255);
    return_credits(15);
    status_snapshot("15 credits past 255", 1);
    ring_reset(5);
    wait_ready("ring reset with the flag set");
    status_check("ring reset with the flag set", 0);
    status_snapshot("snapshot after the ring reset", 1);
    ring_frame(1, 0, 14, 0, 0, data_out, done_out, addr_out);
    if (done_out) fail("write to STATUS served");
    status_check("write to STATUS", 1);
    core_reset(10);
    wait_ready("core reset at the end");

    // both resets at once, released in either order
    phase = "both resets";
    for (int order = 0; order < 2; order++) begin
      fork
        core_reset(order ? 40 : 10);
        ring_reset(order ? 4 : 8);
      join
      wait_ready("both resets");
      check_copies("both resets");
    end

    $display("errors %0d", errors);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
