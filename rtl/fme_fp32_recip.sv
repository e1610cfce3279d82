// =============================================================================
// fme_fp32_recip.sv        Radix-2 FP32 reciprocal, correctly rounded
// =============================================================================

module fme_fp32_recip (
  input  logic        clk,
  input  logic        start,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // Quotient bits of 2^48 / M are produced one a cycle after start, and the
  // result is valid in the 25th cycle after the start cycle. The recurrence
  // then keeps running on stale data, so the caller takes the result in
  // exactly that cycle.

  // ---------------------------------------------------------------------------
  // Operand and recurrence
  // ---------------------------------------------------------------------------

  logic [31:0] operand;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [23:0] quotient;
  logic [24:0] trial;

  // 2r - M lies within +-2^24, so 25 bits hold it with its sign
  assign divisor = {1'b1, operand[22:0]};
  assign trial   = {remainder, 1'b0} - {1'b0, divisor};

  // The first quotient bit of 2^48 / M is always 1, so the recurrence starts
  // from the remainder 2^24 - M and yields the 24 bits below it
  always_ff @(posedge clk) begin
    if (start) begin
      operand   <= x;
      remainder <= {1'b0, ~x[22:0]} + 24'd1;
    end else begin
      remainder <= trial[24] ? {remainder[22:0], 1'b0} : trial[23:0];
    end
  end

  always_ff @(posedge clk) begin
    quotient <= {quotient[22:0], ~trial[24]};
  end

  // ---------------------------------------------------------------------------
  // Rounding and special operands
  // ---------------------------------------------------------------------------

  // For M above 1.0 the quotient is never exact and never a tie, and the
  // rounded mantissa never carries into the next binade
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        exact;

  assign exact    = (operand[22:0] == 23'd0);
  assign exponent = (exact ? 8'd254 : 8'd253) - operand[30:23];
  assign fraction = quotient[23:1] + {22'd0, quotient[0]};

  always_comb begin
    if (operand[30:23] == 8'hFF) begin
      result = exact ? {operand[31], 31'd0} : 32'h7FC0_0000;
    end else if (operand[30:23] == 8'h00) begin
      result = {operand[31], 8'hFF, 23'd0};
    end else if (exact ? (operand[30:23] >= 8'd254) : (operand[30:23] >= 8'd253)) begin
      result = {operand[31], 31'd0};
    end else if (exact) begin
      result = {operand[31], exponent, 23'd0};
    end else begin
      result = {operand[31], exponent, fraction};
    end
  end

endmodule
