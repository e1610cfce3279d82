// =============================================================================
// fme_sram_256x256.sv      Descriptor bank macro wrapper
// =============================================================================

module fme_sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  // The macro is held idle in test mode, so scan shift never writes it
  fakeram7_256x256 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce & ~test_mode)
  );

endmodule
