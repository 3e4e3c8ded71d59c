// ============================================================================
// ddc_sram_2p64x64.sv
// Two-port 64x64 register file wrapper, gated write clock
// ============================================================================

module ddc_sram_2p64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;

  // The write port takes one write in eight cycles, and its clock pin takes
  // energy at every edge, so its clock passes only the write edges. The
  // read port is read in every cycle and keeps the clock. The macro has no
  // reset, so the gate leaves the reset out, as in the capture banks.
  ddc_clock_gate u_write_gate (
    .clk       (clk),
    .rst       (1'b0),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .clk_gated (write_clk)
  );

  // Whole-word writes
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
