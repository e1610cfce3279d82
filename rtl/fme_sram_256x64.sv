// =============================================================================
// fme_sram_256x64.sv       Position and list macro wrapper
// =============================================================================
//
// The macro is clocked only on its accesses. Its clock passes a clock gate
// enabled by exactly the access (ce and not test_mode), so the macro sees
// the same access edges as with a free clock and no others: an idle macro
// draws no clock pin power. ce_in stays driven by the same term, so the
// macro keeps its own setup and hold checks on it.

module fme_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd
);

  logic macro_clk;

  // The gate's test enable is tied low: the macros are not scanned, and in
  // test mode the enable is low, so the macro stays idle and unclocked
  // through scan shift and capture.
  fme_clock_gate #(.DRIVE (4)) u_clock_gate (
    .clk     (clk),
    .en      (ce & ~test_mode),
    .test_en (1'b0),
    .gclk    (macro_clk)
  );

  // The macro is held idle in test mode, so scan shift never writes it
  fakeram_256x64 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (macro_clk),
    .ce_in   (ce & ~test_mode)
  );

endmodule
