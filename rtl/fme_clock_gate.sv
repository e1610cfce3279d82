// =============================================================================
// fme_clock_gate.sv        Integrated clock gate wrapper
// =============================================================================
//
// DRIVE selects the gate's output strength. The register groups take the
// two-strength gate. The SRAM wrappers take the four-strength gate, whose
// delay and slew into a macro clock pin (about 26 fF) match those of the
// four-strength clock buffer that clocked the macros of releases 1.0 to 1.4
// (SS: 56 against 53 ps, FF: 29 against 28 ps, at 20 ps input slew), so the
// macro inputs keep their hold lead.

module fme_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end else begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end

endmodule
