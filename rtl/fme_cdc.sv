// =============================================================================
// fme_cdc.sv               Configuration and status transfer between domains
// =============================================================================

module fme_cdc
  import fme_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    test_mode,

  output config_t cfg,
  output logic    cfg_valid,
  output logic    cfg_hold,
  input  logic    cfg_boundary,
  input  logic    frame_release,
  /* verilator lint_off UNUSEDSIGNAL */
  input  status_t status_now,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic    ahb_hclk,
  input  logic    ahb_hresetn,

  input  config_t live_cfg,
  input  logic    apply,
  output logic    apply_pending,
  output logic    apply_pending_next,
  output logic    status_load,
  output status_t status_copy,
  output logic    status_mark
);

  // ---------------------------------------------------------------------------
  // Configuration, fabric side
  // ---------------------------------------------------------------------------

  logic    cfg_req;
  logic    cfg_start;
  logic    apply_wait;
  logic    apply_sent;
  logic    copy_default;
  config_t cfg_copy;

  logic    cfg_ack;
  logic    cfg_free;
  logic    cfg_need;
  logic    fabric_ack;
  logic    fabric_free;
  logic    fabric_need;

  fme_sync u_cfg_ack_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (cfg_ack),
    .q     (fabric_ack)
  );

  fme_sync u_cfg_free_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (cfg_free),
    .q     (fabric_free)
  );

  fme_sync u_cfg_need_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (cfg_need),
    .q     (fabric_need)
  );

  // An APPLY is served from apply_wait one cycle after its write, so the copy
  // gate's enable comes from flops alone. No port enters an enable or the data
  // behind a gate, because a simulator may show a port's new value to the
  // flops at an edge but not to the gate's latch.
  //
  // The copy may be loaded only while the core can't be reading it. The free
  // level resets to 0, so after a fabric reset the copy waits until the core
  // is seen to have dropped a request it may still hold. The acknowledge is
  // tested as well, because its synchronizer can resolve a cycle ahead of the
  // free level's. A request cut short by a fabric reset can still be on its
  // way through the core's synchronizer, so that reset must outlast three core
  // cycles.
  logic idle;
  logic start;
  logic load_live;
  logic load_default;
  logic cfg_drop;

  assign idle         = ~cfg_req & ~cfg_start & ~fabric_ack & fabric_free;
  assign start        = idle & (apply_wait | fabric_need);
  assign load_live    = idle & apply_wait;
  assign load_default = idle & ~apply_wait & fabric_need & copy_default;
  assign cfg_drop     = cfg_req & fabric_ack;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      cfg_start    <= 1'b0;
      cfg_req      <= 1'b0;
      apply_wait   <= 1'b0;
      apply_sent   <= 1'b0;
      copy_default <= 1'b1;
    end else begin
      cfg_start    <= start;
      cfg_req      <= cfg_start | (cfg_req & ~fabric_ack);
      apply_wait   <= (apply_wait | apply) & ~load_live;
      apply_sent   <= load_live | (apply_sent & ~cfg_drop);
      copy_default <= copy_default & ~load_live;
    end
  end

  assign apply_pending      = apply_wait | apply_sent;
  assign apply_pending_next = apply_wait | apply | (apply_sent & ~cfg_drop);

  // Holding copy, never reset
  logic copy_clk;

  fme_clock_gate u_copy_gate (
    .clk     (ahb_hclk),
    .en      (load_live | load_default),
    .test_en (test_mode),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cfg_copy <= load_live ? live_cfg : CONFIG_DEFAULT;
  end

  // ---------------------------------------------------------------------------
  // Configuration, core side
  // ---------------------------------------------------------------------------

  logic core_req;
  logic capture;

  fme_sync u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (core_req)
  );

  // A waiting copy is taken at a frame boundary, or at once while the core
  // has no configuration
  assign capture  = core_req & ~cfg_ack & (cfg_boundary | ~cfg_valid);
  assign cfg_hold = core_req & ~cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_free  <= 1'b0;
      cfg_need  <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack   <= capture | (cfg_ack & core_req);
      cfg_free  <= ~core_req & ~cfg_ack;
      cfg_need  <= cfg_need & ~capture;
      cfg_valid <= cfg_valid | capture;
    end
  end

  logic cfg_clk;

  fme_clock_gate u_cfg_gate (
    .clk     (core_clk),
    .en      (capture),
    .test_en (test_mode),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= cfg_copy;
  end

  // ---------------------------------------------------------------------------
  // Status, core side
  // ---------------------------------------------------------------------------

  logic [15:0] frame_count;
  logic [15:0] frame_next;
  status_t     snapshot;
  logic        snapshot_new;
  logic        stat_req;
  logic        stat_start;
  logic        stat_ack;
  logic        core_stat_ack;
  logic        stat_copy_load;
  logic        snapshot_dropped;
  logic        snapshot_mark;

  fme_sync u_stat_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stat_ack),
    .q     (core_stat_ack)
  );

  assign frame_next = frame_count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_count <= '0;
    end else if (frame_release) begin
      frame_count <= frame_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_release) begin
      snapshot <= '{
        frame_count: frame_next,
        tag:         status_now.tag,
        records:     status_now.records,
        dropped:     status_now.dropped,
        inliers:     status_now.inliers,
        iterations:  status_now.iterations
      };
    end
  end

  assign stat_copy_load = snapshot_new & ~stat_req & ~stat_start & ~core_stat_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_new <= 1'b0;
      stat_start   <= 1'b0;
      stat_req     <= 1'b0;
    end else begin
      snapshot_new <= frame_release | (snapshot_new & ~stat_copy_load);
      stat_start   <= stat_copy_load;
      stat_req     <= stat_start | (stat_req & ~core_stat_ack);
    end
  end

  // A snapshot that a newer one replaces before its copy load is never sent.
  // The mark keeps whether any replaced snapshot dropped records, so that
  // the snapshot that is sent sets LIST_DROP for it. It clears at every copy
  // load, also one at the same edge as a frame end, since that copy takes
  // the older snapshot with its mark. The mark has no reset of its own: it
  // is held only while a snapshot waits, and a core reset clears
  // snapshot_new, which clears the mark one edge later. A copy load on the
  // first edge of the reset can still take the mark, but that copy is never
  // sent, because the reset clears stat_start.
  assign snapshot_dropped = snapshot.dropped != '0;

  always_ff @(posedge core_clk) begin
    snapshot_mark <= snapshot_new & ~stat_copy_load & (snapshot_mark | (frame_release & snapshot_dropped));
  end

  // Holding copy, never reset
  always_ff @(posedge core_clk) begin
    if (stat_copy_load) begin
      status_copy <= snapshot;
      status_mark <= snapshot_mark;
    end
  end

  // ---------------------------------------------------------------------------
  // Status, fabric side
  // ---------------------------------------------------------------------------

  logic fabric_stat_req;

  fme_sync u_stat_req_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (stat_req),
    .q     (fabric_stat_req)
  );

  assign status_load = fabric_stat_req & ~stat_ack;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= status_load | (stat_ack & fabric_stat_req);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // Neither holding copy changes while its request is raised
  a_cfg_copy_stable: assert property (
    @(posedge ahb_hclk) (cfg_req || cfg_start) |-> !(load_live || load_default));

  a_stat_copy_stable: assert property (
    @(posedge core_clk) (stat_req || stat_start) |-> !stat_copy_load);

  a_cfg_kept: assert property (
    @(posedge core_clk) disable iff (!core_rst_n) cfg_valid |=> cfg_valid);

endmodule
