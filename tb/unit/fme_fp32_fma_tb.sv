// =============================================================================
// fme_fp32_fma_tb.sv       FMA rounding, sticky and range classes
// =============================================================================

module fme_fp32_fma_tb;

  import fme_model_pkg::*;

  localparam int LATENCY = 5;

  // Cases per random class, +count=N for longer runs
  int count = 20000;

  logic        clk   = 1'b0;
  logic [31:0] fma_a = '0;
  logic [31:0] fma_b = '0;
  logic [31:0] fma_c = '0;
  logic [31:0] fma_result;

  fme_fp32_fma u_fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Exact reference
  // ---------------------------------------------------------------------------

  // Every finite product and addend is a whole multiple of 2^-300, and the
  // largest sum needs 557 bits
  localparam int FRAME = 576;
  localparam int FRAME_SCALE = 300;

  typedef logic [FRAME-1:0] frame_t;

  typedef enum int {
    NONE,
    ADDEND_BELOW,
    PRODUCT_BELOW,
    LEVEL
  } alignment_t;

  typedef struct {
    logic [31:0] result;
    logic [31:0] without_sticky;
    alignment_t  alignment;
    bit          only_smaller;
  } exact_t;

  function automatic int leading_one(frame_t value);
    int position = 0;

    for (int step = 512; step >= 1; step = step / 2)
      if ((value >> (position + step)) != '0)
        position = position + step;
    return position;
  endfunction

  // Nearest, ties to even, by comparing the dropped part with half an ulp.
  // Without the sticky bit only the first dropped bit is seen, so a value
  // above the tie rounds as the tie would.
  function automatic logic [31:0] round_frame(bit sign, frame_t magnitude, bit use_sticky);
    int          msb;
    int          shift;
    int          exponent;
    logic [24:0] mantissa;
    frame_t      dropped;
    frame_t      half;
    bit          round_up;

    msb      = leading_one(magnitude);
    exponent = msb - FRAME_SCALE;
    if (msb > 23) begin
      shift    = msb - 23;
      mantissa = 25'(magnitude >> shift);
      dropped  = magnitude & ((frame_t'(1) << shift) - frame_t'(1));
      half     = frame_t'(1) << (shift - 1);
      if (use_sticky)
        round_up = (dropped > half) || (dropped == half && mantissa[0]);
      else
        round_up = (dropped >= half) && mantissa[0];
      if (round_up)
        mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = 25'(magnitude << (23 - msb));
    end

    if (exponent > 127)
      return {sign, 8'hFF, 23'd0};
    if (exponent < -126)
      return {sign, 31'd0};
    return {sign, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic exact_t exact_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    exact_t exact;
    bit     a_zero;
    bit     b_zero;
    bit     c_zero;
    bit     a_inf;
    bit     b_inf;
    bit     c_inf;
    bit     any_nan;
    bit     product_sign;
    bit     sum_sign;
    frame_t product;
    frame_t addend;
    frame_t sum;
    frame_t larger;
    frame_t smaller;
    int     guard;
    bit     rounded;

    rounded            = 1'b0;
    exact.alignment    = NONE;
    exact.only_smaller = 1'b0;
    exact.result       = 32'h0000_0000;

    // Subnormal operands read as zero of their sign
    a_zero  = a[30:23] == 8'h00;
    b_zero  = b[30:23] == 8'h00;
    c_zero  = c[30:23] == 8'h00;
    a_inf   = a[30:0] == 31'h7F80_0000;
    b_inf   = b[30:0] == 31'h7F80_0000;
    c_inf   = c[30:0] == 31'h7F80_0000;
    any_nan = (a[30:23] == 8'hFF && !a_inf) || (b[30:23] == 8'hFF && !b_inf) || (c[30:23] == 8'hFF && !c_inf);
    product_sign = a[31] ^ b[31];

    // Special operands
    if (any_nan || ((a_inf || b_inf) && (a_zero || b_zero)) || ((a_inf || b_inf) && c_inf && c[31] != product_sign)) begin
      exact.result = 32'h7FC0_0000;
    end else if (a_inf || b_inf) begin
      exact.result = {product_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      exact.result = {c[31], 8'hFF, 23'd0};
    end else if ((a_zero || b_zero) && c_zero) begin
      exact.result = {product_sign & c[31], 31'd0};
    end else begin
      product = '0;
      addend  = '0;
      if (!a_zero && !b_zero)
        product = frame_t'(48'({1'b1, a[22:0]}) * 48'({1'b1, b[22:0]})) << (int'(a[30:23]) + int'(b[30:23]));
      if (!c_zero)
        addend = frame_t'({1'b1, c[22:0]}) << (int'(c[30:23]) + 150);

      // Exact sum
      if (product_sign == c[31]) begin
        sum      = product + addend;
        sum_sign = product_sign;
      end else if (product >= addend) begin
        sum      = product - addend;
        sum_sign = product_sign;
      end else begin
        sum      = addend - product;
        sum_sign = c[31];
      end

      // An exact zero of nonzero operands is +0
      if (sum != '0) begin
        exact.result         = round_frame(sum_sign, sum, 1'b1);
        exact.without_sticky = round_frame(sum_sign, sum, 1'b0);
        rounded              = 1'b1;
      end

      // Which operand lies below, and whether only it reaches the sticky bit
      if (product != '0 && addend != '0 && sum != '0) begin
        if (leading_one(addend) < leading_one(product))
          exact.alignment = ADDEND_BELOW;
        else if (leading_one(product) < leading_one(addend))
          exact.alignment = PRODUCT_BELOW;
        else
          exact.alignment = LEVEL;
        larger  = (exact.alignment == PRODUCT_BELOW) ? addend : product;
        smaller = (exact.alignment == PRODUCT_BELOW) ? product : addend;
        guard   = leading_one(sum) - 24;
        exact.only_smaller = guard > leading_one(smaller)
                           && (larger & ((frame_t'(1) << guard) - frame_t'(1))) == '0;
      end
    end

    if (!rounded)
      exact.without_sticky = exact.result;
    return exact;
  endfunction

  // ---------------------------------------------------------------------------
  // Classes and their counts
  // ---------------------------------------------------------------------------

  typedef enum int {
    DIRECTED,
    GAP_SWEEP,
    NEAR_TIE,
    FAR_ADDEND,
    FAR_PRODUCT,
    CANCELLATION,
    SUBNORMAL,
    UNDERFLOW,
    OVERFLOW,
    SIGNED_ZERO,
    SPECIAL,
    SOLVER_FORMS,
    RANDOM_BITS,
    CLASSES
  } class_t;

  string class_name [CLASSES] = '{
    "directed", "gap_sweep", "near_tie", "far_addend", "far_product", "cancellation", "subnormal",
    "underflow", "overflow", "signed_zero", "special", "solver_forms", "random_bits"
  };

  int cases          [CLASSES];
  int rtl_errors     [CLASSES];
  int model_errors   [CLASSES];
  int decides        [CLASSES];
  int addend_below   [CLASSES];
  int product_below  [CLASSES];
  int far_addend     [CLASSES];
  int far_product    [CLASSES];

  function automatic void count_sticky(class_t test_class, exact_t exact);
    if (exact.result == exact.without_sticky)
      return;
    decides[test_class]++;
    if (exact.alignment == ADDEND_BELOW) begin
      addend_below[test_class]++;
      if (exact.only_smaller)
        far_addend[test_class]++;
    end
    if (exact.alignment == PRODUCT_BELOW) begin
      product_below[test_class]++;
      if (exact.only_smaller)
        far_product[test_class]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Issue and check
  // ---------------------------------------------------------------------------

  typedef struct {
    class_t      test_class;
    string       name;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
    longint      cycle;
  } pending_t;

  pending_t pending [$];
  longint   cycle = 0;

  function automatic void report(string kind, pending_t op, logic [31:0] got);
    $display("ERROR %s %s %s: fma(%h, %h, %h) = %h, expected %h",
             kind, class_name[op.test_class], op.name, op.a, op.b, op.c, got, op.expected);
  endfunction

  task automatic next_cycle();
    pending_t op;

    @(posedge clk);
    #1;
    cycle++;
    while (pending.size() > 0 && cycle - pending[0].cycle >= longint'(LATENCY)) begin
      op = pending.pop_front();
      if (fma_result !== op.expected) begin
        rtl_errors[op.test_class]++;
        if (rtl_errors[op.test_class] <= 5)
          report("rtl", op, fma_result);
      end
    end
  endtask

  // The model must agree with the exact reference
  task automatic issue(class_t test_class, string name, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    exact_t   exact;
    pending_t op;

    exact = exact_fma(a, b, c);
    op    = '{test_class, name, a, b, c, fp32_fma(a, b, c), cycle};
    if (op.expected !== exact.result) begin
      model_errors[test_class]++;
      if (model_errors[test_class] <= 5)
        $display("ERROR model %s %s: fma(%h, %h, %h) = %h, exact %h",
                 class_name[test_class], name, a, b, c, op.expected, exact.result);
    end
    cases[test_class]++;
    count_sticky(test_class, exact);

    fma_a = a;
    fma_b = b;
    fma_c = c;
    pending.push_back(op);
    next_cycle();
  endtask

  // A directed case also holds the model to its written result
  task automatic directed_case(string name, logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] written);
    if (fp32_fma(a, b, c) !== written) begin
      model_errors[DIRECTED]++;
      $display("ERROR model directed %s: fma(%h, %h, %h) = %h, written %h", name, a, b, c, fp32_fma(a, b, c), written);
    end
    issue(DIRECTED, name, a, b, c);
  endtask

  // ---------------------------------------------------------------------------
  // Operand shapes
  // ---------------------------------------------------------------------------

  typedef enum int {
    FULL,
    SHORT,
    EXACT,
    TIE,
    NEAR
  } shape_t;

  // $urandom_range takes unsigned bounds, so signed ranges go through here
  function automatic int uniform(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [31:0] pack(bit sign, int exponent, logic [23:0] mantissa);
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [23:0] full_mantissa();
    return {1'b1, 23'($urandom)};
  endfunction

  function automatic int width_of(logic [47:0] value);
    for (int position = 47; position >= 0; position--)
      if (value[position])
        return position + 1;
    return 0;
  endfunction

  function automatic logic [23:0] odd_of_width(int width);
    logic [23:0] value;

    value = 24'($urandom) & ((24'd1 << width) - 24'd1);
    value[width - 1] = 1'b1;
    value[0] = 1'b1;
    return value;
  endfunction

  // Mantissas whose exact product keeps width significant bits. A product of
  // 24 bits is exact and odd, one of 25 bits is a tie, and one of 26 to 30
  // bits lies just off a tie.
  task automatic product_mantissas(shape_t shape, output logic [23:0] ma, output logic [23:0] mb);
    int          width;
    int          a_width;
    int          b_width;
    logic [23:0] a_odd;
    logic [23:0] b_odd;

    case (shape)
      SHORT:   width = $urandom_range(23, 1);
      EXACT:   width = 24;
      TIE:     width = 25;
      NEAR:    width = $urandom_range(30, 26);
      default: width = 0;
    endcase

    ma = full_mantissa();
    mb = full_mantissa();
    if (width == 0)
      return;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      a_width = $urandom_range((width < 24) ? width : 24, (width > 24) ? width - 23 : 1);
      b_width = width - a_width + $urandom_range(1);
      if (b_width < 1 || b_width > 24)
        continue;
      a_odd = odd_of_width(a_width);
      b_odd = odd_of_width(b_width);
      if (width_of(48'(a_odd) * 48'(b_odd)) == width) begin
        ma = a_odd << (24 - a_width);
        mb = b_odd << (24 - b_width);
        return;
      end
    end
    $fatal(1, "no mantissa pair of product width %0d", width);
  endtask

  function automatic bit product_carry(logic [23:0] ma, logic [23:0] mb);
    logic [47:0] product;

    product = 48'(ma) * 48'(mb);
    return product[47];
  endfunction

  // Biased exponents that put the product's leading bit gap binades above
  // the addend's. Both stay below 2^127, and the larger at or above 2^-120.
  function automatic bit place(int gap, bit carry, output int a_exp, output int b_exp, output int c_exp);
    int low;
    int high;
    int addend_exp;
    int sum;

    low  = -126;
    high = 126;
    if (-252 + int'(carry) - gap > low)
      low = -252 + int'(carry) - gap;
    if (126 - gap < high)
      high = 126 - gap;
    if (gap >= 0 && -120 - gap > low)
      low = -120 - gap;
    if (gap < 0 && -120 > low)
      low = -120;
    if (low > high)
      return 1'b0;

    addend_exp = uniform(low, high);
    c_exp      = addend_exp + 127;
    sum        = addend_exp + gap + 254 - int'(carry);
    a_exp      = uniform((sum - 254 > 1) ? sum - 254 : 1, (sum - 1 < 254) ? sum - 1 : 254);
    b_exp      = sum - a_exp;
    return 1'b1;
  endfunction

  function automatic logic [31:0] subnormal();
    logic [22:0] fraction;

    fraction = 23'($urandom) >> $urandom_range(22);
    if (fraction == 23'd0)
      fraction = 23'd1;
    return {1'($urandom), 8'h00, fraction};
  endfunction

  function automatic logic [31:0] normal(int low, int high);
    return {1'($urandom), 8'($urandom_range(high, low)), 23'($urandom)};
  endfunction

  localparam logic [31:0] SPECIALS [14] = '{
    32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001, 32'h7FBF_FFFF,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0080_0000, 32'h8080_0000,
    32'h3F80_0000, 32'hBF80_0000
  };

  function automatic logic [31:0] special_or_normal();
    case ($urandom_range(3))
      0:       return subnormal();
      1:       return normal(1, 254);
      default: return SPECIALS[$urandom_range(13)];
    endcase
  endfunction

  // Factors whose exact product leads at 2^exponent
  task automatic product_at(shape_t shape, int exponent, output logic [31:0] a, output logic [31:0] b);
    logic [23:0] ma;
    logic [23:0] mb;
    int          sum;
    int          a_exp;

    product_mantissas(shape, ma, mb);
    sum   = exponent + 254 - int'(product_carry(ma, mb));
    a_exp = uniform((sum - 254 > 1) ? sum - 254 : 1, (sum - 1 < 254) ? sum - 1 : 254);
    a     = pack(1'($urandom), a_exp, ma);
    b     = pack(1'($urandom), sum - a_exp, mb);
  endtask

  // ---------------------------------------------------------------------------
  // Constrained-random classes
  // ---------------------------------------------------------------------------

  // One operand triple of a product and an addend gap binades apart
  task automatic gap_triple(shape_t shape, logic [23:0] mc, int gap,
                            output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    logic [23:0] ma;
    logic [23:0] mb;
    int          a_exp;
    int          b_exp;
    int          c_exp;

    product_mantissas(shape, ma, mb);
    while (!place(gap, product_carry(ma, mb), a_exp, b_exp, c_exp))
      gap = gap / 2;
    a = pack(1'($urandom), a_exp, ma);
    b = pack(1'($urandom), b_exp, mb);
    c = pack(1'($urandom), c_exp, mc);
  endtask

  task automatic pick(class_t test_class, output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    shape_t      shape;
    logic [23:0] mc;
    logic [31:0] rounded;
    int          gap;
    int          variant;

    variant = $urandom_range(3);
    case (test_class)
      GAP_SWEEP: begin
        gap_triple(FULL, full_mantissa(), uniform(-60, 60), a, b, c);
      end

      // Short, exact, tie and near-tie products against addends of one,
      // two or all 24 bits, overlapping by up to a few binades
      NEAR_TIE: begin
        shape = shape_t'($urandom_range(4, 1));
        case (variant)
          0:       mc = 24'h80_0000;
          1:       mc = 24'h80_0001;
          default: mc = full_mantissa();
        endcase
        gap_triple(shape, mc, uniform(-28, 28), a, b, c);
      end

      // Addend wholly below the product's guard bit, inside and far beyond
      // the product's own width
      FAR_ADDEND: begin
        case ($urandom_range(2))
          0:       shape = FULL;
          1:       shape = EXACT;
          default: shape = TIE;
        endcase
        gap = ($urandom_range(1) != 0) ? uniform(25, 80) : uniform(81, 250);
        gap_triple(shape, full_mantissa(), gap, a, b, c);
      end

      FAR_PRODUCT: begin
        gap = ($urandom_range(1) != 0) ? uniform(25, 80) : uniform(81, 250);
        gap_triple(FULL, full_mantissa(), -gap, a, b, c);
      end

      // Addend of the opposite sign to the rounded product, off by nothing,
      // by a few low bits, or by a binade
      CANCELLATION: begin
        gap_triple(shape_t'($urandom_range(4)), full_mantissa(), 0, a, b, c);
        rounded = exact_fma(a, b, 32'h0000_0000).result;
        c = rounded ^ 32'h8000_0000;
        case (variant)
          0:       ;
          1:       c[3:0] = 4'($urandom);
          2:       c = c + (($urandom_range(1) != 0) ? 32'd1 : -32'd1);
          default: c[30:23] = c[30:23] + (($urandom_range(1) != 0) ? 8'd1 : -8'd1);
        endcase
      end

      // Subnormals in one to three places, beside operands that would lift
      // them into the normal range if they were not read as zero
      SUBNORMAL: begin
        a = normal(1, 254);
        b = normal(127, 254);
        c = normal(1, 60);
        case (variant)
          0:       a = subnormal();
          1:       c = subnormal();
          2: begin
            a = subnormal();
            c = subnormal();
          end
          default: begin
            a = subnormal();
            b = subnormal();
            c = ($urandom_range(1) != 0) ? subnormal() : normal(1, 254);
          end
        endcase
      end

      // Results around 2^-126, before and after rounding
      UNDERFLOW: begin
        product_at(shape_t'($urandom_range(4)), uniform(-130, -123), a, b);
        if (variant == 3)
          a[22:0] = 23'h7F_FFFF - 23'($urandom_range(3));
        case (variant)
          0:       c = {1'($urandom), 31'd0};
          1:       c = subnormal();
          default: c = normal(1, 4);
        endcase
      end

      // Results around 2^128, with and without a cancelling addend
      OVERFLOW: begin
        product_at(shape_t'($urandom_range(4)), uniform(124, 129), a, b);
        if (variant >= 2) begin
          a[22:0] = 23'h7F_FFFF - 23'($urandom_range(3));
          b[22:0] = 23'h7F_FFFF - 23'($urandom_range(3));
        end
        case (variant)
          0:       c = {1'($urandom), 31'd0};
          1:       c = {1'($urandom), 31'h7F7F_FFFF};
          2:       c = normal(230, 254);
          default: c = normal(100, 254);
        endcase
      end

      // Zero products, zero and subnormal addends of either sign, and
      // exact products cancelled to zero
      SIGNED_ZERO: begin
        gap_triple(SHORT, full_mantissa(), 0, a, b, c);
        case (variant)
          0:       a = {1'($urandom), 31'd0};
          1:       a = subnormal();
          default: ;
        endcase
        if (variant >= 2)
          c = exact_fma(a, b, 32'h0000_0000).result ^ 32'h8000_0000;
        else
          c = ($urandom_range(1) != 0) ? {1'($urandom), 31'd0} : subnormal();
      end

      SPECIAL: begin
        a = special_or_normal();
        b = special_or_normal();
        c = special_or_normal();
      end

      // The solver's subtraction, addition and multiplication
      SOLVER_FORMS: begin
        a = normal(100, 150);
        b = normal(100, 150);
        case (variant)
          0:       c = 32'h8000_0000;
          1: begin
            c = b;
            b = 32'hBF80_0000;
          end
          default: begin
            c = b;
            b = 32'h3F80_0000;
          end
        endcase
      end

      default: begin
        a = $urandom;
        b = $urandom;
        c = $urandom;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  // Results written from the rules of the solver's FP32 format
  task automatic directed();
    // Ties and the sticky bit, addend below
    directed_case("tie_even",            32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000);
    directed_case("tie_odd",             32'h3F80_0001, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0002);
    directed_case("above_tie_near",      32'h3F80_0000, 32'h3F80_0000, 32'h3380_0001, 32'h3F80_0001);
    directed_case("below_tie_near",      32'h3F80_0000, 32'h3F80_0000, 32'h337F_FFFF, 32'h3F80_0000);
    directed_case("product_tie",         32'h3F80_0800, 32'h3F80_0800, 32'h0000_0000, 32'h3F80_1000);
    directed_case("product_tie_far",     32'h3F80_0800, 32'h3F80_0800, 32'h0D80_0000, 32'h3F80_1001);
    directed_case("product_tie_min",     32'h3F80_0800, 32'h3F80_0800, 32'h0080_0000, 32'h3F80_1001);
    directed_case("product_tie_minus",   32'h3F80_0800, 32'h3F80_0800, 32'h8D80_0000, 32'h3F80_1000);
    directed_case("product_tie_subnorm", 32'h3F80_0800, 32'h3F80_0800, 32'h0000_0001, 32'h3F80_1000);
    directed_case("odd_minus_far",       32'h3F80_0001, 32'h3F80_0000, 32'hA180_0000, 32'h3F80_0001);
    directed_case("power_minus_far",     32'h3F80_0000, 32'h3F80_0000, 32'h8080_0000, 32'h3F80_0000);

    // Ties and the sticky bit, product below
    directed_case("odd_addend_far",      32'hA180_0000, 32'h3F80_0000, 32'h3F80_0001, 32'h3F80_0001);
    directed_case("even_addend_far",     32'hA180_0000, 32'h3F80_0000, 32'h3FC0_0000, 32'h3FC0_0000);
    directed_case("power_addend_far",    32'hA180_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000);
    directed_case("product_at_guard",    32'h3380_0001, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0001);
    directed_case("product_half_ulp",    32'h3380_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000);

    // Cancellation
    directed_case("residual",            32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002, 32'h2880_0000);
    directed_case("exact_zero",          32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000);
    directed_case("exact_zero_negative", 32'hBF80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000);
    directed_case("one_ulp_left",        32'h3F80_0001, 32'h3F80_0000, 32'hBF80_0000, 32'h3400_0000);

    // Signed zeros
    directed_case("zero_neg_neg",        32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 32'h8000_0000);
    directed_case("zero_pos_neg",        32'h0000_0000, 32'hBF80_0000, 32'h0000_0000, 32'h0000_0000);
    directed_case("zero_mixed",          32'h8000_0000, 32'hBF80_0000, 32'h8000_0000, 32'h0000_0000);
    directed_case("solver_product_zero", 32'h0000_0000, 32'hBF80_0000, 32'h8000_0000, 32'h8000_0000);

    // Subnormal operands read as zero
    directed_case("subnormal_factor",    32'h0040_0000, 32'h7F00_0000, 32'h0000_0000, 32'h0000_0000);
    directed_case("subnormal_addend",    32'h3F80_0000, 32'h3F80_0000, 32'h8000_0001, 32'h3F80_0000);
    directed_case("zero_subnormal",      32'h0000_0000, 32'h3F80_0000, 32'h8000_0001, 32'h0000_0000);
    directed_case("neg_zero_subnormal",  32'h8000_0000, 32'h3F80_0000, 32'h8000_0001, 32'h8000_0000);
    directed_case("inf_subnormal",       32'h7F80_0000, 32'h0000_0001, 32'h0000_0000, 32'h7FC0_0000);

    // Underflow, judged after rounding
    directed_case("below_min",           32'h2000_0000, 32'h1F80_0000, 32'h0000_0000, 32'h0000_0000);
    directed_case("below_min_negative",  32'hA000_0000, 32'h1F80_0000, 32'h0000_0000, 32'h8000_0000);
    directed_case("exact_below_min",     32'h8080_0000, 32'h3380_0000, 32'h0080_0000, 32'h0000_0000);
    directed_case("rounds_to_min",       32'h8080_0000, 32'h3300_0000, 32'h0080_0000, 32'h0080_0000);
    directed_case("sticky_to_min",       32'h8080_0000, 32'h2780_0000, 32'h0080_0000, 32'h0080_0000);
    directed_case("product_under_min",   32'h3F7F_FFFF, 32'h0080_0000, 32'h0000_0000, 32'h0000_0000);

    // Overflow, judged after rounding
    directed_case("max_times_two",       32'h7F7F_FFFF, 32'h4000_0000, 32'h0000_0000, 32'h7F80_0000);
    directed_case("max_plus_tie",        32'h7F7F_FFFF, 32'h3F80_0000, 32'h7300_0000, 32'h7F80_0000);
    directed_case("max_plus_below_tie",  32'h7F7F_FFFF, 32'h3F80_0000, 32'h7280_0000, 32'h7F7F_FFFF);
    directed_case("max_minus_tie",       32'hFF7F_FFFF, 32'h3F80_0000, 32'hF300_0000, 32'hFF80_0000);
    directed_case("wide_product_back",   32'h7F00_0000, 32'h4000_0000, 32'hFF7F_FFFF, 32'h7380_0000);
    directed_case("wide_product_over",   32'h7F00_0000, 32'h4080_0000, 32'hFF7F_FFFF, 32'h7F80_0000);

    // NaN and infinity
    directed_case("inf_times_zero",      32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000, 32'h7FC0_0000);
    directed_case("inf_minus_inf",       32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000, 32'h7FC0_0000);
    directed_case("inf_plus_inf",        32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000, 32'h7F80_0000);
    directed_case("neg_inf_product",     32'hFF80_0000, 32'hBF80_0000, 32'hFF7F_FFFF, 32'h7F80_0000);
    directed_case("finite_plus_inf",     32'h3F80_0000, 32'h3F80_0000, 32'hFF80_0000, 32'hFF80_0000);
    directed_case("signalling_nan",      32'h7F80_0001, 32'h3F80_0000, 32'h0000_0000, 32'h7FC0_0000);
    directed_case("nan_addend",          32'h3F80_0000, 32'h3F80_0000, 32'hFFC0_1234, 32'h7FC0_0000);
    directed_case("nan_times_zero",      32'h7FC0_0000, 32'h0000_0000, 32'h7F80_0000, 32'h7FC0_0000);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic string padded(string text, int width);
    string result = text;

    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  initial begin
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int          failed;
    int          floor;
    int          total_rtl;
    int          total_model;
    int          total_cases;

    if ($value$plusargs("count=%d", count))
      $display("%0d cases per class", count);

    next_cycle();
    directed();
    for (int test_class = int'(GAP_SWEEP); test_class < int'(CLASSES); test_class++) begin
      for (int index = 0; index < count; index++) begin
        pick(class_t'(test_class), a, b, c);
        issue(class_t'(test_class), $sformatf("%0d", index), a, b, c);
      end
    end
    repeat (LATENCY + 1)
      next_cycle();

    // Counts by class
    $display("");
    $display("%s %7s %7s %7s %7s %8s %8s %8s %8s", padded("class", 14), "cases", "rtl", "model",
             "sticky", "addend", "product", "addend", "product");
    $display("%s %7s %7s %7s %7s %8s %8s %8s %8s", padded("", 14), "", "errors", "errors",
             "decides", "below", "below", "alone", "alone");
    failed      = 0;
    total_rtl   = 0;
    total_model = 0;
    total_cases = 0;
    for (int test_class = 0; test_class < int'(CLASSES); test_class++) begin
      $display("%s %7d %7d %7d %7d %8d %8d %8d %8d", padded(class_name[test_class], 14), cases[test_class],
               rtl_errors[test_class], model_errors[test_class], decides[test_class], addend_below[test_class],
               product_below[test_class], far_addend[test_class], far_product[test_class]);
      total_cases += cases[test_class];
      total_rtl   += rtl_errors[test_class];
      total_model += model_errors[test_class];
    end
    $display("");

    // Sticky floors
    //
    // In far_addend and far_product the sign relation and the parity of the
    // larger operand's last kept bit are drawn uniformly, and a third of the
    // far_addend products are exact ties. About a quarter of their cases then
    // turn on the sticky bit alone. The floor is an eighth of the class, and
    // never below two cases.
    floor = (count / 8 > 2) ? count / 8 : 2;
    if (far_addend[FAR_ADDEND] < floor) begin
      failed++;
      $display("ERROR far_addend: the sticky bit alone decides %0d cases, floor %0d", far_addend[FAR_ADDEND], floor);
    end
    if (far_product[FAR_PRODUCT] < floor) begin
      failed++;
      $display("ERROR far_product: the sticky bit alone decides %0d cases, floor %0d", far_product[FAR_PRODUCT], floor);
    end

    if (total_rtl + total_model + failed == 0)
      $display("PASS fme_fp32_fma_tb: %0d operations in %0d classes", total_cases, int'(CLASSES));
    else
      $error("FAIL fme_fp32_fma_tb: %0d rtl errors, %0d model errors, %0d floors missed",
             total_rtl, total_model, failed);
    $finish;
  end

endmodule
