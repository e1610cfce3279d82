// =============================================================================
// fme_scorer_coef.sv       FP32 hypothesis to scorer fixed point
// =============================================================================

module fme_scorer_coef (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               start,
  input  logic [7:0][31:0]   coef,
  output logic               busy,
  output logic               done,
  output logic               saturated,

  // Hypothesis for the lanes
  output logic signed [23:0] ha11,
  output logic signed [23:0] ha12,
  output logic signed [31:0] ht13,
  output logic signed [23:0] ha21,
  output logic signed [23:0] ha22,
  output logic signed [31:0] ht23,
  output logic signed [23:0] hp31,
  output logic signed [23:0] hp32
);

  // ---------------------------------------------------------------------------
  // Stage A: exponent, shift and trailing zeros
  // ---------------------------------------------------------------------------

  // The value is floor(mantissa * 2^(exponent - 150 + frac)). It is formed
  // as {mantissa, 8'b0} shifted right by 158 - frac - exponent, so a
  // negative shift means a magnitude of 2^31 or more.
  logic        select_active;
  logic [2:0]  select_index;
  logic [31:0] word;
  logic [7:0]  frac;
  logic [9:0]  shift_raw;
  logic [4:0]  trailing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
    end else if (start) begin
      select_active <= 1'b1;
    end else if (select_index == 3'd7) begin
      select_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      select_index <= '0;
    end else if (select_active) begin
      select_index <= select_index + 3'd1;
    end
  end

  assign word = coef[select_index];

  always_comb begin
    case (select_index)
      3'd2, 3'd5: frac = 8'd16;
      3'd6, 3'd7: frac = 8'd32;
      default:    frac = 8'd20;
    endcase
  end

  assign shift_raw = 10'd158 - 10'(frac) - 10'(word[30:23]);

  always_comb begin
    trailing = 5'd23;
    for (int k = 22; k >= 0; k--) begin
      if (word[k]) begin
        trailing = 5'(k);
      end
    end
  end

  logic        a_valid;
  logic [2:0]  a_index;
  logic        a_sign;
  logic        a_zero;
  logic [23:0] a_mantissa;
  logic [5:0]  a_shift;
  logic        a_overflow;
  logic [4:0]  a_trailing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    a_index    <= select_index;
    a_sign     <= word[31];
    a_zero     <= word[30:23] == 8'd0;
    a_mantissa <= {1'b1, word[22:0]};
    a_shift    <= (shift_raw[8:0] > 9'd32) ? 6'd32 : shift_raw[5:0];
    a_overflow <= shift_raw[9];
    a_trailing <= trailing;
  end

  // ---------------------------------------------------------------------------
  // Stage B: magnitude and bits below the point
  // ---------------------------------------------------------------------------

  logic        b_valid;
  logic [2:0]  b_index;
  logic        b_sign;
  logic [31:0] b_magnitude;
  logic        b_sticky;
  logic        b_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // Exponent 0 reads as zero, as in the FP32 rules
  always_ff @(posedge clk) begin
    b_index     <= a_index;
    b_sign      <= a_sign;
    b_magnitude <= a_zero ? 32'd0 : {a_mantissa, 8'd0} >> a_shift;
    b_sticky    <= !a_zero && a_shift > 6'd8 + 6'(a_trailing);
    b_overflow  <= a_overflow;
  end

  // ---------------------------------------------------------------------------
  // Stage C: sign, range and load
  // ---------------------------------------------------------------------------

  logic        wide;
  logic        below_limit;
  logic        at_limit;
  logic        in_range;
  logic [31:0] value;
  logic [7:0]  load;
  logic [7:0]  load_clk;

  assign wide        = b_index == 3'd2 || b_index == 3'd5;
  assign below_limit = wide ? !b_magnitude[31] : b_magnitude[31:23] == 9'd0;
  assign at_limit    = b_magnitude == (wide ? 32'h8000_0000 : 32'h0080_0000);
  assign in_range    = !b_overflow && (below_limit || (b_sign && at_limit && !b_sticky));
  assign value       = b_sign ? -(b_magnitude + 32'(b_sticky)) : b_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= b_valid && b_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      saturated <= 1'b0;
    end else if (b_valid && !in_range) begin
      saturated <= 1'b1;
    end
  end

  assign busy = select_active || a_valid || b_valid;

  for (genvar k = 0; k < 8; k++) begin : g_load
    assign load[k] = b_valid && b_index == 3'(k);

    fme_clock_gate u_gate (
      .clk     (clk),
      .en      (load[k]),
      .test_en (test_mode),
      .gclk    (load_clk[k])
    );
  end

  always_ff @(posedge load_clk[0]) ha11 <= value[23:0];
  always_ff @(posedge load_clk[1]) ha12 <= value[23:0];
  always_ff @(posedge load_clk[2]) ht13 <= value;
  always_ff @(posedge load_clk[3]) ha21 <= value[23:0];
  always_ff @(posedge load_clk[4]) ha22 <= value[23:0];
  always_ff @(posedge load_clk[5]) ht23 <= value;
  always_ff @(posedge load_clk[6]) hp31 <= value[23:0];
  always_ff @(posedge load_clk[7]) hp32 <= value[23:0];

endmodule
