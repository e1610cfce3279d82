// =============================================================================
// fme_sram_256x64.sv       Position and list macro wrapper
// =============================================================================

module fme_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd
);

  // The macro is held idle in test mode, so scan shift never writes it
  fakeram_256x64 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce & ~test_mode)
  );

endmodule
