// =============================================================================
// fme.sv                   Feature matcher and homography estimator top
// =============================================================================

module fme
  import fme_pkg::*;
#(
  parameter int SCORE_LANES = 1
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Keypoint stream
  input  logic         kp_tvalid,
  output logic         kp_tready,
  input  logic [287:0] kp_tdata,
  input  logic         kp_tlast,

  // Homography result
  output logic         hom_valid,
  input  logic         hom_ready,
  output logic [287:0] hom_coef,
  output logic [9:0]   hom_inliers,

  // Configuration (AHB-Lite)
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Core configuration and status
  // ---------------------------------------------------------------------------

  config_t            cfg;
  logic               cfg_valid;
  logic               cfg_hold;
  logic               cfg_boundary;

  // ---------------------------------------------------------------------------
  // Matcher
  // ---------------------------------------------------------------------------

  logic               parity;
  logic               frame_release;

  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [3:0][7:0]    bank_addr;
  logic [3:0][255:0]  bank_wd;
  logic [3:0][255:0]  bank_rd;

  logic               query_load;
  logic [255:0]       query_desc;
  logic               cand_step;
  logic               cand_first;
  logic [3:0]         cand_valid;

  logic [3:0][8:0]    slice_best;
  logic [3:0][8:0]    slice_second;
  logic [3:0][1:0]    slice_best_slot;
  logic [3:0]         slice_done;

  logic               kp_issue;
  logic [3:0]         kp_gcol;
  logic [2:0]         kp_grow;
  logic [15:0]        kp_x;
  logic [15:0]        kp_y;
  logic               kp_last;

  logic               pos_cur_ce;
  logic               pos_cur_we;
  logic [7:0]         pos_cur_addr;
  logic [63:0]        pos_cur_wd;
  logic [63:0]        pos_cur_rd;
  logic               pos_prev_ce;
  logic [7:0]         pos_prev_addr;
  logic [63:0]        pos_prev_rd;

  logic               rec_write;
  logic               rec_last;
  logic [2:0]         rec_bin;
  logic [63:0]        rec_data;

  logic [17:0]        pred_a11;
  logic [17:0]        pred_a12;
  logic [17:0]        pred_a21;
  logic [17:0]        pred_a22;
  logic [19:0]        pred_b1;
  logic [19:0]        pred_b2;

  fme_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .kp_tvalid     (kp_tvalid),
    .kp_tready     (kp_tready),
    .kp_tdata      (kp_tdata),
    .kp_tlast      (kp_tlast),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_hold      (cfg_hold),
    .cfg_boundary  (cfg_boundary),
    .pred_a11      (pred_a11),
    .pred_a12      (pred_a12),
    .pred_a21      (pred_a21),
    .pred_a22      (pred_a22),
    .pred_b1       (pred_b1),
    .pred_b2       (pred_b2),
    .frame_release (frame_release),
    .parity        (parity),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .query_load    (query_load),
    .query_desc    (query_desc),
    .cand_step     (cand_step),
    .cand_first    (cand_first),
    .cand_valid    (cand_valid),
    .kp_issue      (kp_issue),
    .kp_gcol       (kp_gcol),
    .kp_grow       (kp_grow),
    .kp_x          (kp_x),
    .kp_y          (kp_y),
    .kp_last       (kp_last),
    .pos_cur_ce    (pos_cur_ce),
    .pos_cur_we    (pos_cur_we),
    .pos_cur_addr  (pos_cur_addr),
    .pos_cur_wd    (pos_cur_wd),
    .pos_cur_rd    (pos_cur_rd)
  );

  // Descriptor banks and their slices
  fme_sram_256x256 u_bank0 (.clk(core_clk), .test_mode(test_mode), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wd(bank_wd[0]), .rd(bank_rd[0]));
  fme_sram_256x256 u_bank1 (.clk(core_clk), .test_mode(test_mode), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wd(bank_wd[1]), .rd(bank_rd[1]));
  fme_sram_256x256 u_bank2 (.clk(core_clk), .test_mode(test_mode), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wd(bank_wd[2]), .rd(bank_rd[2]));
  fme_sram_256x256 u_bank3 (.clk(core_clk), .test_mode(test_mode), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wd(bank_wd[3]), .rd(bank_rd[3]));

  for (genvar b = 0; b < 4; b++) begin : g_slice
    fme_hamming u_slice (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .query_load  (query_load),
      .query_desc  (query_desc),
      .query       (bank_wd[b]),
      .rd_data     (bank_rd[b]),
      .cand_step   (cand_step),
      .cand_first  (cand_first),
      .cand_valid  (cand_valid[b]),
      .best        (slice_best[b]),
      .second      (slice_second[b]),
      .best_slot   (slice_best_slot[b]),
      .done        (slice_done[b])
    );
  end

  fme_match_select u_match_select (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg           (cfg),
    .parity        (parity),
    .slice_best    (slice_best),
    .slice_second  (slice_second),
    .slice_best_slot (slice_best_slot),
    .slice_done    (slice_done),
    .kp_issue      (kp_issue),
    .kp_gcol       (kp_gcol),
    .kp_grow       (kp_grow),
    .kp_x          (kp_x),
    .kp_y          (kp_y),
    .kp_last       (kp_last),
    .pos_prev_ce   (pos_prev_ce),
    .pos_prev_addr (pos_prev_addr),
    .pos_prev_rd   (pos_prev_rd),
    .rec_write     (rec_write),
    .rec_last      (rec_last),
    .rec_bin       (rec_bin),
    .rec_data      (rec_data)
  );

  fme_pos_store u_pos_store (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .parity        (parity),
    .cur_ce        (pos_cur_ce),
    .cur_we        (pos_cur_we),
    .cur_addr      (pos_cur_addr),
    .cur_wd        (pos_cur_wd),
    .cur_rd        (pos_cur_rd),
    .prev_ce       (pos_prev_ce),
    .prev_addr     (pos_prev_addr),
    .prev_rd       (pos_prev_rd)
  );

  // ---------------------------------------------------------------------------
  // Estimator
  // ---------------------------------------------------------------------------

  logic               frame_end;
  logic [9:0]         list_records;
  logic [9:0]         list_dropped;
  logic [7:0][6:0]    bin_count;
  logic [1:0]         list_rd_ce;
  logic [1:0][7:0]    list_rd_addr;
  logic [1:0][63:0]   list_rd_data;

  logic [1:0]         smp_rd_ce;
  logic [1:0][7:0]    smp_rd_addr;
  logic [1:0]         scr_rd_ce;
  logic [1:0][7:0]    scr_rd_addr;

  logic               smp_start;
  logic               smp_draw;
  logic [9:0]         smp_iteration;
  logic               smp_valid;
  logic               smp_full_set;
  logic [3:0][63:0]   smp_records;

  logic               solve_start;
  logic               solve_done;
  logic               solve_reject;
  logic [7:0][31:0]   solve_coef;

  logic               out_ready;
  logic [7:0][31:0]   result_coef;
  logic [9:0]         result_inliers;
  logic [9:0]         result_iterations;

  fme_match_list u_match_list (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rec_write     (rec_write),
    .rec_last      (rec_last),
    .rec_bin       (rec_bin),
    .rec_data      (rec_data),
    .frame_end     (frame_end),
    .list_clear    (frame_release),
    .records       (list_records),
    .dropped       (list_dropped),
    .bin_count     (bin_count),
    .rd_ce         (list_rd_ce),
    .rd_addr       (list_rd_addr),
    .rd_data       (list_rd_data)
  );

  // The scorer and the sampler never read the list in the same cycle
  assign list_rd_ce   = scr_rd_ce | smp_rd_ce;
  assign list_rd_addr = (|scr_rd_ce) ? scr_rd_addr : smp_rd_addr;

  fme_sampler u_sampler (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .records       (list_records),
    .bin_count     (bin_count),
    .start         (smp_start),
    .draw          (smp_draw),
    .iteration     (smp_iteration),
    .rd_ce         (smp_rd_ce),
    .rd_addr       (smp_rd_addr),
    .rd_data       (list_rd_data),
    .valid         (smp_valid),
    .full_set      (smp_full_set),
    .sample        (smp_records)
  );

  fme_solver u_solver (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .start         (solve_start),
    .sample        (smp_records),
    .done          (solve_done),
    .reject        (solve_reject),
    .coef          (solve_coef)
  );

  fme_scorer #(
    .SCORE_LANES   (SCORE_LANES)
  ) u_scorer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .frame_end     (frame_end),
    .records       (list_records),
    .bin_count     (bin_count),
    .smp_start     (smp_start),
    .smp_draw      (smp_draw),
    .smp_iteration (smp_iteration),
    .smp_valid     (smp_valid),
    .smp_full_set  (smp_full_set),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .solve_reject  (solve_reject),
    .solve_coef    (solve_coef),
    .rd_ce         (scr_rd_ce),
    .rd_addr       (scr_rd_addr),
    .rd_data       (list_rd_data),
    .out_ready     (out_ready),
    .release_list  (frame_release),
    .result_coef   (result_coef),
    .result_inliers (result_inliers),
    .result_iterations (result_iterations)
  );

  fme_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .load          (frame_release),
    .result_coef   (result_coef),
    .result_inliers (result_inliers),
    .out_ready     (out_ready),
    .hom_valid     (hom_valid),
    .hom_ready     (hom_ready),
    .hom_coef      (hom_coef),
    .hom_inliers   (hom_inliers),
    .pred_a11      (pred_a11),
    .pred_a12      (pred_a12),
    .pred_a21      (pred_a21),
    .pred_a22      (pred_a22),
    .pred_b1       (pred_b1),
    .pred_b2       (pred_b2)
  );

  // ---------------------------------------------------------------------------
  // Configuration interface and crossings
  // ---------------------------------------------------------------------------

  status_t            status_now;
  config_t            live_cfg;
  logic               apply;
  logic               apply_pending;
  logic               apply_pending_next;
  logic               status_load;
  status_t            status_copy;
  logic               status_copy_mark;

  // The frame count is kept by the crossing unit
  assign status_now.frame_count = '0;
  assign status_now.tag         = cfg.tag;
  assign status_now.records     = list_records;
  assign status_now.dropped     = list_dropped;
  assign status_now.inliers     = result_inliers;
  assign status_now.iterations  = result_iterations;

  fme_cdc u_cdc (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_hold      (cfg_hold),
    .cfg_boundary  (cfg_boundary),
    .frame_release (frame_release),
    .status_now    (status_now),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .live_cfg      (live_cfg),
    .apply         (apply),
    .apply_pending (apply_pending),
    .apply_pending_next (apply_pending_next),
    .status_load   (status_load),
    .status_copy   (status_copy),
    .status_mark   (status_copy_mark)
  );

  fme_regs u_regs (
    .clk           (ahb_hclk),
    .rst_n         (ahb_hresetn),
    .test_mode     (test_mode),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .irq           (irq),
    .live_cfg      (live_cfg),
    .apply         (apply),
    .apply_pending (apply_pending),
    .apply_pending_next (apply_pending_next),
    .status_load   (status_load),
    .status_copy   (status_copy),
    .status_mark   (status_copy_mark)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
