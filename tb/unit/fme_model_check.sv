// =============================================================================
// fme_model_check.sv       Self-check of the reference model arithmetic
// =============================================================================

module fme_model_check;

  import fme_pkg::*;
  import fme_model_pkg::*;

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] record(int cx, int cy, int px, int py);
    return {16'(py * 16), 16'(px * 16), 16'(cy * 16), 16'(cx * 16)};
  endfunction

  function automatic logic [255:0] random_descriptor();
    logic [255:0] value;

    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [287:0] beat(int x16, int y16, logic [255:0] descriptor);
    return {16'(y16), 16'(x16), descriptor};
  endfunction

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // FP32 operations
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
  } fma_case_t;

  localparam fma_case_t FMA_CASES [15] = '{
    '{32'h3F80_0000, 32'h3F80_0000, 32'h8000_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
    '{32'h3F7F_FFFF, 32'h0080_0000, 32'h8000_0000, 32'h0000_0000},
    '{32'hBF7F_FFFF, 32'h0080_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'hB217_5D52, 32'h8DD8_7BE7, 32'h0000_0000, 32'h0000_0000},
    '{32'h3EC8_417E, 32'hBDE9_C6C7, 32'h3D36_DF1A, 32'hACB9_E400},
    '{32'hC2B2_2C70, 32'h4DD7_C3FD, 32'h5116_2BBA, 32'h4145_5000},
    '{32'hFA62_2D7D, 32'hFAE0_9C58, 32'hB051_0B05, 32'h7F80_0000},
    '{32'h7F7F_FFFF, 32'h08F3_8AD3, 32'hBF8A_8007, 32'h48F3_8AAF},
    '{32'h0000_0001, 32'h7F00_0000, 32'h3F80_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},
    '{32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000, 32'h7FC0_0000},
    '{32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000, 32'h7FC0_0000}
  };

  localparam logic [31:0] RECIP_CASES [9][2] = '{
    '{32'h3F80_0000, 32'h3F80_0000},
    '{32'h4040_0000, 32'h3EAA_AAAB},
    '{32'hC000_0000, 32'hBF00_0000},
    '{32'h0000_0000, 32'h7F80_0000},
    '{32'h8000_0001, 32'hFF80_0000},
    '{32'h7F80_0000, 32'h0000_0000},
    '{32'h7E80_0000, 32'h0080_0000},
    '{32'h7E80_0001, 32'h0000_0000},
    '{32'h7E7F_FFFF, 32'h0080_0001}
  };

  task automatic check_fp32();
    logic [31:0] result;

    foreach (FMA_CASES[k]) begin
      result = fp32_fma(FMA_CASES[k].a, FMA_CASES[k].b, FMA_CASES[k].c);
      check(result == FMA_CASES[k].result,
            $sformatf("fma %h %h %h gives %h, expected %h", FMA_CASES[k].a, FMA_CASES[k].b,
                      FMA_CASES[k].c, result, FMA_CASES[k].result));
    end
    foreach (RECIP_CASES[k]) begin
      result = fp32_recip(RECIP_CASES[k][0]);
      check(result == RECIP_CASES[k][1],
            $sformatf("recip %h gives %h, expected %h", RECIP_CASES[k][0], result, RECIP_CASES[k][1]));
    end
    check(fp32_from_u12_4(16'hFFFF) == 32'h457F_FF00, "u12.4 conversion of 4095.9375");
    check(fp32_less(32'h0000_0000, 32'h0000_0001) && !fp32_less(32'h8000_0000, 32'h0000_0000)
          && !fp32_less(32'h3F80_0000, 32'h7FC0_0000) && fp32_less(32'hBF80_0000, 32'h8000_0001),
          "exact ordered compare");
  endtask

  // ---------------------------------------------------------------------------
  // Fixed-point conversion
  // ---------------------------------------------------------------------------

  task automatic check_fixed();
    longint value;
    bit     in_range;

    in_range = fp32_to_fixed(32'h3F80_0000, SCORE_A_FRAC, SCORE_A_BITS, value);
    check(in_range && value == 1048576, "1.0 as s3.20");
    in_range = fp32_to_fixed(32'h4100_0000, SCORE_A_FRAC, SCORE_A_BITS, value);
    check(!in_range && value == 8388607, "8.0 saturates s3.20");
    in_range = fp32_to_fixed(32'hC100_0000, SCORE_A_FRAC, SCORE_A_BITS, value);
    check(in_range && value == -8388608, "-8.0 fits s3.20");
    in_range = fp32_to_fixed(32'hB540_0000, SCORE_A_FRAC, SCORE_A_BITS, value);
    check(in_range && value == -1, "floor of -0.75 LSB");
    in_range = fp32_to_fixed(32'h3540_0000, SCORE_A_FRAC, SCORE_A_BITS, value);
    check(in_range && value == 0, "floor of 0.75 LSB");
    in_range = fp32_to_fixed(32'h7F80_0000, SCORE_P_FRAC, SCORE_P_BITS, value);
    check(!in_range, "infinity saturates");
  endtask

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------

  task automatic check_solver();
    localparam logic [31:0] SHIFT [8] = '{32'h3F80_0000, 32'h0, 32'h4120_0000, 32'h0,
                                          32'h3F80_0000, 32'h41A0_0000, 32'h0, 32'h0};
    logic [63:0] points [4];
    logic [63:0] sample [4];
    logic [31:0] coef [8];
    int          order [4];
    longint      fixed [8];
    config_t     cfg;
    int          accepted;
    int          solver_only;
    bit          ok;

    // Pure translation, within a few ULP because h = P * recip(P33)
    points[0] = record(100, 100, 110, 120);
    points[1] = record(300, 100, 310, 120);
    points[2] = record(300, 250, 310, 270);
    points[3] = record(100, 250, 110, 270);
    ok = model_solve(points, CONFIG_DEFAULT, coef);
    check(ok, "translation rejected");
    foreach (coef[k]) begin
      if (SHIFT[k] == FP32_ZERO)
        check(coef[k][30:23] < 8'd100, $sformatf("translation h%0d is %h", k, coef[k]));
      else
        check(!coef[k][31] && coef[k] + 32'd4 >= SHIFT[k] && coef[k] <= SHIFT[k] + 32'd4,
              $sformatf("translation h%0d is %h", k, coef[k]));
    end

    // Homography with h33 = 0, in every draw order. Elements are assigned
    // one by one, because Verilator 5.046 keeps only the first function call
    // of an unpacked assignment pattern.
    points[0] = record(200, 200, 300, 300);
    points[1] = record(300, 200, 200, 200);
    points[2] = record(200, 300, 300, 450);
    points[3] = record(300, 300, 200, 300);
    accepted = 0;
    solver_only = 0;
    for (int p = 0; p < 24; p++) begin
      int pool [$];
      int rest;

      pool = '{0, 1, 2, 3};
      rest = p;
      for (int k = 0; k < 4; k++) begin
        order[k] = pool[rest % (4 - k)];
        pool.delete(rest % (4 - k));
        rest = rest / (4 - k);
      end
      foreach (sample[k])
        sample[k] = points[order[k]];
      if (model_solve(sample, CONFIG_DEFAULT, coef)) begin
        if (model_convert(coef, fixed))
          accepted++;
        else
          solver_only++;
      end
    end
    check(accepted == 0, $sformatf("%0d orders of the h33 = 0 sample accepted", accepted));

    // DEN_MIN by bits 30:0, so a NaN rejects every sample and the sign is ignored
    points[0] = record(100, 100, 110, 120);
    points[1] = record(300, 100, 310, 120);
    points[2] = record(300, 250, 310, 270);
    points[3] = record(100, 250, 110, 270);
    cfg         = CONFIG_DEFAULT;
    cfg.den_min = 32'h7FC0_0000;
    check(!model_solve(points, cfg, coef), "NaN DEN_MIN accepts");
    cfg.den_min = 32'hBF80_0000;
    check(model_solve(points, cfg, coef), "-1.0 DEN_MIN rejects");
    cfg.den_min = 32'h4700_0000;
    check(!model_solve(points, cfg, coef), "DEN_MIN of 32768 accepts den 30000");
    $display("h33 = 0 sample: %0d of 24 orders pass the solver and saturate in the conversion", solver_only);
  endtask

  // ---------------------------------------------------------------------------
  // Stop rule against the exact confidence bound
  // ---------------------------------------------------------------------------

  task automatic check_stop();
    localparam int SIZES [6] = '{8, 20, 40, 100, 300, 512};
    real all_inliers;
    real exact;
    int  stop_at;

    foreach (SIZES[s]) begin
      for (int inliers = 4; inliers <= SIZES[s]; inliers++) begin
        all_inliers = 1.0;
        for (int k = 0; k < 4; k++)
          all_inliers = all_inliers * (inliers - k) / (SIZES[s] - k);
        if (all_inliers < 0.01)
          continue;
        exact   = (all_inliers == 1.0) ? 1.0 : $ceil($ln(0.01) / $ln(1.0 - all_inliers));
        stop_at = 1;
        while (!model_stop(longint'(stop_at), longint'(inliers), longint'(SIZES[s]), 12'd1179))
          stop_at++;
        check(real'(stop_at) >= exact,
              $sformatf("N %0d I %0d stops at %0d, before %0.0f", SIZES[s], inliers, stop_at, exact));
      end
    end
    check(model_stop(64'd232, 64'd16, 64'd40, 12'd1179) && !model_stop(64'd231, 64'd16, 64'd40, 12'd1179),
          "N 40 I 16 stops at 232");
  endtask

  // ---------------------------------------------------------------------------
  // Matcher, list and end of frame
  // ---------------------------------------------------------------------------

  task automatic check_frames();
    fme_model      model;
    model_result_t result;
    config_t       cfg;
    logic [255:0]  stored [512];
    logic [255:0]  descriptor;
    int            x16 [512];
    int            y16 [512];
    int            full;

    // One match into bin 0
    model = new();
    descriptor = random_descriptor();
    model.push_keypoint(beat(1600, 1600, descriptor), 1'b1);
    result = model.pop_result();
    check(result.records == 0 && result.iterations == 0 && result.coef[0] == FP32_ONE,
          "first frame after reset");
    check(model.occupancy(0, 0, 0) == 1 && model.frame_parity() == 1, "first frame stored");
    model.push_keypoint(beat(1648, 1568, descriptor ^ 256'h1F), 1'b1);
    result = model.pop_result();
    check(result.records == 1 && model.list_record(0, 0) == {16'd1600, 16'd1600, 16'd1568, 16'd1648},
          "single record");

    // Every cell full, then 1600 matches: bin overflow and saturated drops
    model = new();
    foreach (stored[k]) begin
      stored[k] = random_descriptor();
      x16[k]    = (((k / 32) * 120) + 20 + 20 * (k % 4)) * 16;
      y16[k]    = ((((k / 4) % 8) * 135) + 30 + 20 * (k % 4)) * 16;
      model.push_keypoint(beat(x16[k], y16[k], stored[k]), k == 511);
    end
    void'(model.pop_result());
    full = 0;
    for (int c = 0; c < GRID_COLS; c++)
      for (int r = 0; r < GRID_ROWS; r++)
        if (model.occupancy(0, c, r) == CELL_SLOTS)
          full++;
    check(full == GRID_COLS * GRID_ROWS, "every cell of the first frame full");
    for (int k = 0; k < 1600; k++)
      model.push_keypoint(beat(x16[k % 512], y16[k % 512], stored[k % 512]), k == 1599);
    result = model.pop_result();
    for (int b = 0; b < LIST_BINS; b++)
      check(model.list_count(b) == BIN_ENTRIES, $sformatf("bin %0d holds %0d", b, model.list_count(b)));
    check(result.records == 512 && result.dropped == 1023,
          $sformatf("records %0d dropped %0d", result.records, result.dropped));
    check(result.inliers == 512 && result.iterations == 61,
          $sformatf("inliers %0d iterations %0d", result.inliers, result.iterations));

    // The h33 = 0 frame pair ends at the cap with the identity
    cfg         = CONFIG_DEFAULT;
    cfg.recip_x = 16'd273;
    cfg.recip_y = 16'd273;
    model = new();
    model.set_config(cfg);
    model.push_keypoint(beat(4800, 4800, stored[0]), 1'b0);
    model.push_keypoint(beat(3200, 3200, stored[1]), 1'b0);
    model.push_keypoint(beat(4800, 7200, stored[2]), 1'b0);
    model.push_keypoint(beat(3200, 4800, stored[3]), 1'b1);
    void'(model.pop_result());
    model.push_keypoint(beat(3200, 3200, stored[0]), 1'b0);
    model.push_keypoint(beat(4800, 3200, stored[1]), 1'b0);
    model.push_keypoint(beat(3200, 4800, stored[2]), 1'b0);
    model.push_keypoint(beat(4800, 4800, stored[3]), 1'b1);
    result = model.pop_result();
    check(result.records == 4 && result.inliers == 0 && result.iterations == 64
          && result.coef[0] == FP32_ONE && result.coef[6] == FP32_ZERO,
          $sformatf("h33 = 0 frame: records %0d inliers %0d iterations %0d",
                    result.records, result.inliers, result.iterations));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($urandom(1));
    check_fp32();
    check_fixed();
    check_solver();
    check_stop();
    check_frames();
    if (errors != 0)
      $fatal(1, "fme_model_check: %0d errors", errors);
    $display("PASS fme_model_check");
    $finish;
  end

endmodule
