// ============================================================================
// pagg_crc32_tb.sv : key hash against the specification's vectors
// ============================================================================

module pagg_crc32_tb;

  logic [63:0] key;
  logic [31:0] key_crc;
  logic [71:0] text;
  logic [31:0] text_crc;
  int          errors = 0;

  pagg_crc32 #(
    .DATA_W (64)
  ) u_key (
    .data (key),
    .crc  (key_crc)
  );

  // Nine bytes for the check value of "123456789"
  pagg_crc32 #(
    .DATA_W (72)
  ) u_text (
    .data (text),
    .crc  (text_crc)
  );

  // Byte-serial reference, as zlib computes it
  function automatic logic [31:0] reference(input logic [63:0] value);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int b = 0; b < 8; b++) begin
      state = state ^ 32'(value[8*b +: 8]);
      for (int k = 0; k < 8; k++) begin
        state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
      end
    end
    return ~state;
  endfunction

  task automatic check(input logic [63:0] value, input logic [31:0] expected, input int slice, input int set);
    key = value;
    #1;
    if (key_crc !== expected || key_crc[1:0] != 2'(slice) || key_crc[8:2] != 7'(set)) begin
      $error("key %h: crc %h slice %0d set %0d, expected %h slice %0d set %0d", value, key_crc,
             key_crc[1:0], key_crc[8:2], expected, slice, set);
      errors++;
    end
  endtask

  initial begin
    // Vectors of the specification
    check(64'h0000_0000_0000_0000, 32'h6522_DF69, 1, 90);
    check(64'h0123_4567_89AB_CDEF, 32'h443B_E247, 3, 17);

    // Check value, first byte least significant
    text = {"9", "8", "7", "6", "5", "4", "3", "2", "1"};
    #1;
    if (text_crc !== 32'hCBF4_3926) begin
      $error("check value %h", text_crc);
      errors++;
    end

    // Random keys against the byte-serial reference
    for (int i = 0; i < 2000; i++) begin
      automatic logic [63:0] value = {$urandom, $urandom};
      automatic logic [31:0] expected = reference(value);
      check(value, expected, int'(expected[1:0]), int'(expected[8:2]));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
