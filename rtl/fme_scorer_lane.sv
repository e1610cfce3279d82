// =============================================================================
// fme_scorer_lane.sv       Reprojection test of one record per cycle
// =============================================================================

module fme_scorer_lane (
  input  logic               clk,

  // Hypothesis in the scorer formats
  input  logic signed [23:0] ha11,
  input  logic signed [23:0] ha12,
  input  logic signed [31:0] ht13,
  input  logic signed [23:0] ha21,
  input  logic signed [23:0] ha22,
  input  logic signed [31:0] ht23,
  input  logic signed [23:0] hp31,
  input  logic signed [23:0] hp32,
  input  logic [11:0]        tolerance,

  input  logic [63:0]        record,
  output logic               inlier
);

  // The 1.0 of W (2^20) is added ahead of the shift by 16
  localparam logic signed [40:0] W_BIAS = 41'sh10_0000_0000;

  // ---------------------------------------------------------------------------
  // Stage 1: coefficient products
  // ---------------------------------------------------------------------------

  logic signed [16:0] x;
  logic signed [16:0] y;
  logic signed [39:0] t13;
  logic signed [39:0] t23;

  assign x   = {1'b0, record[15:0]};
  assign y   = {1'b0, record[31:16]};
  assign t13 = {ht13, 8'd0};
  assign t23 = {ht23, 8'd0};

  logic signed [40:0] u_x1;
  logic signed [39:0] u_y1;
  logic signed [40:0] v_x1;
  logic signed [39:0] v_y1;
  logic signed [40:0] w_x1;
  logic signed [39:0] w_y1;
  logic [15:0]        up1;
  logic [15:0]        vp1;

  always_ff @(posedge clk) begin
    u_x1 <= ha11 * x + 41'(t13);
    u_y1 <= ha12 * y;
    v_x1 <= ha21 * x + 41'(t23);
    v_y1 <= ha22 * y;
    w_x1 <= hp31 * x + W_BIAS;
    w_y1 <= hp32 * y;
    up1  <= record[47:32];
    vp1  <= record[63:48];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: U, V and W
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [41:0] w_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [41:0] u2;
  logic signed [41:0] v2;
  logic signed [25:0] w2;
  logic [15:0]        up2;
  logic [15:0]        vp2;

  assign w_sum = 42'(w_x1) + 42'(w_y1);

  always_ff @(posedge clk) begin
    u2  <= 42'(u_x1) + 42'(u_y1);
    v2  <= 42'(v_x1) + 42'(v_y1);
    w2  <= w_sum[41:16];
    up2 <= up1;
    vp2 <= vp1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: errors and tolerance
  // ---------------------------------------------------------------------------

  logic signed [16:0] up2_signed;
  logic signed [16:0] vp2_signed;
  logic signed [12:0] tolerance_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] tolerance_w;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [42:0] eu3;
  logic signed [42:0] ev3;
  logic signed [33:0] t3;
  logic               w_positive3;

  assign up2_signed       = {1'b0, up2};
  assign vp2_signed       = {1'b0, vp2};
  assign tolerance_signed = {1'b0, tolerance};
  assign tolerance_w      = tolerance_signed * w2;

  always_ff @(posedge clk) begin
    eu3         <= u2 - up2_signed * w2;
    ev3         <= v2 - vp2_signed * w2;
    t3          <= tolerance_w[37:4];
    w_positive3 <= !w2[25] && w2 != '0;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: |EU| <= T and |EV| <= T
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [43:0] u_above;
  logic signed [43:0] u_below;
  logic signed [43:0] v_above;
  logic signed [43:0] v_below;
  /* verilator lint_on UNUSEDSIGNAL */

  assign u_above = 44'(t3) - 44'(eu3);
  assign u_below = 44'(t3) + 44'(eu3);
  assign v_above = 44'(t3) - 44'(ev3);
  assign v_below = 44'(t3) + 44'(ev3);

  always_ff @(posedge clk) begin
    inlier <= w_positive3 && !u_above[43] && !u_below[43] && !v_above[43] && !v_below[43];
  end

endmodule
