// =============================================================================
// fme_solver_convert.sv    Unsigned 13.4 fixed point to FP32, two stages
// =============================================================================

module fme_solver_convert (
  input  logic        clk,
  input  logic [16:0] fixed,
  output logic [31:0] value
);

  // ---------------------------------------------------------------------------
  // Leading zeros
  // ---------------------------------------------------------------------------

  logic [4:0]  lead;

  always_comb begin
    lead = 5'd16;
    for (int position = 0; position < 17; position++) begin
      if (fixed[position]) begin
        lead = 5'(16 - position);
      end
    end
  end

  logic [16:0] held;
  logic [4:0]  held_lead;

  always_ff @(posedge clk) begin
    held      <= fixed;
    held_lead <= lead;
  end

  // ---------------------------------------------------------------------------
  // Normalize
  // ---------------------------------------------------------------------------

  logic [15:0] fraction;

  // The leading one leaves through bit 16
  assign fraction = held[15:0] << held_lead;

  // Bit 16 of the input weighs 2^12, so the exponent is 127 + 12 - lead
  assign value = (held == 17'd0) ? 32'd0 : {1'b0, 8'd139 - {3'd0, held_lead}, fraction, 7'd0};

endmodule
