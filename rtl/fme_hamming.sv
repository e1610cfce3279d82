// =============================================================================
// fme_hamming.sv           Query distance and best two of one bank
// =============================================================================

module fme_hamming
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Query
  input  logic         query_load,
  input  logic [255:0] query_desc,
  output logic [255:0] query,

  // Candidates from the bank
  input  logic [255:0] rd_data,
  input  logic         cand_step,
  input  logic         cand_first,
  input  logic         cand_valid,

  // Best two of the four slots
  output logic [8:0]   best,
  output logic [8:0]   second,
  output logic [1:0]   best_slot,
  output logic         done
);

  // ---------------------------------------------------------------------------
  // Query and candidate registers
  // ---------------------------------------------------------------------------

  logic         query_clk;
  logic         cand_clk;
  logic         cand_load;
  logic [255:0] candidate_q;

  fme_clock_gate u_query_gate (
    .clk     (clk),
    .en      (query_load),
    .test_en (test_mode),
    .gclk    (query_clk)
  );

  always_ff @(posedge query_clk) begin
    query <= query_desc;
  end

  // A skipped read leaves the bank output undefined, so the candidate
  // register loads only after a read.
  assign cand_load = cand_step & cand_valid;

  fme_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (cand_load),
    .test_en (test_mode),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    candidate_q <= rd_data;
  end

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------

  logic       load_step_q;
  logic       load_first_q;
  logic       load_valid_q;
  logic [1:0] load_slot_q;
  logic       count_step_q;
  logic       count_first_q;
  logic       count_valid_q;
  logic [1:0] count_slot_q;
  logic       compare_step_q;
  logic       compare_first_q;
  logic [1:0] compare_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_step_q    <= 1'b0;
      count_step_q   <= 1'b0;
      compare_step_q <= 1'b0;
    end else begin
      load_step_q    <= cand_step;
      count_step_q   <= load_step_q;
      compare_step_q <= count_step_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_step) begin
      load_first_q <= cand_first;
      load_valid_q <= cand_valid;
      load_slot_q  <= cand_first ? 2'd0 : load_slot_q + 2'd1;
    end
    count_first_q   <= load_first_q;
    count_valid_q   <= load_valid_q;
    count_slot_q    <= load_slot_q;
    compare_first_q <= count_first_q;
    compare_slot_q  <= count_slot_q;
  end

  // ---------------------------------------------------------------------------
  // Distance
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = 6'd0;
    for (int i = 0; i < 32; i++) begin
      total = total + 6'(bits[i]);
    end
    return total;
  endfunction

  logic [255:0]    difference;
  logic [7:0][5:0] group_count_q;
  logic [8:0]      distance_sum;
  logic [8:0]      distance_q;

  assign difference = candidate_q ^ query;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_count_q[g] <= count_ones(difference[g*32 +: 32]);
    end
  end

  always_comb begin
    distance_sum = 9'd0;
    for (int g = 0; g < 8; g++) begin
      distance_sum = distance_sum + 9'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    distance_q <= count_valid_q ? distance_sum : DIST_NONE;
  end

  // ---------------------------------------------------------------------------
  // Best and second best
  // ---------------------------------------------------------------------------

  logic [8:0] prior_best;
  logic [8:0] prior_second;
  logic [1:0] prior_slot;

  // The first slot compares against empty results, so each keypoint starts
  // from 511 without a separate clear cycle.
  assign prior_best   = compare_first_q ? DIST_NONE : best;
  assign prior_second = compare_first_q ? DIST_NONE : second;
  assign prior_slot   = compare_first_q ? 2'd0 : best_slot;

  always_ff @(posedge clk) begin
    if (compare_step_q) begin
      if (distance_q < prior_best) begin
        best      <= distance_q;
        second    <= prior_best;
        best_slot <= compare_slot_q;
      end else if (distance_q < prior_second) begin
        best      <= prior_best;
        second    <= distance_q;
        best_slot <= prior_slot;
      end else begin
        best      <= prior_best;
        second    <= prior_second;
        best_slot <= prior_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= compare_step_q & (compare_slot_q == 2'd3);
    end
  end

endmodule
