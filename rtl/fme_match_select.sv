// =============================================================================
// fme_match_select.sv      Slice merge, ratio test and match record
// =============================================================================

module fme_match_select
  import fme_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t         cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            parity,

  // Hamming slices
  input  logic [3:0][8:0] slice_best,
  input  logic [3:0][8:0] slice_second,
  input  logic [3:0][1:0] slice_best_slot,
  input  logic [3:0]      slice_done,

  // Keypoint from the ingest
  input  logic            kp_issue,
  input  logic [3:0]      kp_gcol,
  input  logic [2:0]      kp_grow,
  input  logic [15:0]     kp_x,
  input  logic [15:0]     kp_y,
  input  logic            kp_last,

  // Previous-frame positions
  output logic            pos_prev_ce,
  output logic [7:0]      pos_prev_addr,
  input  logic [63:0]     pos_prev_rd,

  // Match list
  output logic            rec_write,
  output logic            rec_last,
  output logic [2:0]      rec_bin,
  output logic [63:0]     rec_data
);

  // ---------------------------------------------------------------------------
  // Keypoint metadata
  // ---------------------------------------------------------------------------

  // The issue strobe comes four cycles ahead of the slices' results, and a
  // keypoint follows at most every five cycles, so each copy below holds
  // for the stages that read it.
  logic [3:0]  group_col_q;
  logic [2:0]  group_row_q;
  logic [15:0] issue_x_q;
  logic [15:0] issue_y_q;
  logic        issue_last_q;
  logic [15:0] record_x_q;
  logic [15:0] record_y_q;
  logic        record_last_q;
  logic        pair_valid_q;

  always_ff @(posedge clk) begin
    if (kp_issue) begin
      group_col_q  <= kp_gcol;
      group_row_q  <= kp_grow;
      issue_x_q    <= kp_x;
      issue_y_q    <= kp_y;
      issue_last_q <= kp_last;
    end
    if (pair_valid_q) begin
      record_x_q    <= issue_x_q;
      record_y_q    <= issue_y_q;
      record_last_q <= issue_last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge of the slices
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [8:0] best;
    logic [8:0] second;
    logic [3:0] index;
  } result_t;

  // Ties keep the lower slice, which is always passed as low.
  function automatic result_t merge(input result_t low, input result_t high);
    result_t merged;
    if (high.best < low.best) begin
      merged.best   = high.best;
      merged.index  = high.index;
      merged.second = (low.best < high.second) ? low.best : high.second;
    end else begin
      merged.best   = low.best;
      merged.index  = low.index;
      merged.second = (low.second < high.best) ? low.second : high.best;
    end
    return merged;
  endfunction

  result_t [3:0] slice_result;
  result_t [1:0] pair_result_q;

  for (genvar b = 0; b < 4; b++) begin : g_slice
    assign slice_result[b].best   = slice_best[b];
    assign slice_result[b].second = slice_second[b];
    assign slice_result[b].index  = {2'(b), slice_best_slot[b]};
  end

  always_ff @(posedge clk) begin
    pair_result_q[0] <= merge(slice_result[0], slice_result[1]);
    pair_result_q[1] <= merge(slice_result[2], slice_result[3]);
  end

  result_t final_result;

  assign final_result = merge(pair_result_q[0], pair_result_q[1]);

  // ---------------------------------------------------------------------------
  // Position of the best candidate
  // ---------------------------------------------------------------------------

  // Slice b holds the group cell whose column parity is b[0] and row parity
  // b[1], that is the odd or even one of gcol and gcol + 1.
  logic [2:0] even_col_half;
  logic [1:0] even_row_half;
  logic [1:0] winner;
  logic [3:0] winner_col;
  logic [2:0] winner_row;
  logic [1:0] winner_slot;

  assign even_col_half  = group_col_q[3:1] + 3'(group_col_q[0]);
  assign even_row_half  = group_row_q[2:1] + 2'(group_row_q[0]);
  assign winner         = final_result.index[3:2];
  assign winner_slot    = final_result.index[1:0];
  assign winner_col     = winner[0] ? {group_col_q[3:1], 1'b1} : {even_col_half, 1'b0};
  assign winner_row     = winner[1] ? {group_row_q[2:1], 1'b1} : {even_row_half, 1'b0};

  logic [8:0] match_best_q;
  logic [8:0] match_second_q;
  logic       match_half_q;
  logic       match_valid_q;

  always_ff @(posedge clk) begin
    match_best_q   <= final_result.best;
    match_second_q <= final_result.second;
    if (pair_valid_q) begin
      match_half_q  <= winner_slot[0];
      pos_prev_addr <= {winner_row, winner_col, winner_slot[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Ratio test and bin
  // ---------------------------------------------------------------------------

  // The test runs on the merged result, so the previous position is read
  // for an accepted keypoint alone.
  logic [16:0] ratio_limit;
  logic        accept;
  logic        match_accept_q;
  logic [6:0]  below;
  logic [2:0]  bin;

  assign ratio_limit = cfg.ratio * final_result.second;
  assign accept      = ({final_result.best, 8'd0} < ratio_limit) & (final_result.best <= cfg.max_dist);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q   <= 1'b0;
      match_valid_q  <= 1'b0;
      match_accept_q <= 1'b0;
      pos_prev_ce    <= 1'b0;
    end else begin
      pair_valid_q   <= slice_done[0];
      match_valid_q  <= pair_valid_q;
      match_accept_q <= pair_valid_q & accept;
      pos_prev_ce    <= pair_valid_q & accept;
    end
  end

  // The bin is the lowest k with best * 8 < (k + 1) * second, else 7.
  for (genvar k = 0; k < 7; k++) begin : g_bin
    assign below[k] = {match_best_q, 3'd0} < 12'(match_second_q * 4'(k + 1));
  end

  always_comb begin
    bin = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (below[k]) begin
        bin = 3'(k);
      end
    end
  end

  logic       test_valid_q;
  logic       test_accept_q;
  logic [2:0] test_bin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid_q  <= 1'b0;
      test_accept_q <= 1'b0;
    end else begin
      test_valid_q  <= match_valid_q;
      test_accept_q <= match_accept_q;
    end
  end

  always_ff @(posedge clk) begin
    test_bin_q <= bin;
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_write <= 1'b0;
      rec_last  <= 1'b0;
    end else begin
      rec_write <= test_accept_q;
      rec_last  <= test_valid_q & record_last_q;
    end
  end

  always_ff @(posedge clk) begin
    rec_bin <= test_bin_q;
  end

  // The half select follows the position register, as the list allows.
  assign rec_data[15:0]  = record_x_q;
  assign rec_data[31:16] = record_y_q;
  assign rec_data[63:32] = match_half_q ? pos_prev_rd[63:32] : pos_prev_rd[31:0];

  // ---------------------------------------------------------------------------
  // Sequence checks
  // ---------------------------------------------------------------------------

  a_slices_together : assert property (@(posedge clk) disable iff (!rst_n)
    slice_done[0] |-> (slice_done == 4'hF));

  a_results_follow_issue : assert property (@(posedge clk) disable iff (!rst_n)
    slice_done[0] |-> $past(kp_issue, 4));

  a_parity_steady : assert property (@(posedge clk) disable iff (!rst_n)
    (pair_valid_q || match_valid_q || test_valid_q) |-> $stable(parity));

endmodule
