// =============================================================================
// fme_solver.sv            Four-point homography solver on one FP32 FMA
// =============================================================================

module fme_solver
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t          cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             start,
  input  logic [3:0][63:0] sample,
  output logic             done,
  output logic             reject,
  output logic [7:0][31:0] coef
);

  localparam logic [31:0] FP32_MINUS_ONE = 32'hBF80_0000;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [7:0] step;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & finish;
      if (start) begin
        busy <= 1'b1;
      end else if (busy) begin
        busy <= ~finish;
      end
    end
  end

  // The step only matters while busy, so it needs no reset
  always_ff @(posedge clk) begin
    if (start) begin
      step <= 8'd0;
    end else if (busy) begin
      step <= step + 8'd1;
    end
  end

  start_while_busy : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic sample_clk;
  logic path_clk;

  fme_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_mode),
    .gclk    (sample_clk)
  );

  fme_clock_gate u_path_gate (
    .clk     (clk),
    .en      (busy),
    .test_en (test_mode),
    .gclk    (path_clk)
  );

  // ---------------------------------------------------------------------------
  // Sample
  // ---------------------------------------------------------------------------

  // Coordinate k is field k mod 4 of record k / 4 (X, Y, previous X, previous Y)
  logic [15:0][15:0] coordinate;

  always_ff @(posedge sample_clk) begin
    coordinate <= sample;
  end

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------

  logic [3:0] next_a_index;
  logic       next_a_bypass;
  logic       next_a_convert;
  logic [4:0] next_a_pick;
  logic [3:0] next_b_index;
  logic       next_b_bypass;
  logic       next_b_one;
  logic       next_b_minus_one;
  logic [3:0] next_c_index;
  logic       next_c_bypass;
  logic       next_c_convert;
  logic [3:0] next_c_pick;
  logic       next_c_one;
  logic       next_c_zero;
  logic       next_negate_c;
  logic       next_recip_start;
  logic       next_retire_check;
  logic       next_retire_write;
  logic [3:0] next_retire_dest;
  logic       next_retire_recip;
  logic       next_retire_den;
  logic       next_retire_w;

  fme_solver_schedule u_schedule (
    .step         (step),
    .a_index      (next_a_index),
    .a_bypass     (next_a_bypass),
    .a_convert    (next_a_convert),
    .a_pick       (next_a_pick),
    .b_index      (next_b_index),
    .b_bypass     (next_b_bypass),
    .b_one        (next_b_one),
    .b_minus_one  (next_b_minus_one),
    .c_index      (next_c_index),
    .c_bypass     (next_c_bypass),
    .c_convert    (next_c_convert),
    .c_pick       (next_c_pick),
    .c_one        (next_c_one),
    .c_zero       (next_c_zero),
    .negate_c     (next_negate_c),
    .recip_start  (next_recip_start),
    .retire_check (next_retire_check),
    .retire_write (next_retire_write),
    .retire_dest  (next_retire_dest),
    .retire_recip (next_retire_recip),
    .retire_den   (next_retire_den),
    .retire_w     (next_retire_w),
    .finish       (finish)
  );

  logic [3:0] fetch_a_index;
  logic       fetch_a_bypass;
  logic       fetch_a_convert;
  logic [4:0] fetch_a_pick;
  logic [3:0] fetch_b_index;
  logic       fetch_b_bypass;
  logic       fetch_b_one;
  logic       fetch_b_minus_one;
  logic [3:0] fetch_c_index;
  logic       fetch_c_bypass;
  logic       fetch_c_convert;
  logic [3:0] fetch_c_pick;
  logic       fetch_c_one;
  logic       fetch_c_zero;
  logic       fetch_negate_c;
  logic       fetch_recip_start;
  logic [3:0] retire_dest;
  logic       retire_recip;
  logic       retire_den;
  logic       retire_w;

  always_ff @(posedge path_clk) begin
    fetch_a_index     <= next_a_index;
    fetch_a_bypass    <= next_a_bypass;
    fetch_a_convert   <= next_a_convert;
    fetch_a_pick      <= next_a_pick;
    fetch_b_index     <= next_b_index;
    fetch_b_bypass    <= next_b_bypass;
    fetch_b_one       <= next_b_one;
    fetch_b_minus_one <= next_b_minus_one;
    fetch_c_index     <= next_c_index;
    fetch_c_bypass    <= next_c_bypass;
    fetch_c_convert   <= next_c_convert;
    fetch_c_pick      <= next_c_pick;
    fetch_c_one       <= next_c_one;
    fetch_c_zero      <= next_c_zero;
    fetch_negate_c    <= next_negate_c;
    fetch_recip_start <= next_recip_start;
    retire_dest       <= next_retire_dest;
    retire_recip      <= next_retire_recip;
    retire_den        <= next_retire_den;
    retire_w          <= next_retire_w;
  end

  // Write and check enables run on the free clock so that reset clears them
  logic retire_check;
  logic retire_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_check <= 1'b0;
      retire_write <= 1'b0;
    end else begin
      retire_check <= busy & next_retire_check;
      retire_write <= busy & next_retire_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick: coordinates and image size in u13.4, leading zeros
  // ---------------------------------------------------------------------------

  logic [16:0] picked_a;
  logic [31:0] convert_a;
  logic [31:0] convert_c;

  always_comb begin
    if (fetch_a_pick[4]) begin
      picked_a = fetch_a_pick[0] ? {cfg.image_h, 4'd0} : {cfg.image_w, 4'd0};
    end else begin
      picked_a = {1'b0, coordinate[fetch_a_pick[3:0]]};
    end
  end

  fme_solver_convert u_convert_a (
    .clk   (path_clk),
    .fixed (picked_a),
    .value (convert_a)
  );

  fme_solver_convert u_convert_c (
    .clk   (path_clk),
    .fixed ({1'b0, coordinate[fetch_c_pick]}),
    .value (convert_c)
  );

  logic [3:0] a_index;
  logic       a_bypass;
  logic       a_convert;
  logic [3:0] b_index;
  logic       b_bypass;
  logic       b_one;
  logic       b_minus_one;
  logic [3:0] c_index;
  logic       c_bypass;
  logic       c_convert;
  logic       c_one;
  logic       c_zero;
  logic       negate_c;
  logic       recip_start;

  always_ff @(posedge path_clk) begin
    a_index     <= fetch_a_index;
    a_bypass    <= fetch_a_bypass;
    a_convert   <= fetch_a_convert;
    b_index     <= fetch_b_index;
    b_bypass    <= fetch_b_bypass;
    b_one       <= fetch_b_one;
    b_minus_one <= fetch_b_minus_one;
    c_index     <= fetch_c_index;
    c_bypass    <= fetch_c_bypass;
    c_convert   <= fetch_c_convert;
    c_one       <= fetch_c_one;
    c_zero      <= fetch_c_zero;
    negate_c    <= fetch_negate_c;
    recip_start <= fetch_recip_start;
  end

  // ---------------------------------------------------------------------------
  // Operand read
  // ---------------------------------------------------------------------------

  logic [15:0][31:0] regs;
  logic [31:0]       fma_result;
  logic [31:0]       value_a;
  logic [31:0]       value_b;
  logic [31:0]       value_c;

  always_comb begin
    if (a_bypass) begin
      value_a = fma_result;
    end else if (a_convert) begin
      value_a = convert_a;
    end else begin
      value_a = regs[a_index];
    end
  end

  always_comb begin
    if (b_bypass) begin
      value_b = fma_result;
    end else if (b_one) begin
      value_b = FP32_ONE;
    end else if (b_minus_one) begin
      value_b = FP32_MINUS_ONE;
    end else begin
      value_b = regs[b_index];
    end
  end

  always_comb begin
    if (c_bypass) begin
      value_c = fma_result;
    end else if (c_convert) begin
      value_c = convert_c;
    end else if (c_one) begin
      value_c = FP32_ONE;
    end else if (c_zero) begin
      value_c = FP32_ZERO;
    end else begin
      value_c = regs[c_index];
    end
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        recip_go;

  always_ff @(posedge path_clk) begin
    operand_a <= value_a;
    operand_b <= value_b;
    operand_c <= {value_c[31] ^ negate_c, value_c[30:0]};
    recip_go  <= recip_start;
  end

  // ---------------------------------------------------------------------------
  // Arithmetic units
  // ---------------------------------------------------------------------------

  logic [31:0] recip_result;

  fme_fp32_fma u_fma (
    .clk    (path_clk),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .result (fma_result)
  );

  fme_fp32_recip u_recip (
    .clk    (path_clk),
    .start  (recip_go),
    .x      (operand_a),
    .result (recip_result)
  );

  // ---------------------------------------------------------------------------
  // Retire: register file write and rejection tests
  // ---------------------------------------------------------------------------

  logic [31:0] retire_value;

  assign retire_value = retire_recip ? recip_result : fma_result;

  for (genvar index = 0; index < 16; index++) begin : g_reg
    logic        reg_clk;
    logic [31:0] entry;

    fme_clock_gate u_reg_gate (
      .clk     (clk),
      .en      (retire_write & (retire_dest == 4'(index))),
      .test_en (test_mode),
      .gclk    (reg_clk)
    );

    always_ff @(posedge reg_clk) begin
      entry <= retire_value;
    end

    assign regs[index] = entry;
  end

  logic not_finite;
  logic den_small;
  logic w_small;
  logic w_signs_differ;
  logic w_both_zero;
  logic w_limit_nan;

  // Only FMA results see the den and corner tests, which keeps the
  // reciprocal's rounding out of the compare paths
  assign not_finite = (retire_value[30:23] == 8'hFF);
  assign den_small  = (fma_result[30:0] < cfg.den_min[30:0]);

  // Ordered less-than against W_MIN, which a NaN limit never satisfies
  assign w_signs_differ = fma_result[31] ^ cfg.w_min[31];
  assign w_both_zero    = (fma_result[30:0] == 31'd0) & (cfg.w_min[30:0] == 31'd0);
  assign w_limit_nan    = (cfg.w_min[30:23] == 8'hFF) & (cfg.w_min[22:0] != 23'd0);

  always_comb begin
    if (w_limit_nan | w_both_zero) begin
      w_small = 1'b0;
    end else if (w_signs_differ) begin
      w_small = fma_result[31];
    end else if (fma_result[31]) begin
      w_small = (fma_result[30:0] > cfg.w_min[30:0]);
    end else begin
      w_small = (fma_result[30:0] < cfg.w_min[30:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject <= 1'b0;
    end else if (start) begin
      reject <= 1'b0;
    end else if (retire_check & (not_finite | (retire_den & den_small) | (retire_w & w_small))) begin
      reject <= 1'b1;
    end
  end

  // h11 to h32 stay in registers 0 to 7 from done until the next run writes them
  assign coef = regs[7:0];

endmodule
