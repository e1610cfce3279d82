// =============================================================================
// fme_fp32_fma.sv          Five-stage FP32 fused multiply-add
// =============================================================================

module fme_fp32_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // The product sits at bits 48:1 of a 76-bit window and the addend starts
  // at bits 74:51, shifted right by ea + eb - ec - 100. Bit 0 only ever holds
  // the sticky OR of addend bits shifted past the window, so the window sum
  // is exact to well below the rounding position.

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, exponents, three partial products
  // ---------------------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_top;
  logic        b_top;
  logic        c_top;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        prod_inf;
  logic        prod_zero;
  logic        prod_sign;
  logic [23:0] man_a;
  logic [23:0] man_b;
  logic [10:0] shift_full;
  logic        addend_ref;
  logic [6:0]  shift_amount;
  logic [10:0] exp_base;

  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign c_zero = (c[30:23] == 8'h00);
  assign a_top  = (a[30:23] == 8'hFF);
  assign b_top  = (b[30:23] == 8'hFF);
  assign c_top  = (c[30:23] == 8'hFF);
  assign a_nan  = a_top & (|a[22:0]);
  assign b_nan  = b_top & (|b[22:0]);
  assign c_nan  = c_top & (|c[22:0]);

  assign prod_inf  = a_top | b_top;
  assign prod_zero = a_zero | b_zero;
  assign prod_sign = a[31] ^ b[31];

  // Hidden bits are always set because prod_zero covers a zero operand
  assign man_a = {1'b1, a[22:0]};
  assign man_b = {1'b1, b[22:0]};

  assign shift_full = {3'b000, a[30:23]} + {3'b000, b[30:23]} - {3'b000, c[30:23]} - 11'd100;

  // An addend 50 or more bits above the product stays at shift 0. The product
  // is then below a quarter of the addend's last place wherever it sits, and
  // the rounded result does not change.
  assign addend_ref = prod_zero | (~c_zero & (shift_full[10] | (shift_full == 11'd0)));

  always_comb begin
    if (addend_ref) begin
      shift_amount = 7'd0;
    end else if (shift_full > 11'd75) begin
      shift_amount = 7'd75;
    end else begin
      shift_amount = shift_full[6:0];
    end
  end

  // Biased exponent of window bit 75
  assign exp_base = addend_ref ? ({3'b000, c[30:23]} + 11'd1)
                               : ({3'b000, a[30:23]} + {3'b000, b[30:23]} - 11'd99);

  logic [31:0] s1_pp_low;
  logic [31:0] s1_pp_mid;
  logic [31:0] s1_pp_high;
  logic [23:0] s1_man_c;
  logic [6:0]  s1_shift;
  logic [10:0] s1_exp;
  logic        s1_prod_zero;
  logic        s1_prod_sign;
  logic        s1_add_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_pp_low    <= man_a * man_b[7:0];
    s1_pp_mid    <= man_a * man_b[15:8];
    s1_pp_high   <= man_a * man_b[23:16];
    s1_man_c     <= c_zero ? 24'd0 : {1'b1, c[22:0]};
    s1_shift     <= shift_amount;
    s1_exp       <= exp_base;
    s1_prod_zero <= prod_zero;
    s1_prod_sign <= prod_sign;
    s1_add_sign  <= c[31];
    s1_nan       <= a_nan | b_nan | c_nan
                  | (prod_inf & prod_zero)
                  | (prod_inf & c_top & (prod_sign ^ c[31]));
    s1_inf       <= prod_inf | c_top;
    s1_inf_sign  <= prod_inf ? prod_sign : c[31];
    s1_zero      <= prod_zero & c_zero;
    s1_zero_sign <= prod_sign & c[31];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product sum, addend alignment
  // ---------------------------------------------------------------------------

  logic [47:0] product;
  logic [98:0] addend_shifted;

  assign product = {16'd0, s1_pp_low}
                 + {8'd0, s1_pp_mid, 8'd0}
                 + {s1_pp_high, 16'd0};

  assign addend_shifted = {s1_man_c, 75'd0} >> s1_shift;

  logic [47:0] s2_product;
  logic [74:1] s2_addend;
  logic        s2_sticky;
  logic [10:0] s2_exp;
  logic        s2_prod_sign;
  logic        s2_add_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_product   <= s1_prod_zero ? 48'd0 : product;
    s2_addend    <= addend_shifted[98:25];
    s2_sticky    <= |addend_shifted[24:0];
    s2_exp       <= s1_exp;
    s2_prod_sign <= s1_prod_sign;
    s2_add_sign  <= s1_add_sign;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
    s2_zero      <= s1_zero;
    s2_zero_sign <= s1_zero_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: add or subtract in the window
  // ---------------------------------------------------------------------------

  logic        subtract;
  logic [75:0] window_prod;
  logic [75:0] window_add;
  logic [76:0] forward;
  logic [75:0] reverse;
  logic        negative;
  logic [75:0] magnitude;

  assign subtract    = s2_prod_sign ^ s2_add_sign;
  assign window_prod = {27'd0, s2_product, 1'b0};
  assign window_add  = {1'b0, s2_addend, s2_sticky};

  assign forward  = {1'b0, window_prod} + {1'b0, window_add ^ {76{subtract}}} + {76'd0, subtract};
  assign reverse  = window_add - window_prod;
  assign negative = subtract & ~forward[76];

  assign magnitude = negative ? reverse : forward[75:0];

  logic [75:0] s3_magnitude;
  logic        s3_sign;
  logic [10:0] s3_exp;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero;
  logic        s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sign      <= negative ? s2_add_sign : s2_prod_sign;
    s3_exp       <= s2_exp;
    s3_nan       <= s2_nan;
    s3_inf       <= s2_inf;
    s3_inf_sign  <= s2_inf_sign;
    s3_zero      <= s2_zero;
    s3_zero_sign <= s2_zero_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: zero counts, normalize, guard and sticky
  // ---------------------------------------------------------------------------

  logic [75:0] reversed;
  logic [6:0]  lead;
  logic [6:0]  trail;
  logic        exact_zero;
  logic [23:0] normal;
  logic [7:0]  below_guard;

  always_comb begin
    for (int position = 0; position < 76; position++) begin
      reversed[position] = s3_magnitude[75 - position];
    end
  end

  fme_solver_lzc u_lead (
    .value ({s3_magnitude, 52'd0}),
    .count (lead),
    .empty (exact_zero)
  );

  // The trailing zero count gives the sticky bit without a wide OR after
  // the normalizing shift
  fme_solver_lzc u_trail (
    .value ({reversed, 52'd0}),
    .count (trail),
    // verilator lint_off PINCONNECTEMPTY
    .empty ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Fraction and guard bit, just below the leading one
  assign normal      = 24'((s3_magnitude << lead) >> 51);
  assign below_guard = {1'b0, trail} + {1'b0, lead};

  logic [22:0] s4_fraction;
  logic        s4_guard;
  logic        s4_sticky;
  logic [10:0] s4_exp;
  logic        s4_sign;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_zero;
  logic        s4_special_sign;

  always_ff @(posedge clk) begin
    s4_fraction     <= normal[23:1];
    s4_guard        <= normal[0];
    s4_sticky       <= (below_guard < 8'd51);
    s4_exp          <= s3_exp - {4'd0, lead};
    s4_sign         <= s3_sign;
    s4_nan          <= s3_nan;
    s4_inf          <= s3_inf;
    s4_zero         <= s3_zero | exact_zero;
    s4_special_sign <= s3_inf ? s3_inf_sign : (s3_zero & s3_zero_sign);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round to nearest even, range, pack
  // ---------------------------------------------------------------------------

  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic [7:0]  exp_up;
  logic        over;
  logic        under;

  // A carry out of the fraction makes the significand exactly 2.0
  assign round_up = s4_guard & (s4_sticky | s4_fraction[0]);
  assign rounded  = {1'b0, s4_fraction} + {23'd0, round_up};
  assign carry    = rounded[23];
  assign exp_up   = s4_exp[7:0] + 8'd1;

  // Range is judged after rounding, with an unbounded exponent
  always_comb begin
    if (carry) begin
      over  = ~s4_exp[10] & (s4_exp[9:0] >= 10'd254);
      under = s4_exp[10];
    end else begin
      over  = ~s4_exp[10] & (s4_exp[9:0] >= 10'd255);
      under = s4_exp[10] | (s4_exp == 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (s4_nan) begin
      result <= 32'h7FC0_0000;
    end else if (s4_inf) begin
      result <= {s4_special_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      result <= {s4_special_sign, 31'd0};
    end else if (over) begin
      result <= {s4_sign, 8'hFF, 23'd0};
    end else if (under) begin
      result <= {s4_sign, 31'd0};
    end else if (carry) begin
      result <= {s4_sign, exp_up, 23'd0};
    end else begin
      result <= {s4_sign, s4_exp[7:0], rounded[22:0]};
    end
  end

endmodule
