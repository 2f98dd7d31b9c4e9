// ============================================================================
// pagg_ingress_model_tb.sv : ingress rows per cycle against the reference model
// ============================================================================

module pagg_ingress_model_tb;

  import pagg_pkg::*;
  import pagg_top_pkg::*;

  localparam int BEATS  = 30000;
  localparam int CYCLES = 6000;

  // The model's first rows leave in its fourth cycle
  localparam int FIRST = 3;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         open = 1'b0;
  logic                         row_valid = 1'b0;
  logic                         row_ready;
  logic [SLOTS*ROW_SLOT_W-1:0]      row_data = '0;
  logic [2:0]                   rows_accepted;
  logic [SLICES-1:0][LANES-1:0] lane_valid;
  logic [SLICES-1:0][LANES-1:0] lane_marker;
  logic [SLICES-1:0][LANES-1:0] lane_flush;
  row_t [SLICES-1:0][LANES-1:0] lane_row;
  logic [SLICES-1:0]            lane_credit = '0;

  always #5 clk = ~clk;

  pagg_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .open          (open),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .flush_request (1'b0),
    .rows_accepted (rows_accepted),
    .lane_valid    (lane_valid),
    .lane_marker   (lane_marker),
    .lane_flush    (lane_flush),
    .lane_row      (lane_row),
    .lane_credit   (lane_credit)
  );

  logic [SLOTS*ROW_SLOT_W-1:0] beats [BEATS];
  int                      expected [CYCLES];
  int                      rows_seen [$];
  int                      queued [SLICES];
  int                      at_pins [SLICES];
  bit                      pop_now [SLICES];

  initial begin
    string beats_file;
    string dispatch_file;
    string line;
    int    handle;
    int    words = 0;
    int    beat = 0;
    int    start = -1;
    int    errors = 0;
    int    rtl_rows = 0;
    int    model_rows = 0;

    if (!$value$plusargs("beats=%s", beats_file)) beats_file = "beats.hex";
    if (!$value$plusargs("dispatch=%s", dispatch_file)) dispatch_file = "dispatch.txt";

    // $readmemh reports no count, so the words of the file are counted first
    handle = $fopen(beats_file, "r");
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        if (line.len() > 1) words++;
      end
      $fclose(handle);
    end
    if (words != BEATS) begin
      $error("%s holds %0d beats, expected %0d", beats_file, words, BEATS);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(beats_file, beats);
    foreach (beats[i]) begin
      if ($isunknown(beats[i])) begin
        $error("%s: beat %0d not read", beats_file, i);
        $display("BENCH FAIL");
        $finish;
      end
    end

    handle = $fopen(dispatch_file, "r");
    if (handle == 0) begin
      $error("cannot read %s", dispatch_file);
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < CYCLES; i++) begin
      if ($fscanf(handle, "%d", expected[i]) != 1) begin
        $error("%s ends at line %0d", dispatch_file, i + 1);
        errors++;
        break;
      end
    end
    $fclose(handle);

    for (int s = 0; s < SLICES; s++) begin
      queued[s]  = 0;
      at_pins[s] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    open      = 1'b1;
    row_valid = 1'b1;
    row_data  = beats[0];

    // Slices write their queue at the end of the cycle in which the lanes are
    // at their pins, pop from the next cycle on and return the credit after
    for (int c = 0; c < CYCLES + 100; c++) begin
      @(negedge clk);
      for (int s = 0; s < SLICES; s++) pop_now[s] = queued[s] != 0;
      @(posedge clk);
      if (row_ready) begin
        beat++;
        #0.1;
        row_data = beats[beat];
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pop_now[s]) queued[s]--;
      end
      #1;
      begin
        automatic int rows = 0;
        for (int s = 0; s < SLICES; s++) begin
          queued[s] += at_pins[s];
          at_pins[s] = 0;
          for (int l = 0; l < LANES; l++) begin
            if (lane_valid[s][l]) begin
              at_pins[s]++;
              if (!lane_marker[s][l]) rows++;
            end
          end
          lane_credit[s] = pop_now[s];
        end
        rows_seen.push_back(rows);
      end
    end

    // Rows per cycle against the model, aligned at the first dispatch
    foreach (rows_seen[i]) begin
      if (start < 0 && rows_seen[i] != 0) start = i;
    end
    if (start < 0) begin
      $error("no rows dispatched");
      errors++;
      start = 0;
    end
    for (int i = FIRST; i < CYCLES; i++) begin
      automatic int rtl = rows_seen[start + i - FIRST];
      rtl_rows   += rtl;
      model_rows += expected[i];
      if (rtl != expected[i]) begin
        if (errors < 10) $error("model cycle %0d: %0d rows dispatched, the model %0d", i, rtl, expected[i]);
        errors++;
      end
    end

    $display("rows %0d, model %0d, in %0d cycles, %0d cycles differ", rtl_rows, model_rows, CYCLES - FIRST, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
