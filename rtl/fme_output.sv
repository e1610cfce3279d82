// =============================================================================
// fme_output.sv            Result register and prediction update
// =============================================================================

module fme_output
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t          cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             load,
  input  logic [7:0][31:0] result_coef,
  input  logic [9:0]       result_inliers,
  output logic             out_ready,

  output logic             hom_valid,
  input  logic             hom_ready,
  output logic [287:0]     hom_coef,
  output logic [9:0]       hom_inliers,

  output logic [17:0]      pred_a11,
  output logic [17:0]      pred_a12,
  output logic [17:0]      pred_a21,
  output logic [17:0]      pred_a22,
  output logic [19:0]      pred_b1,
  output logic [19:0]      pred_b2
);

  // ---------------------------------------------------------------------------
  // FP32 to fixed point, floor and saturation
  // ---------------------------------------------------------------------------

  // The mantissa is made signed first, so an arithmetic right shift gives the
  // floor for both signs. At the saturating exponent the negative limit equals
  // the exact value, so one exponent test serves both signs. Exponent 0 reads
  // as zero and 255 saturates. Below the format the shift runs out to 0 or -1.
  function automatic logic [19:0] fixed_floor(
    input logic [31:0] value,
    input int          frac_bits,
    input int          width
  );
    logic        sign;
    logic [7:0]  exponent;
    logic [24:0] mantissa;
    logic [7:0]  shift;
    logic [19:0] limit;

    sign     = value[31];
    exponent = value[30:23];
    mantissa = {2'b01, value[22:0]};
    shift    = 8'(150 - frac_bits) - exponent;
    limit    = 20'(1) << (width - 1);

    if (exponent == 8'd0) begin
      fixed_floor = '0;
    end else if (int'(exponent) >= 126 - frac_bits + width) begin
      fixed_floor = sign ? -limit : limit - 20'd1;
    end else begin
      if (sign) begin
        mantissa = -mantissa;
      end
      fixed_floor = 20'($signed(mantissa) >>> shift);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic             valid_q;
  logic             empty_q;
  logic [7:0][31:0] coef_q;
  logic [9:0]       inliers_q;

  logic             valid_next;

  // hom_ready reaches the valid flop through this one term, so a sink that
  // holds it high takes each result exactly once
  assign valid_next = load | (valid_q & ~hom_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      valid_q <= valid_next;
      empty_q <= ~valid_next;
    end
  end

  // The result is clocked only on its loads
  logic result_clk;

  fme_clock_gate u_result_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_mode),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    coef_q    <= result_coef;
    inliers_q <= result_inliers;
  end

  assign out_ready   = empty_q;
  assign hom_valid   = valid_q & rst_n;
  assign hom_coef    = {FP32_ONE, coef_q};
  assign hom_inliers = inliers_q;

  // ---------------------------------------------------------------------------
  // Prediction for the next frame
  // ---------------------------------------------------------------------------

  localparam logic [17:0] A_ONE = 18'sd16384;

  logic        confirmed;
  logic [17:0] a11_fixed;
  logic [17:0] a12_fixed;
  logic [17:0] a21_fixed;
  logic [17:0] a22_fixed;
  logic [19:0] b1_fixed;
  logic [19:0] b2_fixed;

  assign confirmed = result_inliers >= cfg.min_inliers;

  assign a11_fixed = 18'(fixed_floor(result_coef[0], PRED_A_FRAC, PRED_A_BITS));
  assign a12_fixed = 18'(fixed_floor(result_coef[1], PRED_A_FRAC, PRED_A_BITS));
  assign b1_fixed  = fixed_floor(result_coef[2], PRED_B_FRAC, PRED_B_BITS);
  assign a21_fixed = 18'(fixed_floor(result_coef[3], PRED_A_FRAC, PRED_A_BITS));
  assign a22_fixed = 18'(fixed_floor(result_coef[4], PRED_A_FRAC, PRED_A_BITS));
  assign b2_fixed  = fixed_floor(result_coef[5], PRED_B_FRAC, PRED_B_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_a11 <= A_ONE;
      pred_a12 <= '0;
      pred_a21 <= '0;
      pred_a22 <= A_ONE;
      pred_b1  <= '0;
      pred_b2  <= '0;
    end else if (load && confirmed) begin
      pred_a11 <= a11_fixed;
      pred_a12 <= a12_fixed;
      pred_a21 <= a21_fixed;
      pred_a22 <= a22_fixed;
      pred_b1  <= b1_fixed;
      pred_b2  <= b2_fixed;
    end else if (load) begin
      pred_a11 <= A_ONE;
      pred_a12 <= '0;
      pred_a21 <= '0;
      pred_a22 <= A_ONE;
      pred_b1  <= '0;
      pred_b2  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake properties
  // ---------------------------------------------------------------------------

  a_load_empty: assert property (
    @(posedge clk) disable iff (!rst_n) load |-> out_ready);

  a_no_transfer_in_reset: assert property (
    @(posedge clk) !rst_n |-> !hom_valid);

  // A sink that holds hom_ready high sees each result for one edge only
  a_single_transfer: assert property (
    @(posedge clk) disable iff (!rst_n) (hom_valid && hom_ready) |=> !hom_valid);

endmodule
