// ============================================================================
// pagg_stage_ram64.sv : one staging bank from two 256 x 64 SRAMs
// ============================================================================

module pagg_stage_ram64
  import pagg_packer_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [SLOT_W-1:0]      write_data,
  output logic [SLOT_W-1:0]      read_data
);

  localparam int HALF_W = SLOT_W / 2;

  // Upper half
  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data[SLOT_W-1:HALF_W]),
    .rd_out  (read_data[SLOT_W-1:HALF_W])
  );

  // Lower half
  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data[HALF_W-1:0]),
    .rd_out  (read_data[HALF_W-1:0])
  );

endmodule
