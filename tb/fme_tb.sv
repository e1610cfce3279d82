// =============================================================================
// fme_tb.sv                Self-checking top-level testbench
// =============================================================================

module fme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fme_pkg::*;
  import fme_model_pkg::*;
  import fme_tb_pkg::*;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         kp_tvalid     = 1'b0;
  logic         kp_tready;
  logic [287:0] kp_tdata      = '0;
  logic         kp_tlast      = 1'b0;
  logic         hom_valid;
  logic         hom_ready     = 1'b0;
  logic [287:0] hom_coef;
  logic [9:0]   hom_inliers;
  logic         ahb_hclk      = 1'b0;
  logic         ahb_hresetn   = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  // The instance takes a lane count only from a build that sets
  // FME_SCORE_LANES, so the design's own bench holds the block as it is built
`ifdef FME_SCORE_LANES
  localparam int SCORE_LANES = `FME_SCORE_LANES;

  fme #(.SCORE_LANES(SCORE_LANES)) dut (
`else
  localparam int SCORE_LANES = 1;

  fme dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .kp_tvalid     (kp_tvalid),
    .kp_tready     (kp_tready),
    .kp_tdata      (kp_tdata),
    .kp_tlast      (kp_tlast),
    .hom_valid     (hom_valid),
    .hom_ready     (hom_ready),
    .hom_coef      (hom_coef),
    .hom_inliers   (hom_inliers),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  localparam int QUIET_GAP = 20;

  string         test_name      = "workload";
  string         then_name      = "";
  int            seed           = 1;
  fme_tb_rng     rng            = null;
  fme_model      model          = null;
  int            errors         = 0;
  longint        cycle          = 0;
  int            next_tag       = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] FAIL %s", $time, text);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The core clock keeps the exact period by splitting it into a rounded high
  // time and the remaining low time.
  initial begin : core_clock
    real period;
    real high;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts at a phase taken from the seed
  initial begin : fabric_clock
    int  phase_seed;
    real phase;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase = 0.137 + real'((phase_seed * 379) % 2000) / 1000.0;
    #(phase);
    forever begin
      ahb_hclk = 1'b1;
      #(1.25);
      ahb_hclk = 1'b0;
      #(1.25);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Keypoint source, result sink and frame tracking
  // ===========================================================================

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  typedef enum int {FRAME_PAIRS, FRAME_DROPPING, FRAME_CLEAN, FRAME_SINGLE} frame_kind_t;

  src_beat_t     src_q[$];
  bit            next_rst_n            = 1'b0;
  bit            next_tvalid           = 1'b0;
  logic [287:0]  next_tdata            = '0;
  bit            next_tlast            = 1'b0;
  int            src_gap_left          = -1;
  int            src_gap_percent       = 0;
  int            src_gap_max           = 0;

  ready_mode_t   ready_mode            = READY_HIGH;
  int            ready_low_percent     = 0;
  int            ready_burst           = 0;
  bit            ready_value           = 1'b0;

  fme_tb_frame   cur_frame             = null;
  fme_tb_frame   result_q[$];
  fme_tb_frame   feed_q[$];
  fme_tb_frame   all_frames[$];
  fme_tb_frame   frame_by_count[int];
  frame_expect_t expectations[$];

  int            frames_started        = 0;
  int            frames_completed      = 0;
  int            frames_delivered      = 0;
  int            frames_checked        = 0;
  int            completed_since_reset = 0;
  int            core_resets           = 0;
  longint        core_reset_cycle      = -1;
  int            beats_accepted        = 0;
  int            status_checks         = 0;
  longint        last_accept           = 0;
  longint        last_take             = -1000;
  longint        release_cycle         = -100;
  realtime       release_time          = 0.0;
  realtime       ready_after_release   = -1.0;
  bit            ready_bound_armed     = 1'b0;
  bit            in_reset              = 1'b1;
  bit            valid_seen            = 1'b0;
  bit            took_result           = 1'b0;
  bit            hold_seen             = 1'b0;
  logic [287:0]  held_coef             = '0;
  logic [9:0]    held_inliers          = '0;
  longint        last_rise             = -1;
  int            stall_run             = 0;
  int            stall_max             = 0;
  int            stall_limit           = 0;
  int            latency_max           = -1;
  int            latency_count         = 0;

  int            core_tag              = 0;
  int            tag_plan[int];
  config_t       cfg_of_tag[int];

  // ---------------------------------------------------------------------------
  // Model feed and comparison
  // ---------------------------------------------------------------------------

  function automatic int max_iter_of(config_t cfg);
    return (cfg.max_iter == 0) ? 1 : int'(cfg.max_iter);
  endfunction

  // Longest estimation in cycles
  function automatic int estimate_bound(config_t cfg);
    return max_iter_of(cfg) * ((SCORE_LANES == 1) ? 560 : 300) + 600;
  endfunction

  function automatic bit is_identity(logic [287:0] coef, logic [9:0] inliers);
    return coef == identity_coef() && inliers == 0;
  endfunction

  function automatic void check_expect(fme_tb_frame fr);
    frame_expect_t want;
    config_t       cfg;
    real           ln_miss;
    real           needed;
    real           value;
    longint        inliers;
    longint        records;
    real           chance;
    real           limit[8];
    limit = '{0.01, 0.01, 0.0, 0.01, 0.01, 0.0, 0.0001, 0.0001};
    want  = fr.want;
    if (want.identity && !is_identity(fr.dut_coef, fr.dut_inliers))
      fail($sformatf("frame %0d: identity with 0 inliers expected", fr.index));
    if (want.records >= 0 && fr.expected.records != want.records)
      fail($sformatf("frame %0d: %0d records expected, model gives %0d", fr.index, want.records, fr.expected.records));
    if (want.dropped >= 0 && fr.expected.dropped != want.dropped)
      fail($sformatf("frame %0d: %0d dropped expected, model gives %0d", fr.index, want.dropped, fr.expected.dropped));
    if (want.dropped == -2 && fr.expected.dropped <= 0)
      fail($sformatf("frame %0d: dropped records expected, model gives none", fr.index));
    if (want.min_inliers >= 0 && int'(fr.dut_inliers) < want.min_inliers)
      fail($sformatf("frame %0d: at least %0d inliers expected, got %0d", fr.index, want.min_inliers, fr.dut_inliers));
    if (want.max_inliers >= 0 && int'(fr.dut_inliers) > want.max_inliers)
      fail($sformatf("frame %0d: at most %0d inliers expected, got %0d", fr.index, want.max_inliers, fr.dut_inliers));
    if (want.iterations >= 0 && fr.expected.iterations != want.iterations)
      fail($sformatf("frame %0d: %0d iterations expected, model gives %0d", fr.index, want.iterations, fr.expected.iterations));
    if (want.coef_index >= 0 && fr.dut_coef[want.coef_index*32 +: 32] !== want.coef_value)
      fail($sformatf("frame %0d: coefficient %0d is %08h, %08h expected", fr.index, want.coef_index,
                     fr.dut_coef[want.coef_index*32 +: 32], want.coef_value));
    // The translation terms follow the fit's small rotation and scale errors
    // out to the image origin, so the image centre is checked instead
    if (want.near_identity) begin
      for (int word = 0; word < 8; word++) begin
        value = fp32_value(fr.dut_coef[word*32 +: 32]);
        if (word == 0 || word == 4)
          value = value - 1.0;
        if (word != 2 && word != 5 && (value > limit[word] || value < -limit[word]))
          fail($sformatf("frame %0d: coefficient %0d far from the identity", fr.index, word));
      end
      for (int row = 0; row < 2; row++) begin
        value = (fp32_value(fr.dut_coef[row*96 +: 32]) * 960.0 + fp32_value(fr.dut_coef[row*96 + 32 +: 32]) * 540.0 +
                 fp32_value(fr.dut_coef[row*96 + 64 +: 32])) /
                (fp32_value(fr.dut_coef[192 +: 32]) * 960.0 + fp32_value(fr.dut_coef[224 +: 32]) * 540.0 + 1.0);
        value = value - ((row == 0) ? 960.0 : 540.0);
        if (value > 2.0 || value < -2.0)
          fail($sformatf("frame %0d: the image centre moves %0.2f pixels", fr.index, value));
      end
    end

    // The stop must come no earlier than the exact confidence bound
    if (want.stop_bound && fr.tag_known) begin
      cfg     = cfg_of_tag[fr.tag];
      inliers = fr.expected.inliers;
      records = fr.expected.records;
      if (fr.expected.iterations < max_iter_of(cfg) && inliers >= 4) begin
        chance  = real'(inliers * (inliers - 1) * (inliers - 2) * (inliers - 3)) /
                  real'(records * (records - 1) * (records - 2) * (records - 3));
        ln_miss = (chance >= 1.0) ? -1.0e30 : $ln(1.0 - chance);
        needed  = $ceil((real'(cfg.confidence) / 256.0) / -ln_miss);
        if (real'(fr.expected.iterations) < needed)
          fail($sformatf("frame %0d: stopped after %0d hypotheses, the bound needs %0.0f", fr.index,
                         fr.expected.iterations, needed));
        $display("frame %0d: stop after %0d hypotheses, bound %0.0f (N %0d, I %0d)", fr.index,
                 fr.expected.iterations, needed, records, inliers);
      end
    end
  endfunction

  function automatic void compare_frame(fme_tb_frame fr);
    int    latency;
    string line;
    if (fr.checked || fr.discarded)
      return;
    fr.checked = 1'b1;
    frames_checked++;
    for (int word = 0; word < 9; word++)
      if (fr.dut_coef[word*32 +: 32] !== fr.expected.coef[word])
        fail($sformatf("frame %0d: h%0d%0d is %08h, model %08h", fr.index, word / 3 + 1, word % 3 + 1,
                       fr.dut_coef[word*32 +: 32], fr.expected.coef[word]));
    if (int'(fr.dut_inliers) != fr.expected.inliers)
      fail($sformatf("frame %0d: %0d inliers, model %0d", fr.index, fr.dut_inliers, fr.expected.inliers));
    if (fr.first_after_reset && !is_identity(fr.dut_coef, fr.dut_inliers))
      fail($sformatf("frame %0d: first frame after a core reset is not the identity with 0 inliers", fr.index));
    check_expect(fr);

    // Record latency of an uncontended tlast keypoint
    latency = -1;
    if (fr.quiet_last && fr.expected.records < 4 && fr.t_rise >= 0) begin
      latency = int'(fr.t_rise - 2 - fr.t_last);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end

    line = $sformatf("frame %0d: tag %04h N %0d dropped %0d inliers %0d iterations %0d", fr.index, fr.tag,
                     fr.expected.records, fr.expected.dropped, fr.expected.inliers, fr.expected.iterations);
    if (fr.first_after_reset)
      line = {line, ", first after reset"};
    if (latency >= 0)
      line = {line, $sformatf(", latency %0d", latency)};
    $display("%s", line);
  endfunction

  // Frames reach the model in order, each with the configuration it ran on.
  // A frame whose configuration is not known yet holds back the ones after it.
  function automatic void feed();
    fme_tb_frame fr;
    int          last;
    while (feed_q.size() > 0) begin
      fr = feed_q[0];
      if (fr.reset_marker) begin
        model.core_reset();
        void'(feed_q.pop_front());
        continue;
      end
      if (!fr.tag_known) begin
        if (!fr.discarded)
          break;
        void'(feed_q.pop_front());
        continue;
      end
      void'(feed_q.pop_front());
      if (!cfg_of_tag.exists(fr.tag)) begin
        fail($sformatf("frame %0d: no configuration with tag %04h was applied", fr.index, fr.tag));
        continue;
      end
      model.set_config(cfg_of_tag[fr.tag]);
      last = fr.beat.size() - 1;
      foreach (fr.beat[n])
        model.push_keypoint(fr.beat[n], n == last);
      if (!model.result_ready()) begin
        fail($sformatf("frame %0d: the model gave no result", fr.index));
        continue;
      end
      fr.expected = model.pop_result();
      fr.modeled  = 1'b1;
      if (fr.expected.dropped != 0)
        drop_snapshot_coming(fr);
      if (fr.delivered)
        compare_frame(fr);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Events at a core clock edge
  // ---------------------------------------------------------------------------

  function automatic void core_reset_seen();
    fme_tb_frame marker;
    core_resets++;
    core_reset_cycle = cycle;
    if (cur_frame != null)
      cur_frame.discarded = 1'b1;
    cur_frame = null;
    foreach (result_q[n])
      result_q[n].discarded = 1'b1;
    result_q.delete();
    marker              = new(-1);
    marker.reset_marker = 1'b1;
    feed_q.push_back(marker);
    completed_since_reset = 0;
    feed();
  endfunction

  function automatic void result_visible();
    if (result_q.size() == 0) begin
      fail("hom_valid is high with no frame outstanding");
      return;
    end
    if (result_q[0].t_rise < 0)
      result_q[0].t_rise = cycle - 1;
    last_rise = cycle - 1;
  endfunction

  function automatic void accept_beat();
    src_beat_t head;
    if (src_q.size() == 0) begin
      fail("beat accepted with no beat offered");
      return;
    end
    head         = src_q.pop_front();
    src_gap_left = -1;
    beats_accepted++;

    if (cur_frame == null) begin
      cur_frame = new(frames_started);
      frames_started++;
      cur_frame.first_after_reset = (completed_since_reset == 0);
      if (tag_plan.exists(cur_frame.index))
        core_tag = tag_plan[cur_frame.index];
      cur_frame.tag       = core_tag;
      cur_frame.tag_known = (core_tag >= 0);
      all_frames.push_back(cur_frame);
    end
    cur_frame.beat.push_back(kp_tdata);

    // A beat taken while an earlier frame is outstanding waits in the skid
    // buffer for its release, so it delays the frame's tlast keypoint.
    if (result_q.size() != 0 || cycle - last_take < QUIET_GAP)
      cur_frame.waited = 1'b1;
    if (!head.timed)
      cur_frame.timed = 1'b0;

    // Interval window: beats taken while no earlier frame is outstanding
    if (result_q.size() == 0) begin
      if (cur_frame.window_first < 0)
        cur_frame.window_first = cycle;
      cur_frame.window_last = cycle;
      cur_frame.window_beats++;
    end

    if (kp_tlast) begin
      cur_frame.complete   = 1'b1;
      cur_frame.t_last     = cycle;
      cur_frame.quiet_last = (cur_frame.beat.size() == 1 || !cur_frame.waited) &&
                             (cycle - last_accept >= QUIET_GAP || cur_frame.beat.size() == 1) &&
                             (result_q.size() == 0) && (cycle - last_take >= QUIET_GAP);
      completed_since_reset++;
      cur_frame.count = completed_since_reset % 65536;
      frame_by_count[cur_frame.count] = cur_frame;
      if (head.expect_index >= 0)
        cur_frame.want = expectations[head.expect_index];
      result_q.push_back(cur_frame);
      feed_q.push_back(cur_frame);
      frames_completed++;
      cur_frame = null;
      feed();
    end
    last_accept = cycle;
  endfunction

  function automatic void take_result();
    fme_tb_frame fr;
    if (result_q.size() == 0) begin
      fail("result transferred with no frame outstanding");
      return;
    end
    fr             = result_q.pop_front();
    fr.delivered   = 1'b1;
    fr.dut_coef    = hom_coef;
    fr.dut_inliers = hom_inliers;
    fr.t_transfer  = cycle;
    if (fr.t_rise < 0)
      fr.t_rise = cycle - 1;
    frames_delivered++;
    if (fr.modeled)
      compare_frame(fr);
  endfunction

  function automatic void check_coef();
    for (int word = 0; word < 9; word++)
      if (!fp32_finite(hom_coef[word*32 +: 32]))
        fail($sformatf("hom_coef word %0d is %08h, not finite", word, hom_coef[word*32 +: 32]));
    if (hom_coef[287:256] !== FP32_ONE)
      fail($sformatf("h33 is %08h", hom_coef[287:256]));
  endfunction

  function automatic void drive_source();
    if (kp_tvalid && !(core_rst_n && kp_tready))
      return;
    if (src_q.size() == 0) begin
      next_tvalid = 1'b0;
      return;
    end
    if (src_gap_left < 0) begin
      src_gap_left = src_q[0].gap;
      if (src_gap_percent > 0 && rng.chance(src_gap_percent))
        src_gap_left += rng.range(1, src_gap_max);
    end
    if (src_gap_left > 0) begin
      src_gap_left--;
      next_tvalid = 1'b0;
      return;
    end
    next_tvalid = 1'b1;
    next_tdata  = src_q[0].data;
    next_tlast  = src_q[0].last;
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: ready_value = 1'b1;
      READY_LOW:  ready_value = 1'b0;
      default: begin
        if (ready_burst > 0)
          ready_burst--;
        else begin
          ready_value = !rng.chance(ready_low_percent);
          ready_burst = rng.range(0, 10);
        end
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin

      // No handshake while the pin is low
      if (kp_tready || hom_valid)
        fail($sformatf("kp_tready %0b and hom_valid %0b while core_rst_n is low", kp_tready, hom_valid));
      if (!in_reset)
        core_reset_seen();
      in_reset    = 1'b1;
      valid_seen  = 1'b0;
      took_result = 1'b0;
      hold_seen   = 1'b0;
      stall_run   = 0;
      last_accept = cycle;
    end else begin
      if (in_reset) begin
        in_reset            = 1'b0;
        release_cycle       = cycle;
        release_time        = $realtime;
        ready_after_release = -1.0;
      end
      if (kp_tready && cycle - release_cycle < 4)
        fail("kp_tready high before the configuration could have loaded");

      // The core asks for its configuration only once it has left the reset.
      // The request crosses two fabric flops and the fabric's own request two
      // core flops on the way back, so kp_tready can't rise sooner than two
      // fabric periods and three core cycles after the release. A transfer
      // already open when the reset began may finish sooner, so a test arms
      // the check only for a reset with none open.
      if (kp_tready && ready_after_release < 0.0) begin
        ready_after_release = $realtime - release_time;
        if (ready_bound_armed && ready_after_release < 2.0 * 2.5 + 3.0 * 1.111)
          fail($sformatf("kp_tready high %0.3f ns after core_rst_n rose, before the fabric could answer the core's request",
                         ready_after_release));
      end

      // Result port
      if (hom_valid) begin
        check_coef();
        if (!valid_seen || took_result)
          result_visible();
      end
      if (hold_seen && (!hom_valid || hom_coef !== held_coef || hom_inliers !== held_inliers))
        fail("hom_valid, hom_coef or hom_inliers changed before the transfer");

      // Keypoint port
      if (kp_tvalid && kp_tready)
        accept_beat();

      took_result = hom_valid && hom_ready;
      if (took_result) begin
        take_result();
        last_take = cycle;
      end

      hold_seen    = hom_valid && !hom_ready;
      held_coef    = hom_coef;
      held_inliers = hom_inliers;
      valid_seen   = hom_valid;

      // Stall length
      if (kp_tvalid && !kp_tready)
        stall_run++;
      else
        stall_run = 0;
      if (stall_run > stall_max)
        stall_max = stall_run;
      if (stall_limit > 0 && stall_run == stall_limit)
        fail($sformatf("kp_tready low for %0d cycles with hom_ready high", stall_limit));
    end
    drive_source();
    drive_ready();
  end

  // Inputs change on the falling edge, away from every flop of the design,
  // the clock-gated ones included. Only module processes write them, because
  // the simulator does not re-evaluate the design after a write from a class.
  always @(negedge core_clk) begin
    core_rst_n = next_rst_n;
    kp_tvalid  = next_tvalid;
    kp_tdata   = next_tdata;
    kp_tlast   = next_tlast;
    hom_ready  = ready_value;
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_op_t;

  bit            next_hresetn     = 1'b0;
  bit            next_hsel        = 1'b0;
  logic [11:0]   next_haddr       = '0;
  logic [1:0]    next_htrans      = 2'b00;
  bit            next_hwrite      = 1'b0;
  logic [2:0]    next_hsize       = 3'b010;
  logic [31:0]   next_hwdata      = '0;
  bit            next_hready      = 1'b1;
  ahb_op_t       ops_q[$];
  logic [31:0]   ahb_read_q[$];
  bit            ahb_busy         = 1'b0;
  logic [31:0]   live_reg[int];
  bit            shadow_irq_en    = 1'b0;
  logic [2:0]   irq_en_history    = '0;
  bit            shadow_drop_irq_en  = 1'b0;
  logic [2:0]    drop_irq_en_history = '0;
  bit            shadow_list_drop    = 1'b0;
  bit            list_drop_unknown   = 1'b0;
  bit            drop_snapshot_due   = 1'b0;
  fme_tb_frame   drop_frame_due      = null;
  longint        list_drop_cleared   = -1;
  logic          ahb_irq_q[$];
  bit            fabric_reset_prev = 1'b1;
  bit            fabric_was_reset = 1'b0;
  int            fabric_resets    = 0;

  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    case (addr)
      REG_CELL_RECIP: return 32'hFFFF_FFFF;
      REG_MATCH:      return 32'h0001_FFFF;
      REG_IMAGE_SIZE: return 32'h1FFF_1FFF;
      REG_TOLERANCE:  return 32'h0000_0FFF;
      REG_ITER:       return 32'h00FF_03FF;
      REG_CONFIDENCE: return 32'h03FF_0FFF;
      REG_SEED:       return 32'hFFFF_FFFF;
      REG_DEN_MIN:    return 32'hFFFF_FFFF;
      REG_W_MIN:      return 32'hFFFF_FFFF;
      REG_CFG_TAG:    return 32'h0000_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reg_of_config(config_t cfg, logic [11:0] addr);
    case (addr)
      REG_CELL_RECIP: return {cfg.recip_y, cfg.recip_x};
      REG_MATCH:      return {15'd0, cfg.max_dist, cfg.ratio};
      REG_IMAGE_SIZE: return {3'd0, cfg.image_h, 3'd0, cfg.image_w};
      REG_TOLERANCE:  return {20'd0, cfg.tolerance};
      REG_ITER:       return {8'd0, cfg.grow_interval, 6'd0, cfg.max_iter};
      REG_CONFIDENCE: return {6'd0, cfg.min_inliers, 4'd0, cfg.confidence};
      REG_SEED:       return cfg.seed;
      REG_DEN_MIN:    return cfg.den_min;
      REG_W_MIN:      return cfg.w_min;
      REG_CFG_TAG:    return {16'd0, cfg.tag};
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic config_t config_of_live();
    config_t cfg;
    cfg.recip_x       = live_reg[REG_CELL_RECIP][15:0];
    cfg.recip_y       = live_reg[REG_CELL_RECIP][31:16];
    cfg.ratio         = live_reg[REG_MATCH][7:0];
    cfg.max_dist      = live_reg[REG_MATCH][16:8];
    cfg.image_w       = live_reg[REG_IMAGE_SIZE][12:0];
    cfg.image_h       = live_reg[REG_IMAGE_SIZE][28:16];
    cfg.tolerance     = live_reg[REG_TOLERANCE][11:0];
    cfg.max_iter      = live_reg[REG_ITER][9:0];
    cfg.grow_interval = live_reg[REG_ITER][23:16];
    cfg.confidence    = live_reg[REG_CONFIDENCE][11:0];
    cfg.min_inliers   = live_reg[REG_CONFIDENCE][25:16];
    cfg.seed          = live_reg[REG_SEED];
    cfg.den_min       = live_reg[REG_DEN_MIN];
    cfg.w_min         = live_reg[REG_W_MIN];
    cfg.tag           = live_reg[REG_CFG_TAG][15:0];
    return cfg;
  endfunction

  function automatic bit is_config_reg(logic [11:0] addr);
    return addr >= REG_CELL_RECIP && addr <= REG_CFG_TAG;
  endfunction

  function automatic void shadow_reset();
    for (int addr = 'h10; addr <= 'h34; addr += 4)
      live_reg[addr] = reg_of_config(CONFIG_DEFAULT, 12'(addr));
    shadow_irq_en      = 1'b0;
    shadow_drop_irq_en = 1'b0;
    shadow_list_drop   = 1'b0;
    list_drop_unknown  = drop_snapshot_due;
    list_drop_cleared  = cycle;
  endfunction

  // LIST_DROP is predicted only while no snapshot with dropped records can
  // still arrive. A test that has seen the last snapshot states the value.
  function automatic void drop_snapshot_coming(fme_tb_frame fr);
    drop_snapshot_due = 1'b1;
    drop_frame_due    = fr;
    if (!shadow_list_drop)
      list_drop_unknown = 1'b1;
  endfunction

  function automatic void list_drop_known(bit value);
    drop_snapshot_due = 1'b0;
    drop_frame_due    = null;
    list_drop_unknown = 1'b0;
    shadow_list_drop  = value;
  endfunction

  // A frame with dropped records sets LIST_DROP by its own snapshot or by the
  // mark of the snapshot that replaced it, so once STAT_FRAME shows that frame
  // or a later one, LIST_DROP is set. A clear, a fabric reset or a core reset
  // after the frame ended leaves the value open.
  function automatic void stat_frame_seen(int count);
    fme_tb_frame fr;
    if (!drop_snapshot_due || drop_frame_due == null || count == 0 || !frame_by_count.exists(count))
      return;
    fr = frame_by_count[count];
    if (fr.index < drop_frame_due.index)
      return;
    if (list_drop_cleared >= drop_frame_due.t_last || core_reset_cycle >= drop_frame_due.t_last)
      return;
    list_drop_known(1'b1);
  endfunction

  function automatic void remember_config(config_t cfg);
    if (cfg_of_tag.exists(int'(cfg.tag))) begin
      if (cfg_of_tag[int'(cfg.tag)] != cfg)
        fail($sformatf("bench: tag %04h applied with two different configurations", cfg.tag));
    end
    cfg_of_tag[int'(cfg.tag)] = cfg;
  endfunction

  function automatic void shadow_write(logic [11:0] byte_addr, logic [31:0] data);
    logic [11:0] addr;
    addr = {byte_addr[11:2], 2'b00};
    if (is_config_reg(addr))
      live_reg[addr] = data & reg_mask(addr);
    else if (addr == REG_CTRL) begin
      shadow_irq_en      = data[1];
      shadow_drop_irq_en = data[2];
      if (data[0])
        remember_config(config_of_live());
    end else if (addr == REG_STATUS && data[2]) begin
      shadow_list_drop  = 1'b0;
      list_drop_unknown = drop_snapshot_due;
      list_drop_cleared = cycle;
    end
  endfunction

  // Expected read value and the bits that the bench can predict
  function automatic void shadow_read(logic [11:0] byte_addr, output logic [31:0] value, output logic [31:0] care);
    logic [11:0] addr;
    addr  = {byte_addr[11:2], 2'b00};
    value = '0;
    care  = 32'hFFFF_FFFF;
    if (is_config_reg(addr))
      value = live_reg[addr];
    else begin
      case (addr)
        REG_ID:         value = 32'h464D_4503;
        REG_CTRL:       value = {29'd0, shadow_drop_irq_en, shadow_irq_en, 1'b0};
        REG_STATUS: begin
          value[2] = shadow_list_drop;
          care     = list_drop_unknown ? 32'hFFFF_FFF8 : 32'hFFFF_FFFC;
        end
        REG_STAT_FRAME: care  = 32'h0000_0000;
        REG_STAT_LIST:  care  = 32'hFC00_FC00;
        REG_STAT_EST:   care  = 32'hFC00_FC00;
        default:        value = '0;
      endcase
    end
  endfunction

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      shadow_reset();
      if (!fabric_reset_prev)
        fabric_resets++;
      fabric_was_reset = 1'b1;
    end else if (fabric_reset_prev && irq)
      fail("irq high in the cycle after a fabric reset");
    fabric_reset_prev = !ahb_hresetn;
    irq_en_history      = {irq_en_history[1:0], shadow_irq_en};
    drop_irq_en_history = {drop_irq_en_history[1:0], shadow_drop_irq_en};
    if (ahb_hresetn && irq && irq_en_history == 3'b000 && drop_irq_en_history == 3'b000)
      fail("irq high with IRQ_EN and DROP_IRQ_EN clear");
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  always @(negedge ahb_hclk) begin
    ahb_hresetn = next_hresetn;
    ahb_hsel    = next_hsel;
    ahb_haddr   = next_haddr;
    ahb_htrans  = next_htrans;
    ahb_hwrite  = next_hwrite;
    ahb_hsize   = next_hsize;
    ahb_hwdata  = next_hwdata;
    ahb_hready  = next_hready;
  end

  function automatic void op_write(logic [11:0] addr, logic [31:0] data);
    ahb_op_t op;
    op.write = 1'b1;
    op.addr  = addr;
    op.data  = data;
    op.size  = 3'b010;
    ops_q.push_back(op);
  endfunction

  function automatic void op_read(logic [11:0] addr);
    ahb_op_t op;
    op.write = 1'b0;
    op.addr  = addr;
    op.data  = '0;
    op.size  = 3'b010;
    ops_q.push_back(op);
  endfunction

  function automatic void finish_op(ahb_op_t op);
    logic [31:0] value;
    logic [31:0] care;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB data phase at %03h answered hreadyout %0b hresp %0b", op.addr, ahb_hreadyout, ahb_hresp));
    ahb_irq_q.push_back(irq);
    if (op.write)
      shadow_write(op.addr, op.data);
    else begin
      ahb_read_q.push_back(ahb_hrdata);
      if (op.addr[11:2] == REG_STAT_FRAME[11:2])
        stat_frame_seen(int'(ahb_hrdata[15:0]));
      shadow_read(op.addr, value, care);
      if ((ahb_hrdata & care) !== (value & care))
        fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", op.addr, ahb_hrdata, value, care));

      // irq loads on the read's address edge from the same next state that
      // STATUS returns, so the two must agree
      if (op.addr[11:2] == REG_STATUS[11:2] &&
          irq !== ((ahb_hrdata[1] & shadow_irq_en) | (ahb_hrdata[2] & shadow_drop_irq_en)))
        fail($sformatf("irq %0b beside STATUS %08h with IRQ_EN %0b and DROP_IRQ_EN %0b", irq, ahb_hrdata,
                       shadow_irq_en, shadow_drop_irq_en));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Timed steps
  // ---------------------------------------------------------------------------

  // The timed steps are methods of one class, so that each is built once
  // and not copied into every place that calls it.
  class fme_tb_runs;

    // Transfers go back to back: the address phase of one overlaps the data
    // phase of the one before. Signals change on the falling edge and read
    // data is taken on the rising edge. With release_reset the reset rises
    // together with the first address phase.
    task automatic ahb_burst(input ahb_op_t ops[$], input bit release_reset);
      int count;
      count = ops.size();
      ahb_read_q.delete();
      ahb_irq_q.delete();
      for (int k = 0; k <= count + 1; k++) begin
        @(posedge ahb_hclk);
        if (k >= 2)
          finish_op(ops[k-2]);
        if (k < count) begin
          next_hsel   = 1'b1;
          next_haddr  = ops[k].addr;
          next_htrans = 2'b10;
          next_hwrite = ops[k].write;
          next_hsize  = ops[k].size;
        end else begin
          next_hsel   = 1'b0;
          next_htrans = 2'b00;
          next_hwrite = 1'b0;
          next_haddr  = 12'(rng.below(4096));
        end
        if (k >= 1 && k <= count && ops[k-1].write)
          next_hwdata = ops[k-1].data;
        else
          next_hwdata = 32'(rng.next());
        if (k == 0 && release_reset)
          next_hresetn = 1'b1;
      end
    endtask

    task automatic ahb_lock();
      while (ahb_busy)
        @(posedge ahb_hclk);
      ahb_busy = 1'b1;
    endtask

    task automatic ahb_go();
      ahb_op_t ops[$];
      ops = ops_q;
      ops_q.delete();
      ahb_lock();
      ahb_burst(ops, 1'b0);
      ahb_busy = 1'b0;
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      op_write(addr, data);
      ahb_go();
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      op_read(addr);
      ahb_go();
      data = ahb_read_q[0];
    endtask

    // Every register and a few unused words, each checked against the shadow
    task automatic check_all_regs();
      for (int addr = 0; addr <= 'h4C; addr += 4)
        op_read(12'(addr));
      op_read(12'h100);
      op_read(12'hFFC);
      ahb_go();
    endtask

    task automatic write_config(config_t cfg);
      for (int addr = 'h10; addr <= 'h34; addr += 4)
        op_write(12'(addr), reg_of_config(cfg, 12'(addr)));
      ahb_go();
    endtask

    task automatic wait_apply_done(int limit);
      logic [31:0] status;
      longint      start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          return;
        if (cycle - start > limit) begin
          fail("APPLY_PENDING stays set");
          return;
        end
      end
    endtask

    // APPLY_PENDING is read in the cycle after the APPLY write every time
    task automatic apply_config(config_t cfg, bit wait_done);
      write_config(cfg);
      op_write(REG_CTRL, {29'd0, shadow_drop_irq_en, shadow_irq_en, 1'b1});
      op_read(REG_STATUS);
      ahb_go();
      if (!ahb_read_q[0][0])
        fail("APPLY_PENDING not set in the cycle after APPLY");
      if (wait_done)
        wait_apply_done(6000);
    endtask

    task automatic fabric_reset(int length);
      ahb_op_t none[$];
      ahb_lock();
      @(posedge ahb_hclk);
      next_hresetn = 1'b0;
      next_hsel    = 1'b0;
      next_htrans  = 2'b00;
      repeat (length - 1)
        @(posedge ahb_hclk);
      ahb_burst(none, 1'b1);
      ahb_busy = 1'b0;
    endtask

    // The queued transfers start in the first cycle after the reset rises
    task automatic fabric_reset_then_go(int length);
      ahb_op_t ops[$];
      ops = ops_q;
      ops_q.delete();
      ahb_lock();
      @(posedge ahb_hclk);
      next_hresetn = 1'b0;
      next_hsel    = 1'b0;
      next_htrans  = 2'b00;
      repeat (length - 1)
        @(posedge ahb_hclk);
      ahb_burst(ops, 1'b1);
      ahb_busy = 1'b0;
    endtask

    // ---------------------------------------------------------------------------
    // Status snapshot
    // ---------------------------------------------------------------------------

    // STAT_FRAME is read before and after the other two, so that a snapshot
    // arriving in between is noticed and the read repeated.
    task automatic read_status(output logic [31:0] frame_word, output logic [31:0] list_word,
                               output logic [31:0] est_word);
      for (int attempt = 0; attempt < 4; attempt++) begin
        op_read(REG_STAT_FRAME);
        op_read(REG_STAT_LIST);
        op_read(REG_STAT_EST);
        op_read(REG_STAT_FRAME);
        ahb_go();
        frame_word = ahb_read_q[0];
        list_word  = ahb_read_q[1];
        est_word   = ahb_read_q[2];
        if (ahb_read_q[3] == frame_word)
          return;
      end
      fail("status snapshot keeps changing");
    endtask

    task automatic check_status(input bit resolve, output int shown_count, output int shown_tag);
      logic [31:0] frame_word;
      logic [31:0] list_word;
      logic [31:0] est_word;
      fme_tb_frame fr;
      read_status(frame_word, list_word, est_word);
      shown_count = int'(frame_word[15:0]);
      shown_tag   = int'(frame_word[31:16]);
      status_checks++;
      if (shown_count == 0) begin
        if (frame_word != 0 || list_word != 0 || est_word != 0)
          fail($sformatf("status with frame count 0 is not clear: %08h %08h %08h", frame_word, list_word, est_word));
        return;
      end
      if (!frame_by_count.exists(shown_count)) begin
        fail($sformatf("status shows frame count %0d, which never ended", shown_count));
        return;
      end
      fr = frame_by_count[shown_count];
      if (!fr.tag_known) begin
        if (!resolve)
          fail($sformatf("frame %0d: configuration unknown", fr.index));
        else if (!cfg_of_tag.exists(shown_tag))
          fail($sformatf("frame %0d: status shows tag %04h, which was never applied", fr.index, shown_tag));
        else begin
          fr.tag       = shown_tag;
          fr.tag_known = 1'b1;
          feed();
        end
      end else if (fr.tag != shown_tag)
        fail($sformatf("frame %0d: status tag %04h, the frame ran on %04h", fr.index, shown_tag, fr.tag));
      if (!fr.modeled) begin
        fail($sformatf("frame %0d: no model result to check the status against", fr.index));
        return;
      end
      if (int'(list_word[9:0]) != fr.expected.records || int'(list_word[25:16]) != ((fr.expected.dropped > 1023) ? 1023 : fr.expected.dropped))
        fail($sformatf("frame %0d: STAT_LIST %08h, model N %0d dropped %0d", fr.index, list_word,
                       fr.expected.records, fr.expected.dropped));
      if (int'(est_word[9:0]) != fr.expected.inliers || int'(est_word[25:16]) != fr.expected.iterations)
        fail($sformatf("frame %0d: STAT_EST %08h, model inliers %0d iterations %0d", fr.index, est_word,
                       fr.expected.inliers, fr.expected.iterations));
    endtask

    task automatic wait_frame_done(int limit, output bit done);
      logic [31:0] status;
      longint      start;
      start = cycle;
      done  = 1'b0;
      while (!done && cycle - start < limit) begin
        reg_read(REG_STATUS, status);
        done = status[1];
      end
    endtask

    // Waits for the snapshot of the last frame that ended, then checks it
    task automatic check_last_status(input bit resolve, output int shown_tag);
      fme_tb_frame last;
      logic [31:0] frame_word;
      longint      start;
      int          shown_count;
      last = null;
      foreach (all_frames[n])
        if (all_frames[n].complete && !all_frames[n].discarded)
          last = all_frames[n];
      shown_tag = -1;
      if (last == null) begin
        fail("no frame to check the status of");
        return;
      end
      start = cycle;
      do
        reg_read(REG_STAT_FRAME, frame_word);
      while (int'(frame_word[15:0]) != last.count && cycle - start < 800);
      check_status(resolve, shown_count, shown_tag);
      if (shown_count != last.count)
        fail($sformatf("the snapshot of frame %0d did not arrive", last.index));
    endtask

    // ===========================================================================
    // Sequences
    // ===========================================================================

    task automatic wait_core(int count);
      repeat (count)
        @(posedge core_clk);
    endtask

    task automatic abort(string text);
      fail(text);
      $display("frames %0d completed, %0d delivered, %0d checked", frames_completed, frames_delivered, frames_checked);
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // Every beat accepted and every frame delivered
    task automatic wait_idle(int limit);
      longint start;
      start = cycle;
      while (src_q.size() != 0 || kp_tvalid || cur_frame != null || result_q.size() != 0) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          abort($sformatf("watchdog: %0d beats and %0d results outstanding after %0d cycles",
                          src_q.size(), result_q.size(), limit));
      end
    endtask

    task automatic wait_accepted(int count, int limit);
      longint start;
      start = cycle;
      while (beats_accepted < count) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          abort("watchdog: beats not accepted");
      end
    endtask

    task automatic wait_completed(int count, int limit);
      longint start;
      start = cycle;
      while (frames_completed < count) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          abort("watchdog: tlast not accepted");
      end
    endtask

    task automatic wait_delivered(int count, int limit);
      longint start;
      start = cycle;
      while (frames_delivered < count) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          abort("watchdog: result not delivered");
      end
    endtask

    function automatic int add_expect(frame_expect_t want);
      expectations.push_back(want);
      return expectations.size() - 1;
    endfunction

    function automatic void send(logic [287:0] beats[$], int gap_first, int gap_last, bit timed, int expect_index);
      src_beat_t item;
      foreach (beats[n]) begin
        item.data         = beats[n];
        item.last         = (n == beats.size() - 1);
        item.gap          = (n == 0) ? gap_first : item.last ? gap_last : 0;
        item.timed        = timed;
        item.expect_index = item.last ? expect_index : -1;
        src_q.push_back(item);
      end
    endfunction

    function automatic void send_points(tb_point_t points[$], int gap_last, int expect_index);
      logic [287:0] beats[$];
      foreach (points[n])
        beats.push_back(beat_at(points[n].x, points[n].y, points[n].desc));
      send(beats, 0, gap_last, 1'b0, expect_index);
    endfunction

    function automatic void send_spaced(tb_point_t points[$], int gaps[$], int expect_index);
      src_beat_t item;
      foreach (points[n]) begin
        item.data         = beat_at(points[n].x, points[n].y, points[n].desc);
        item.last         = (n == points.size() - 1);
        item.gap          = gaps[n];
        item.timed        = 1'b0;
        item.expect_index = item.last ? expect_index : -1;
        src_q.push_back(item);
      end
    endfunction

    function automatic void set_core_tag(int tag);
      core_tag = tag;
    endfunction

    function automatic void plan_tag(int frame_index, int tag);
      tag_plan[frame_index] = tag;
    endfunction

    task automatic core_reset_pulse(int length);
      @(posedge core_clk);
      next_rst_n = 1'b0;
      repeat (length)
        @(posedge core_clk);
      next_rst_n = 1'b1;
    endtask

    // Both resets are low from time zero. Each is released on an edge of its
    // own clock after at least four cycles.
    task automatic power_up(bit fabric_first);
      cfg_of_tag[0] = CONFIG_DEFAULT;
      set_core_tag(0);
      if (fabric_first) begin
        repeat (5 + rng.below(3))
          @(posedge ahb_hclk);
        next_hresetn = 1'b1;
        repeat (4 + rng.below(5))
          @(posedge core_clk);
        next_rst_n = 1'b1;
      end else begin
        repeat (5 + rng.below(3))
          @(posedge core_clk);
        next_rst_n = 1'b1;
        repeat (4 + rng.below(5))
          @(posedge ahb_hclk);
        next_hresetn = 1'b1;
      end
      wait_core(2);
    endtask

    // One keypoint after a gap: the first frame after a reset, so its record
    // latency is measured
    task automatic probe();
      logic [287:0]  beats[$];
      frame_expect_t want;
      want          = expect_none();
      want.identity = 1'b1;
      beats.push_back(beat_at(20.0 + 1880.0 * rng.uniform(), 20.0 + 1040.0 * rng.uniform(), rng.desc()));
      send(beats, QUIET_GAP + 4, QUIET_GAP + 4, 1'b0, add_expect(want));
      wait_idle(3000);
    endtask

    function automatic config_t config_with_tag(int tag);
      config_t cfg;
      cfg     = CONFIG_DEFAULT;
      cfg.tag = 16'(tag);
      return cfg;
    endfunction

    function automatic config_t random_config();
      config_t cfg;
      cfg               = config_with_tag(next_tag);
      next_tag++;
      cfg.seed          = 32'(rng.next());
      cfg.tolerance     = 12'(rng.range('h180, 'h400));
      cfg.ratio         = 8'(rng.range(190, 215));
      cfg.max_dist      = 9'(rng.range(70, 90));
      cfg.max_iter      = 10'(rng.range(4, 10));
      cfg.grow_interval = 8'(rng.range(1, 4));
      cfg.min_inliers   = 10'(rng.range(10, 30));
      return cfg;
    endfunction

    // A point inside cell (col, row) at fractions of the cell
    function automatic tb_point_t cell_point(int col, int row, config_t cfg, real fx, real fy, logic [255:0] desc);
      tb_point_t point;
      point.x    = (real'(col) + fx) * 65536.0 / real'(cfg.recip_x);
      point.y    = (real'(row) + fy) * 65536.0 / real'(cfg.recip_y);
      point.desc = desc;
      return point;
    endfunction

    function automatic void shuffle(ref tb_point_t points[$]);
      tb_point_t held;
      int        other;
      for (int n = points.size() - 1; n > 0; n--) begin
        other         = rng.below(n + 1);
        held          = points[n];
        points[n]     = points[other];
        points[other] = held;
      end
    endfunction

    // Distinct random cells, none of them in the excluded list
    function automatic void pick_cells(int count, int excluded[$], ref int cells[$]);
      bit used[128];
      int choice;
      foreach (used[n])
        used[n] = 1'b0;
      foreach (excluded[n])
        used[excluded[n]] = 1'b1;
      cells.delete();
      for (int n = 0; n < count; n++) begin
        do
          choice = rng.below(128);
        while (used[choice]);
        used[choice] = 1'b1;
        cells.push_back(choice);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // workload
    // ---------------------------------------------------------------------------

    real interval_figure = 0.0;

    task automatic run_workload();
      fme_tb_scene scene;
      longint      span;
      int          intervals;
      int          shown_count;
      int          shown_tag;

      power_up(1'b1);
      probe();

      // Power-up defaults throughout, no APPLY
      stall_limit = estimate_bound(CONFIG_DEFAULT) + 200;
      scene = new(rng, 1920.0, 1080.0, 320);
      scene.first(300);
      send(scene.frame, 0, 0, 1'b1, -1);
      for (int frame = 0; frame < 7; frame++) begin
        scene.next(0.25, 3.0, -2.0, 40, 24, 0.35, 8);
        send(scene.frame, 0, 0, 1'b1, -1);
      end
      wait_idle(400000);
      check_status(1'b0, shown_count, shown_tag);

      span      = 0;
      intervals = 0;
      foreach (all_frames[n])
        if (all_frames[n].timed && all_frames[n].window_beats >= 2) begin
          span      += all_frames[n].window_last - all_frames[n].window_first;
          intervals += all_frames[n].window_beats - 1;
        end
      if (intervals == 0)
        fail("no keypoint intervals measured");
      else begin
        interval_figure = real'(span) / real'(intervals);
        $display("FIGURE keypoint_interval_cycles %0.3f", interval_figure);
        if (interval_figure > 5.0)
          fail($sformatf("keypoint interval %0.3f cycles, above 5.0", interval_figure));
      end
    endtask

    // ---------------------------------------------------------------------------
    // backpressure
    // ---------------------------------------------------------------------------

    task automatic run_backpressure();
      fme_tb_scene   scene;
      config_t       cfg;
      int            start;
      longint        begin_cycle;
      logic [287:0]  beats[$];
      int            shown_count;
      int            shown_tag;

      power_up(1'b0);
      cfg               = config_with_tag('h21);
      cfg.max_iter      = 24;
      cfg.grow_interval = 2;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h21);
      probe();

      // Random gaps on both streams
      src_gap_percent   = 35;
      src_gap_max       = 6;
      ready_mode        = READY_RANDOM;
      ready_low_percent = 45;
      scene = new(rng, 1920.0, 1080.0, 140);
      scene.first(120);
      send(scene.frame, 0, 0, 1'b0, -1);
      for (int frame = 0; frame < 4; frame++) begin
        scene.next(-0.2, -2.5, 1.5, 20, 10, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_idle(200000);

      // hom_ready low across a whole estimation: the next frame waits at its
      // end, the one after it fills the skid buffer and kp_tready falls. The
      // stall must outlast the longest estimation to show the hold.
      src_gap_percent = 0;
      ready_mode      = READY_LOW;
      wait_core(3);
      start = frames_completed;
      for (int frame = 0; frame < 3; frame++) begin
        scene.next(0.1, 1.0, 1.0, 20, 10, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_completed(start + 2, 20000);
      stall_max   = 0;
      begin_cycle = cycle;
      while (stall_max < estimate_bound(cfg) + 200) begin
        @(posedge core_clk);
        if (cycle - begin_cycle > 2 * estimate_bound(cfg) + 4000)
          abort("kp_tready never fell while the output was held");
      end
      if (!hom_valid)
        fail("no result waiting while hom_ready is held low");
      if (cur_frame == null || cur_frame.beat.size() != 2)
        fail($sformatf("%0d beats taken while the list was held, the skid buffer holds two",
                       (cur_frame == null) ? 0 : cur_frame.beat.size()));
      ready_mode = READY_HIGH;
      wait_idle(60000);

      // hom_ready high across many short frames: one transfer per frame
      stall_limit = estimate_bound(cfg) + 200;
      for (int frame = 0; frame < 16; frame++) begin
        beats.delete();
        for (int n = rng.range(1, 5); n > 0; n--)
          beats.push_back(beat_at(1900.0 * rng.uniform(), 1060.0 * rng.uniform(), rng.desc()));
        send(beats, 0, 0, 1'b0, -1);
      end
      scene.first(60);
      send(scene.frame, 0, 0, 1'b0, -1);
      for (int frame = 0; frame < 3; frame++) begin
        scene.next(0.0, 2.0, 0.0, 5, 4, 0.3, 6);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_idle(100000);
      check_status(1'b0, shown_count, shown_tag);
    endtask

    // ---------------------------------------------------------------------------
    // core_reset
    // ---------------------------------------------------------------------------

    task automatic run_core_reset();
      fme_tb_scene scene;
      config_t     cfg;
      config_t     live;
      int          start;
      int          shown_count;
      int          shown_tag;

      power_up(1'b1);
      cfg               = config_with_tag('h31);
      cfg.max_iter      = 32;
      cfg.grow_interval = 4;
      cfg.ratio         = 200;
      cfg.tolerance     = 'h280;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h31);

      // Live registers that differ from the holding copy, never applied
      live      = cfg;
      live.tag  = 'h32;
      live.seed = 32'(rng.next());
      write_config(live);

      probe();
      scene = new(rng, 1920.0, 1080.0, 130);
      scene.first(110);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(60000);

      // A reset at each phase of the five-slot sequence, kp_tvalid and
      // hom_ready high. The beat offered across the reset is accepted once the
      // configuration has loaded, and opens the first frame after the reset.
      for (int phase = 0; phase < 5; phase++) begin
        scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_accepted(beats_accepted + 20 + rng.below(20), 4000);
        wait_accepted(beats_accepted + 1, 200);
        wait_core(phase);
        core_reset_pulse(4 + rng.below(3));
        set_core_tag('h31);
        wait_idle(60000);
        scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_idle(60000);
      end

      // A reset during estimation
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_completed(frames_completed + 1, 4000);
      wait_core(25 + rng.below(40));
      if (hom_valid)
        fail("estimation ended before the reset could land in it");
      core_reset_pulse(5);
      set_core_tag('h31);
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(80000);

      // A reset while a result waits; hom_ready rises with the reset, and the
      // dropped result must not transfer
      ready_mode = READY_LOW;
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      start = frames_completed;
      wait_completed(start + 1, 4000);
      while (!hom_valid)
        @(posedge core_clk);
      wait_core(8);
      next_rst_n = 1'b0;
      ready_mode = READY_HIGH;
      wait_core(4);
      next_rst_n = 1'b1;
      set_core_tag('h31);

      // A second reset before the configuration has loaded, a beat waiting
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_core(3 + rng.below(6));
      core_reset_pulse(4);
      set_core_tag('h31);
      wait_idle(60000);
      scene.next(0.2, 2.0, -1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(60000);

      // Registers untouched by the core resets
      check_all_regs();
      check_status(1'b0, shown_count, shown_tag);
      if (core_resets < 8)
        fail($sformatf("only %0d core resets seen", core_resets));
    endtask

    // ---------------------------------------------------------------------------
    // fabric_reset
    // ---------------------------------------------------------------------------

    task automatic check_irq(bit want);
      repeat (3)
        @(posedge ahb_hclk);
      if (irq !== want)
        fail($sformatf("irq is %0b, expected %0b", irq, want));
    endtask

    task automatic run_fabric_reset();
      fme_tb_scene scene;
      config_t     cfg;
      logic [31:0] value;
      bit          done;
      int          shown_count;
      int          shown_tag;

      power_up(1'b0);
      cfg               = config_with_tag('h41);
      cfg.max_iter      = 24;
      cfg.grow_interval = 3;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h41);
      reg_write(REG_CTRL, 32'h2);
      probe();
      scene = new(rng, 1920.0, 1080.0, 130);
      scene.first(110);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(0.1, -2.0, 1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(40000);
      wait_frame_done(400, done);
      if (!done)
        fail("FRAME_DONE not set after a frame");
      check_irq(1'b1);

      // In mid-traffic; the first transfer after the reset is a write read
      // back at once, then reads
      for (int frame = 0; frame < 3; frame++) begin
        scene.next(0.1, -2.0, 1.0, 15, 8, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_accepted(beats_accepted + 60, 4000);
      op_write(REG_SEED, 32'hA5A5_0001);
      op_read(REG_SEED);
      op_read(REG_CELL_RECIP);
      op_read(REG_CTRL);
      fabric_reset_then_go(4 + rng.below(3));
      check_irq(1'b0);
      check_all_regs();
      wait_idle(80000);
      check_last_status(1'b0, shown_tag);
      if (shown_tag != 'h41)
        fail("the core did not keep its configuration across the fabric reset");

      // In mid-traffic; the first transfer is a read
      scene.next(0.1, -2.0, 1.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_accepted(beats_accepted + 30, 4000);
      op_read(REG_ITER);
      op_write(REG_ITER, 32'h0003_0011);
      op_read(REG_ITER);
      fabric_reset_then_go(5);
      check_all_regs();
      wait_idle(40000);

      // Without traffic, once the last snapshot has arrived
      wait_core(200);
      op_read(REG_CFG_TAG);
      op_write(REG_CFG_TAG, 32'h0000_0042);
      op_read(REG_CFG_TAG);
      op_read(REG_STAT_FRAME);
      op_read(REG_STAT_LIST);
      op_read(REG_STAT_EST);
      op_read(REG_STATUS);
      fabric_reset_then_go(4);
      for (int n = 2; n < 6; n++)
        if (ahb_read_q[n] != 0)
          fail($sformatf("status word %0d is %08h after a fabric reset without traffic", n, ahb_read_q[n]));
      op_write(REG_TOLERANCE, 32'h0000_0123);
      op_read(REG_TOLERANCE);
      op_read(REG_ID);
      fabric_reset_then_go(6);
      op_read(REG_ID);
      op_write(REG_MATCH, 32'h0000_44C0);
      op_read(REG_MATCH);
      fabric_reset_then_go(4);

      // The holding copy is marked default: a core reset now brings the
      // documented defaults, whatever the live registers hold
      op_write(REG_CFG_TAG, 32'h0000_0044);
      op_write(REG_SEED, 32'h0BAD_5EED);
      ahb_go();
      core_reset_pulse(4);
      set_core_tag(0);
      scene.first(100);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(-0.1, 1.0, 2.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(60000);
      check_last_status(1'b0, shown_tag);
      if (shown_tag != 0)
        fail("a core reset after a fabric reset did not load the defaults");

      // An APPLY works again afterwards
      cfg               = config_with_tag('h43);
      cfg.max_iter      = 20;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h43);
      scene.next(-0.1, 1.0, 2.0, 15, 8, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(40000);
      check_last_status(1'b0, shown_tag);
      if (shown_tag != 'h43)
        fail("the APPLY after the fabric resets did not reach the core");
      if (fabric_resets < 5)
        fail($sformatf("only %0d fabric resets seen", fabric_resets));
    endtask

    // ---------------------------------------------------------------------------
    // overflow
    // ---------------------------------------------------------------------------

    task automatic run_overflow();
      config_t       cfg;
      tb_point_t     previous[$];
      tb_point_t     current[$];
      tb_point_t     point;
      tb_point_t     partner;
      logic [255:0]  decoy_mask[$];
      frame_expect_t want;
      int            cells[$];
      int            none[$];
      int            gaps[$];
      int            pick;
      int            shown_count;
      int            shown_tag;

      power_up(1'b1);
      cfg               = config_with_tag('h51);
      cfg.max_iter      = 6;
      cfg.grow_interval = 1;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h51);
      probe();

      // Every cell full, and twelve keypoints in one cell
      for (int col = 0; col < 16; col++)
        for (int row = 0; row < 8; row++)
          for (int slot = 0; slot < 4; slot++)
            previous.push_back(cell_point(col, row, cfg, 0.1 + 0.8 * rng.uniform(), 0.1 + 0.8 * rng.uniform(), rng.desc()));
      for (int n = 0; n < 8; n++)
        previous.push_back(cell_point(5, 3, cfg, 0.1 + 0.8 * rng.uniform(), 0.1 + 0.8 * rng.uniform(), rng.desc()));
      shuffle(previous);
      send_points(previous, 0, -1);

      // Over 512 matches: the list fills bin by bin and the rest is dropped
      for (int n = 0; n < 600; n++) begin
        partner    = previous[rng.below(previous.size())];
        point.x    = partner.x + 2.0 * rng.uniform() - 1.0;
        point.y    = partner.y + 2.0 * rng.uniform() - 1.0;
        point.desc = rng.flip(partner.desc, rng.range(1, 6));
        current.push_back(point);
      end
      want         = expect_none();
      want.records = 512;
      want.dropped = -2;
      send_points(current, 0, add_expect(want));
      wait_idle(60000);
      check_last_status(1'b0, shown_tag);

      // Partner and decoy pairs in 16 cells, then 300 queries whose ratio
      // puts every match in bin 5: bins 5 to 7 fill and 108 records drop
      previous.delete();
      decoy_mask.delete();
      pick_cells(16, none, cells);
      foreach (cells[n]) begin
        partner = cell_point(cells[n] % 16, cells[n] / 16, cfg, 0.3 + 0.3 * rng.uniform(), 0.3 + 0.3 * rng.uniform(), rng.desc());
        decoy_mask.push_back(rng.mask(30, '0));
        point      = partner;
        point.x    = partner.x + 6.0;
        point.y    = partner.y + 5.0;
        point.desc = partner.desc ^ decoy_mask[n];
        previous.push_back(partner);
        previous.push_back(point);
      end
      send_points(previous, 0, -1);
      current.delete();
      for (int n = 0; n < 300; n++) begin
        pick       = rng.below(16);
        partner    = previous[2 * pick];
        point.x    = partner.x + 20.0 * rng.uniform() - 10.0;
        point.y    = partner.y + 20.0 * rng.uniform() - 10.0;
        point.desc = partner.desc ^ rng.mask(60, decoy_mask[pick]);
        current.push_back(point);
      end
      want         = expect_none();
      want.records = 192;
      want.dropped = 108;
      send_points(current, 0, add_expect(want));
      wait_idle(60000);
      check_last_status(1'b0, shown_tag);

      // Eight keypoints for one cell: the first four in arrival order are
      // stored, so only their partners match
      previous.delete();
      current.delete();
      for (int n = 0; n < 8; n++)
        previous.push_back(cell_point(9, 5, cfg, 0.15 + 0.1 * n, 0.2 + 0.08 * n, rng.desc()));
      send_points(previous, 0, -1);
      foreach (previous[n]) begin
        point      = previous[n];
        point.x    = point.x + 1.5;
        point.desc = rng.flip(point.desc, 3);
        current.push_back(point);
      end
      shuffle(current);
      want         = expect_none();
      want.records = 4;
      send_points(current, 0, add_expect(want));
      wait_idle(40000);
      check_status(1'b0, shown_count, shown_tag);

      // One cell's four keypoints move 9 pixels right and 6 up in each of
      // three frames. The second is issued exactly eight cycles after the
      // first, so its position write falls on the edge where the first reads
      // the previous frame's word that holds both partners. Three frames
      // cover both parities.
      previous.delete();
      previous.push_back(cell_point(6, 3, cfg, 0.30, 0.35, rng.desc()));
      previous.push_back(cell_point(6, 3, cfg, 0.62, 0.40, rng.desc()));
      previous.push_back(cell_point(6, 3, cfg, 0.35, 0.70, rng.desc()));
      previous.push_back(cell_point(6, 3, cfg, 0.60, 0.66, rng.desc()));
      gaps = '{QUIET_GAP, 12, 7, 12, 12};
      for (int frame = 0; frame < 3; frame++) begin
        current.delete();
        current.push_back(cell_point(12, 6, cfg, 0.5, 0.5, rng.desc()));
        foreach (previous[n]) begin
          point = previous[n];
          if (frame > 0) begin
            point.x    = point.x + 9.0;
            point.y    = point.y - 6.0;
            point.desc = rng.flip(point.desc, 3);
          end
          current.push_back(point);
        end
        want = expect_none();
        if (frame > 0) begin
          want.records     = 4;
          want.min_inliers = 4;
        end
        send_spaced(current, gaps, add_expect(want));
        wait_idle(20000);
        previous = current[1:$];
      end
    endtask

    // ---------------------------------------------------------------------------
    // short_frames
    // ---------------------------------------------------------------------------

    task automatic run_short_frames();
      config_t       cfg;
      fme_tb_scene   scene;
      tb_point_t     previous[$];
      tb_point_t     current[$];
      tb_point_t     point;
      frame_expect_t want;
      logic [255:0]  apart;
      logic [287:0]  beats[$];
      real           corner_xy[4][2];
      int            flipped;
      int            shown_count;
      int            shown_tag;

      power_up(1'b0);
      cfg               = config_with_tag('h61);
      cfg.max_iter      = 8;
      cfg.grow_interval = 2;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h61);
      probe();

      // One-keypoint frames back to back
      want          = expect_none();
      want.identity = 1'b1;
      want.records  = 0;
      for (int frame = 0; frame < 6; frame++) begin
        beats.delete();
        beats.push_back(beat_at(1900.0 * rng.uniform(), 1060.0 * rng.uniform(), rng.desc()));
        send(beats, 0, 0, 1'b0, add_expect(want));
      end
      wait_idle(4000);

      // A frame whose tlast keypoint has no partner
      scene = new(rng, 1920.0, 1080.0, 60);
      scene.first(40);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(0.0, 1.5, 1.0, 0, 0, 0.2, 6);
      beats = scene.frame;
      beats.push_back(beat_at(960.0, 540.0, rng.desc()));
      send(beats, 0, 0, 1'b0, -1);
      wait_idle(20000);

      // Three matches, the tlast keypoint unmatched and uncontended
      previous = scene.points;
      current.delete();
      for (int n = 0; n < 3; n++) begin
        point      = previous[n];
        point.desc = rng.flip(point.desc, 4);
        current.push_back(point);
      end
      for (int n = 0; n < 5; n++)
        current.push_back(cell_point(rng.below(16), rng.below(8), cfg, 0.5, 0.5, rng.desc()));

      // Two keypoints close together for the ratio test below
      point = cell_point(7, 4, cfg, 0.4, 0.4, rng.desc());
      current.push_back(point);
      apart      = rng.mask(20, '0);
      point.x    = point.x + 8.0;
      point.desc = point.desc ^ apart;
      current.push_back(point);
      want         = expect_none();
      want.records = 3;
      want.identity = 1'b1;
      send_points(current, QUIET_GAP + 4, add_expect(want));
      wait_idle(4000);

      // tlast keypoint equally far from two candidates fails the ratio test
      point      = current[current.size() - 1];
      point.x    = point.x - 4.0;
      point.desc = current[current.size() - 2].desc;
      flipped    = 0;
      for (int bit_index = 0; bit_index < 256; bit_index++)
        if (apart[bit_index] && flipped < 10) begin
          point.desc[bit_index] = ~point.desc[bit_index];
          flipped++;
        end
      previous = current;
      current.delete();
      current.push_back(cell_point(2, 1, cfg, 0.5, 0.5, rng.desc()));
      current.push_back(point);
      want          = expect_none();
      want.records  = 0;
      want.identity = 1'b1;
      send_points(current, QUIET_GAP + 4, add_expect(want));
      wait_idle(4000);

      // Exactly four matches
      previous = current;
      current.delete();
      for (int n = 0; n < 4; n++)
        current.push_back(cell_point(3 * n + 1, 2 + (n % 2) * 3, cfg, 0.5, 0.5, rng.desc()));
      send_points(current, 0, -1);
      previous = current;
      current.delete();
      foreach (previous[n]) begin
        point      = previous[n];
        point.x    = point.x + 2.0;
        point.y    = point.y - 1.0;
        point.desc = rng.flip(point.desc, 5);
        current.push_back(point);
      end
      current.push_back(cell_point(12, 6, cfg, 0.5, 0.5, rng.desc()));
      want         = expect_none();
      want.records = 4;
      send_points(current, 0, add_expect(want));
      wait_idle(20000);

      // Keypoints at the limits of the coordinate range fall into the border
      // cells and still find their partners there
      corner_xy = '{'{0.0, 0.0}, '{4095.9375, 0.0}, '{0.0, 4095.9375}, '{4095.9375, 4095.9375}};
      previous.delete();
      current.delete();
      foreach (corner_xy[n]) begin
        point.x    = corner_xy[n][0];
        point.y    = corner_xy[n][1];
        point.desc = rng.desc();
        previous.push_back(point);
        point.desc = rng.flip(point.desc, 3);
        current.push_back(point);
      end
      send_points(previous, 0, -1);
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      send_points(current, 0, add_expect(want));
      wait_idle(20000);

      // Short frames with gaps on both streams
      src_gap_percent   = 40;
      src_gap_max       = 8;
      ready_mode        = READY_RANDOM;
      ready_low_percent = 50;
      for (int frame = 0; frame < 12; frame++) begin
        beats.delete();
        for (int n = rng.range(1, 3); n > 0; n--)
          beats.push_back(beat_at(1900.0 * rng.uniform(), 1060.0 * rng.uniform(), rng.desc()));
        send(beats, 0, 0, 1'b0, -1);
      end
      wait_idle(20000);
      ready_mode = READY_HIGH;
      check_status(1'b0, shown_count, shown_tag);
    endtask

    // ---------------------------------------------------------------------------
    // degenerate
    // ---------------------------------------------------------------------------

    task automatic run_degenerate();
      config_t       cfg;
      config_t       wide;
      tb_point_t     previous[$];
      tb_point_t     current[$];
      tb_point_t     point;
      tb_point_t     partner;
      logic [255:0]  decoy;
      frame_expect_t want;
      int            cells[$];
      int            excluded[$];
      real           line_x[4];
      real           prev_xy[4][2];
      real           cur_xy[4][2];
      int            quad_xy[4][4];
      logic [287:0]  beats[$];
      logic [287:0]  partner_beats[$];
      int            shown_count;
      int            shown_tag;

      power_up(1'b1);
      cfg               = config_with_tag('h71);
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h71);
      probe();

      // Bin 0 empty, bin 1 holds four collinear records, 30 good matches in
      // bin 3. Every draw from the first top set is rejected.
      line_x = '{200.0, 500.0, 800.0, 1100.0};
      foreach (line_x[n]) begin
        partner.x    = line_x[n];
        partner.y    = 300.0;
        partner.desc = rng.desc();
        decoy        = rng.mask(50, '0);
        point        = partner;
        point.x      = partner.x + 7.0;
        point.y      = partner.y + 5.0;
        point.desc   = partner.desc ^ decoy;
        previous.push_back(partner);
        previous.push_back(point);
        point.x      = partner.x - 2.0;
        point.y      = partner.y - 1.0;
        point.desc   = partner.desc ^ rng.mask(10, decoy);
        current.push_back(point);
      end
      excluded.push_back(2 * 16 + 1);
      excluded.push_back(2 * 16 + 4);
      excluded.push_back(2 * 16 + 6);
      excluded.push_back(2 * 16 + 9);
      pick_cells(30, excluded, cells);
      foreach (cells[n]) begin
        partner    = cell_point(cells[n] % 16, cells[n] / 16, cfg, 0.3 + 0.35 * rng.uniform(), 0.3 + 0.35 * rng.uniform(), rng.desc());
        decoy      = rng.mask(40, '0);
        point      = partner;
        point.x    = partner.x + 7.0;
        point.y    = partner.y + 5.0;
        point.desc = partner.desc ^ decoy;
        previous.push_back(partner);
        previous.push_back(point);
        point.x    = partner.x - 2.0;
        point.y    = partner.y - 1.0;
        point.desc = partner.desc ^ rng.mask(30, decoy);
        current.push_back(point);
      end
      shuffle(previous);
      shuffle(current);
      send_points(previous, 0, -1);
      want             = expect_none();
      want.records     = 34;
      want.min_inliers = 30;
      stall_limit      = estimate_bound(cfg) + 200;
      send_points(current, 0, add_expect(want));
      wait_idle(80000);
      check_last_status(1'b0, shown_tag);

      // A frame pair whose exact homography has h33 = 0. Cells of 256 pixels
      // put all four points in one search group.
      wide              = config_with_tag('h72);
      wide.recip_x      = 256;
      wide.recip_y      = 256;
      wide.max_iter     = 16;
      wide.seed         = 32'(rng.next());
      apply_config(wide, 1'b1);
      set_core_tag('h72);
      stall_limit = estimate_bound(wide) + 200;
      prev_xy = '{'{300.0, 300.0}, '{200.0, 200.0}, '{300.0, 450.0}, '{200.0, 300.0}};
      cur_xy  = '{'{200.0, 200.0}, '{300.0, 200.0}, '{200.0, 300.0}, '{300.0, 300.0}};
      previous.delete();
      current.delete();
      for (int n = 0; n < 4; n++) begin
        point.x    = prev_xy[n][0];
        point.y    = prev_xy[n][1];
        point.desc = rng.desc();
        previous.push_back(point);
        point.x    = cur_xy[n][0];
        point.y    = cur_xy[n][1];
        point.desc = rng.flip(point.desc, 3);
        current.push_back(point);
      end
      send_points(previous, 0, -1);
      want          = expect_none();
      want.records  = 4;
      want.identity = 1'b1;
      send_points(current, 0, add_expect(want));
      wait_idle(20000);
      check_status(1'b0, shown_count, shown_tag);

      // The same four points in the other order and with the roles swapped
      previous.delete();
      for (int n = 0; n < 4; n++) begin
        point.x    = cur_xy[3 - n][0];
        point.y    = cur_xy[3 - n][1];
        point.desc = rng.desc();
        previous.push_back(point);
      end
      send_points(previous, 0, -1);
      current.delete();
      for (int n = 0; n < 4; n++) begin
        point.x    = prev_xy[3 - n][0];
        point.y    = prev_xy[3 - n][1];
        point.desc = rng.flip(previous[n].desc, 2);
        current.push_back(point);
      end
      want         = expect_none();
      want.records = 4;
      send_points(current, 0, add_expect(want));
      wait_idle(20000);

      // A mirror with a scale of 8 gives exactly h11 = -8.0, the most
      // negative value of its scorer format, which must still be scored
      wide.tag      = 'h73;
      wide.max_iter = 4;
      wide.seed     = 32'(rng.next());
      apply_config(wide, 1'b1);
      set_core_tag('h73);
      cur_xy = '{'{64.0, 64.0}, '{80.0, 64.0}, '{80.0, 80.0}, '{64.0, 80.0}};
      previous.delete();
      current.delete();
      for (int n = 0; n < 4; n++) begin
        point.x    = 700.0 - 8.0 * cur_xy[n][0];
        point.y    = cur_xy[n][1];
        point.desc = rng.desc();
        previous.push_back(point);
        point.x    = cur_xy[n][0];
        point.desc = rng.flip(point.desc, 3);
        current.push_back(point);
      end
      send_points(previous, 0, -1);
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      want.coef_index  = 0;
      want.coef_value  = 32'hC100_0000;
      send_points(current, 0, add_expect(want));
      wait_idle(20000);

      // Records as {X, Y, UP, VP} in raw u12.4. The current quad's den is
      // exactly -132997.66796875, three quarters of an ulp past an even FP32
      // value, so it rounds away from the tie only on the sticky bit below
      // its guard bit. Seed 6 draws the records in arrival order first, and
      // that hypothesis is the result.
      wide.tag  = 'h74;
      wide.seed = 32'd6;
      apply_config(wide, 1'b1);
      set_core_tag('h74);
      quad_xy = '{'{5936, 5784, 5870, 5832}, '{54, 5911, 37, 5832}, '{55, 141, 76, 219}, '{5955, 4544, 5895, 4596}};
      beats.delete();
      partner_beats.delete();
      for (int n = 0; n < 4; n++) begin
        decoy = rng.desc();
        partner_beats.push_back(make_beat(quad_xy[n][2], quad_xy[n][3], decoy));
        beats.push_back(make_beat(quad_xy[n][0], quad_xy[n][1], rng.flip(decoy, 3)));
      end
      send(partner_beats, 0, 0, 1'b0, -1);
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      want.coef_index  = 0;
      want.coef_value  = 32'h3F77_722D;
      send(beats, 0, 0, 1'b0, add_expect(want));
      wait_idle(20000);
    endtask

    // ---------------------------------------------------------------------------
    // solver_edges
    // ---------------------------------------------------------------------------

    // A frame pair whose records are {X, Y, UP, VP} in raw u12.4
    task automatic send_quads(input int quad_xy[4][4], input frame_expect_t want, output logic [287:0] beats[$]);
      logic [287:0] partner_beats[$];
      logic [255:0] desc;
      beats.delete();
      for (int n = 0; n < 4; n++) begin
        desc = rng.desc();
        partner_beats.push_back(make_beat(quad_xy[n][2], quad_xy[n][3], desc));
        beats.push_back(make_beat(quad_xy[n][0], quad_xy[n][1], rng.flip(desc, 3)));
      end
      send(partner_beats, 0, 0, 1'b0, -1);
      send(beats, 0, 0, 1'b0, add_expect(want));
    endtask

    task automatic run_solver_edges();
      config_t       cfg;
      frame_expect_t want;
      int            quad_xy[4][4];
      logic [287:0]  beats[$];
      logic [287:0]  repeated[$];

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end
      cfg          = config_with_tag('h75);
      cfg.recip_x  = 256;
      cfg.recip_y  = 256;
      cfg.max_iter = 4;
      cfg.seed     = 32'd6;
      apply_config(cfg, 1'b1);
      set_core_tag('h75);
      stall_limit = estimate_bound(cfg) + 200;

      // Sub-pixel coordinates, whose leading one sits below bit 3 of the
      // converter input
      quad_xy = '{'{3, 1024, 643, 1504}, '{1280, 1024, 1920, 1504}, '{1280, 1280, 1920, 1760}, '{5, 1280, 645, 1760}};
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      send_quads(quad_xy, want, beats);
      wait_idle(20000);

      // Seed 6 draws the records in arrival order first, as in degenerate.
      // Here h31 is zero in exact arithmetic and p31 ends on an exact tie,
      // its 25 significant bits at bits 37 down to 13 of the FMA window, so
      // only the trailing zero count keeps it from rounding up.
      quad_xy = '{'{3664, 2238, 988, 1025}, '{3238, 1137, 881, 474}, '{1160, 4691, 362, 2251}, '{3948, 5684, 1059, 2748}};
      send_quads(quad_xy, want, beats);
      wait_idle(20000);

      // Here p12 cancels down to a leading one at bit 12 of the window
      quad_xy = '{'{2978, 2675, 3112, 2452}, '{4857, 564, 4991, 341}, '{1472, 5119, 1606, 4896}, '{3515, 3698, 3649, 3475}};
      send_quads(quad_xy, want, beats);
      wait_idle(20000);

      // A vertical scale of 5 (VP = 5 Y - 3600 pixels) puts h22 in [4, 8),
      // where the prediction's shift is 7. Only a confirmed result loads the
      // prediction, so MIN_INLIERS is 4.
      cfg              = config_with_tag('h76);
      cfg.max_iter     = 4;
      cfg.min_inliers  = 4;
      cfg.seed         = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h76);
      quad_xy = '{'{3200, 14400, 3200, 14400}, '{3456, 14400, 3456, 14400}, '{3456, 14560, 3456, 15200}, '{3200, 14560, 3200, 15200}};
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      send_quads(quad_xy, want, beats);

      // The next frame repeats the current positions. Rows 6 and 7 hold the
      // stored records, and only the full h22 predicts them there.
      foreach (beats[n])
        repeated.push_back(make_beat(quad_xy[n][0], quad_xy[n][1], rng.flip(beats[n][255:0], 2)));
      want         = expect_none();
      want.records = 4;
      send(repeated, 0, 0, 1'b0, add_expect(want));
      wait_idle(20000);
    endtask

    // ---------------------------------------------------------------------------
    // registers
    // ---------------------------------------------------------------------------

    task automatic run_registers();
      fme_tb_scene scene;
      config_t     first_set;
      config_t     second_set;
      logic [31:0] value;
      logic [11:0] addr;
      bit          done;
      int          busy_frame;
      int          shown_count;
      int          shown_tag;

      power_up(1'b1);

      // Reset values, then the outputs of an idle slave
      check_all_regs();
      if (irq !== 1'b0)
        fail("irq high after reset");

      // Power-up defaults run the first frames without any APPLY
      probe();
      scene = new(rng, 1920.0, 1080.0, 100);
      scene.first(80);
      send(scene.frame, 0, 0, 1'b0, -1);
      scene.next(0.3, -1.0, 2.0, 10, 6, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(40000);
      check_last_status(1'b0, shown_tag);
      if (shown_tag != 0)
        fail("the first frames after power-up did not run on the defaults");

      // Write and read back in the next cycle, every writable register
      for (int pass = 0; pass < 3; pass++) begin
        for (addr = REG_CELL_RECIP; addr <= REG_CFG_TAG; addr += 4) begin
          op_write(addr, 32'(rng.next()));
          op_read(addr);
        end
        ahb_go();
      end
      op_write(REG_CTRL, 32'h2);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'h0);
      op_read(REG_CTRL);
      ahb_go();

      // Byte addresses and sizes are not decoded
      for (int n = 0; n < 4; n++) begin
        op_write(REG_SEED + 12'(n), 32'(rng.next()));
        ops_q[ops_q.size() - 1].size = 3'(n);
        op_read(REG_SEED + 12'(3 - n));
      end
      ahb_go();

      // Read-only and unused words ignore writes
      op_write(REG_ID, 32'hFFFF_FFFF);
      op_read(REG_ID);
      op_write(REG_STAT_FRAME, 32'hFFFF_FFFF);
      op_write(REG_STAT_LIST, 32'hFFFF_FFFF);
      op_write(REG_STAT_EST, 32'hFFFF_FFFF);
      op_write(12'h00C, 32'hFFFF_FFFF);
      op_read(12'h00C);
      op_write(12'h038, 32'h1234_5678);
      op_read(12'h038);
      op_write(12'h04C, 32'hFFFF_FFFF);
      op_read(12'h04C);
      op_write(12'h200, 32'hFFFF_FFFF);
      op_read(12'h200);
      op_write(12'hFFC, 32'hFFFF_FFFF);
      op_read(12'hFFC);
      op_write(REG_STATUS, 32'h0000_0001);
      op_read(REG_STATUS);
      ahb_go();
      if (ahb_read_q[ahb_read_q.size() - 1][1:0] != 2'b00 && ahb_read_q[ahb_read_q.size() - 1][0])
        fail("APPLY_PENDING set by a write to STATUS");
      check_status(1'b0, shown_count, shown_tag);
      check_all_regs();

      // Transfers that must not start: hready low, IDLE and BUSY, hsel low
      reg_read(REG_SEED, value);
      ahb_lock();
      @(posedge ahb_hclk);
      next_hsel   = 1'b1;
      next_haddr  = REG_SEED;
      next_htrans = 2'b10;
      next_hwrite = 1'b1;
      next_hready = 1'b0;
      @(posedge ahb_hclk);
      next_hwdata = ~value;
      next_htrans = 2'b00;
      next_hready = 1'b1;
      @(posedge ahb_hclk);
      next_hwdata = ~value;
      next_htrans = 2'b01;
      @(posedge ahb_hclk);
      next_hwdata = ~value;
      next_hsel   = 1'b0;
      next_htrans = 2'b10;
      @(posedge ahb_hclk);
      next_hwdata = ~value;
      next_htrans = 2'b00;
      next_hwrite = 1'b0;
      @(posedge ahb_hclk);
      ahb_busy = 1'b0;
      check_all_regs();

      // An APPLY while idle is acknowledged without keypoint traffic
      first_set               = config_with_tag('h81);
      first_set.max_iter      = 20;
      first_set.grow_interval = 2;
      first_set.seed          = 32'(rng.next());
      apply_config(first_set, 1'b1);
      set_core_tag('h81);

      // APPLY during a frame, and APPLY again while the first is pending
      scene.next(0.3, -1.0, 2.0, 40, 6, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_accepted(beats_accepted + 25, 4000);
      busy_frame = frames_started - 1;
      first_set      = random_config();
      first_set.tag  = 'h82;
      second_set     = random_config();
      second_set.tag = 'h83;
      apply_config(first_set, 1'b0);
      write_config(second_set);
      op_write(REG_CTRL, 32'h1);
      op_read(REG_STATUS);
      op_write(REG_CTRL, 32'h1);
      op_read(REG_STATUS);
      ahb_go();
      if (!ahb_read_q[0][0] || !ahb_read_q[1][0])
        fail("APPLY_PENDING cleared by a second APPLY");
      plan_tag(busy_frame + 1, 'h82);
      plan_tag(busy_frame + 2, 'h83);
      for (int frame = 0; frame < 3; frame++) begin
        scene.next(0.3, -1.0, 2.0, 40, 6, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_idle(80000);
      wait_apply_done(2000);
      check_status(1'b0, shown_count, shown_tag);
      if (shown_tag != 'h83)
        fail("the second configuration did not follow the first");

      // FRAME_DONE and irq
      reg_write(REG_STATUS, 32'h2);
      reg_write(REG_CTRL, 32'h0);
      scene.next(0.3, -1.0, 2.0, 10, 6, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(40000);
      wait_frame_done(400, done);
      if (!done)
        fail("FRAME_DONE not set after a frame");
      check_irq(1'b0);
      op_write(REG_CTRL, 32'h2);
      op_read(REG_CTRL);
      ahb_go();
      check_irq(1'b1);
      op_write(REG_STATUS, 32'h0);
      op_read(REG_STATUS);
      ahb_go();
      if (!ahb_read_q[0][1])
        fail("writing 0 cleared FRAME_DONE");
      check_irq(1'b1);
      op_write(REG_STATUS, 32'h2);
      op_read(REG_STATUS);
      ahb_go();
      if (ahb_read_q[0][1])
        fail("FRAME_DONE still set in the cycle after its clear");
      check_irq(1'b0);
    endtask

    // ---------------------------------------------------------------------------
    // stop_rule
    // ---------------------------------------------------------------------------

    // Matches in a translation: consistent records follow it, outliers sit
    // 20 to 45 pixels away with the partner still in their search group
    task automatic stop_scene(config_t cfg, int top_count, int consistent, int outliers, int expect_index);
      tb_point_t    previous[$];
      tb_point_t    current[$];
      tb_point_t    partner;
      tb_point_t    decoy;
      tb_point_t    point;
      logic [255:0] decoy_mask;
      int           cells[$];
      int           none[$];
      bit           with_decoy;
      real          angle;
      real          offset;

      pick_cells(top_count + consistent + outliers, none, cells);
      foreach (cells[n]) begin
        partner = cell_point(cells[n] % 16, cells[n] / 16, cfg, 0.3 + 0.4 * rng.uniform(), 0.3 + 0.4 * rng.uniform(), rng.desc());
        previous.push_back(partner);
        point   = partner;
        point.x = partner.x + 3.0;
        point.y = partner.y - 2.0;

        // Bin 0 without a decoy; bin 2 (best 20, second 64) with one
        with_decoy = top_count > 0 && n >= top_count;
        if (with_decoy) begin
          decoy_mask = rng.mask(44, '0);
          decoy      = partner;
          decoy.x    = partner.x + 6.0;
          decoy.y    = partner.y + 5.0;
          decoy.desc = partner.desc ^ decoy_mask;
          previous.push_back(decoy);
          point.desc = partner.desc ^ rng.mask(20, decoy_mask);
        end else
          point.desc = rng.flip(partner.desc, 4);

        if (n >= top_count + consistent) begin
          do begin
            angle   = 6.2831853 * rng.uniform();
            offset  = 20.0 + 25.0 * rng.uniform();
            point.x = partner.x + 3.0 + offset * $cos(angle);
            point.y = partner.y - 2.0 + offset * $sin(angle);
          end while (point.x < 1.0 || point.y < 1.0 || point.x > 1918.0 || point.y > 1078.0 ||
                     !in_group(point.x, point.y, partner.x, partner.y, cfg) ||
                     (with_decoy && !in_group(point.x, point.y, partner.x + 6.0, partner.y + 5.0, cfg)));
        end
        current.push_back(point);
      end
      shuffle(previous);
      shuffle(current);
      send_points(previous, 0, -1);
      send_points(current, 0, expect_index);
    endtask

    task automatic run_stop_rule();
      config_t       cfg;
      frame_expect_t want;
      bit            done;
      int            shown_count;
      int            shown_tag;

      power_up(1'b0);

      // N = 40, I = 16, eta = 0.01: the stop needs at least 230 hypotheses
      cfg               = config_with_tag('h91);
      cfg.max_iter      = 400;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h91);
      probe();
      want             = expect_none();
      want.records     = 40;
      want.min_inliers = 16;
      want.max_inliers = 16;
      want.stop_bound  = 1'b1;
      stall_limit      = 0;
      stop_scene(cfg, 0, 16, 24, add_expect(want));
      wait_idle(300000);
      check_last_status(1'b0, shown_tag);

      // Four records in bin 0, 36 in bin 2, growth every 50 draws: the full
      // list is first drawn at hypothesis 101, and only from there do draws
      // count toward the stop (26 with C = 0.5), so it stops at 126
      cfg                = config_with_tag('h92);
      cfg.max_iter       = 400;
      cfg.grow_interval  = 50;
      cfg.confidence     = 128;
      cfg.seed           = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h92);
      want             = expect_none();
      want.records     = 40;
      want.min_inliers = 16;
      want.max_inliers = 16;
      want.iterations  = 126;
      stop_scene(cfg, 4, 12, 24, add_expect(want));
      wait_idle(300000);
      check_last_status(1'b0, shown_tag);
    endtask

    // ---------------------------------------------------------------------------
    // recovery
    // ---------------------------------------------------------------------------

    task automatic run_recovery();
      fme_tb_scene   scene;
      config_t       cfg;
      frame_expect_t want;
      real           shifts[4];
      int            shown_count;
      int            shown_tag;

      power_up(1'b1);
      cfg               = config_with_tag('hA1);
      cfg.max_iter      = 32;
      cfg.grow_interval = 2;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('hA1);
      probe();
      stall_limit = estimate_bound(cfg) + 200;

      // A pan that speeds up moves the prediction 80 pixels a frame
      scene = new(rng, 1920.0, 1080.0, 200);
      scene.first(160);
      send(scene.frame, 0, 0, 1'b0, -1);
      shifts = '{80.0, 160.0, 240.0, 0.0};
      want             = expect_none();
      want.min_inliers = int'(cfg.min_inliers);
      foreach (shifts[n]) begin
        if (n == 3) begin
          // At rest: the prediction is 240 pixels off and almost nothing
          // matches, so the frame stays below MIN_INLIERS
          want             = expect_none();
          want.max_inliers = int'(cfg.min_inliers) - 1;
        end
        scene.next(0.0, shifts[n], 0.0, 60, 0, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, add_expect(want));
      end

      // The failed frame returned the prediction to the identity
      want               = expect_none();
      want.min_inliers   = int'(cfg.min_inliers);
      want.near_identity = 1'b1;
      for (int frame = 0; frame < 2; frame++) begin
        scene.next(0.0, 0.0, 0.0, 20, 6, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, add_expect(want));
      end
      wait_idle(200000);
      check_status(1'b0, shown_count, shown_tag);
    endtask

    // ---------------------------------------------------------------------------
    // cdc_sweep
    // ---------------------------------------------------------------------------

    int arrived_after_reset = 0;

    task automatic sweep_frame(fme_tb_scene scene);
      scene.next(0.2, 1.5, -1.0, 6, 4, 0.3, 8);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(40000);
    endtask

    task automatic run_cdc_sweep();
      fme_tb_scene scene;
      config_t     cfg;
      config_t     old_cfg;
      logic [31:0] status;
      bit          done;
      int          frame_count;
      int          start;
      int          shown_count;
      int          shown_tag;

      power_up(rng.below(2));
      next_tag = 'hB0;
      cfg = random_config();
      apply_config(cfg, 1'b1);
      set_core_tag(cfg.tag);
      probe();
      scene = new(rng, 1920.0, 1080.0, 48);
      scene.first(40);
      send(scene.frame, 0, 0, 1'b0, -1);
      sweep_frame(scene);

      // Fabric reset across a configuration transfer: the core runs on the old
      // set or the new one, learnt from STAT_FRAME, and the results must match
      for (int delay = 0; delay < 6; delay++) begin
        old_cfg = cfg;
        cfg     = random_config();
        write_config(cfg);
        reg_write(REG_CTRL, 32'h1);
        repeat (delay)
          @(posedge ahb_hclk);
        fabric_reset(4);
        wait_core(200);
        set_core_tag(-1);
        sweep_frame(scene);
        check_last_status(1'b1, shown_tag);
        if (shown_tag != int'(old_cfg.tag) && shown_tag != int'(cfg.tag))
          fail($sformatf("core runs on tag %04h, neither %04h nor %04h", shown_tag, old_cfg.tag, cfg.tag));
        $display("fabric reset %0d hclk after APPLY: the core runs on %s", delay,
                 shown_tag == int'(cfg.tag) ? "the new set" : "the old set");
        if (shown_tag != int'(cfg.tag))
          cfg = old_cfg;
        set_core_tag(shown_tag);
      end

      // Core reset across a configuration transfer: the core reloads the
      // holding copy, so it always runs on the new set
      for (int delay = 0; delay < 6; delay++) begin
        cfg = random_config();
        write_config(cfg);
        reg_write(REG_CTRL, 32'h1);
        wait_core(delay);
        core_reset_pulse(4);
        set_core_tag(cfg.tag);
        sweep_frame(scene);
        sweep_frame(scene);
        wait_apply_done(2000);
        check_last_status(1'b0, shown_tag);
      end

      // Core reset across a status transfer: the snapshot arrives whole or not
      // at all
      for (int delay = 0; delay < 6; delay++) begin
        reg_write(REG_STATUS, 32'h2);
        start = frames_delivered;
        scene.next(0.2, 1.5, -1.0, 6, 4, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_delivered(start + 1, 40000);
        frame_count = all_frames[all_frames.size() - 1].count;
        wait_core(delay);
        core_reset_pulse(4);
        set_core_tag(cfg.tag);
        wait_core(300);
        reg_read(REG_STATUS, status);
        check_status(1'b0, shown_count, shown_tag);
        if (status[1]) begin
          arrived_after_reset++;
          if (shown_count != frame_count)
            fail("FRAME_DONE set without the last frame's snapshot");
        end
        sweep_frame(scene);
        sweep_frame(scene);
      end

      // Fabric reset across a status transfer: STAT reads 0 or the whole
      // snapshot, and the next one arrives normally
      for (int delay = 0; delay < 6; delay++) begin
        start = frames_delivered;
        scene.next(0.2, 1.5, -1.0, 6, 4, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_delivered(start + 1, 40000);
        frame_count = all_frames[all_frames.size() - 1].count;
        repeat (delay)
          @(posedge ahb_hclk);
        fabric_reset(4);
        wait_core(300);
        reg_read(REG_STATUS, status);
        check_status(1'b0, shown_count, shown_tag);
        if (status[1]) begin
          arrived_after_reset++;
          if (shown_count != frame_count)
            fail("FRAME_DONE set without the last frame's snapshot");
        end else if (shown_count != 0)
          fail("STAT holds a snapshot without FRAME_DONE after a fabric reset");
        sweep_frame(scene);
        check_last_status(1'b0, shown_tag);
      end
      $display("snapshots that arrived across a reset: %0d of 12", arrived_after_reset);

      // Registers written while an APPLY is pending with hom_ready low: the
      // core takes the set as it was at the APPLY
      ready_mode = READY_LOW;
      start      = frames_completed;
      for (int frame = 0; frame < 2; frame++) begin
        scene.next(0.2, 1.5, -1.0, 6, 4, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_completed(start + 2, 40000);
      cfg = random_config();
      apply_config(cfg, 1'b0);
      old_cfg = random_config();
      for (int addr = 'h10; addr <= 'h34; addr += 4) begin
        op_write(12'(addr), reg_of_config(old_cfg, 12'(addr)));
        op_read(12'(addr));
        op_read(REG_STATUS);
      end
      ahb_go();
      for (int n = 1; n < ahb_read_q.size(); n += 2)
        if (!ahb_read_q[n][0])
          fail("APPLY_PENDING cleared while the core holds the list");
      wait_core(500);
      reg_read(REG_STATUS, status);
      if (!status[0])
        fail("APPLY_PENDING cleared with the output held");
      plan_tag(frames_started + 0, cfg.tag);
      for (int frame = 0; frame < 2; frame++) begin
        scene.next(0.2, 1.5, -1.0, 6, 4, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
      end
      wait_core(50);
      ready_mode = READY_HIGH;
      wait_idle(60000);
      wait_apply_done(2000);
      check_last_status(1'b0, shown_tag);
    endtask

    // -------------------------------------------------------------------------
    // random_configs
    // -------------------------------------------------------------------------

    // Image sizes and cell reciprocals that cover the grid
    function automatic config_t wide_random_config(int width, int height);
      config_t cfg;
      logic [31:0] den_choices[7];
      logic [31:0] w_choices[6];

      // Zero, subnormal, negative and NaN bounds among ordinary ones
      den_choices       = '{32'h3F80_0000, 32'h3E80_0000, 32'h4180_0000, 32'h0000_0000, 32'h0000_0001,
                            32'hBF80_0000, 32'h7FC0_0000};
      w_choices         = '{32'h3F00_0000, 32'h3DCC_CCCD, 32'h3F66_6666, 32'h8000_0000, 32'hBF00_0000,
                            32'h7FC0_0000};
      cfg               = random_config();
      cfg.image_w       = 13'(width);
      cfg.image_h       = 13'(height);
      cfg.recip_x       = 16'($rtoi(65536.0 * 16.0 / real'(width) + 0.5));
      cfg.recip_y       = 16'($rtoi(65536.0 * 8.0 / real'(height) + 0.5));
      cfg.ratio         = 8'(rng.range(160, 240));
      cfg.max_dist      = 9'(rng.range(40, 120));
      cfg.tolerance     = 12'(rng.range('h100, 'h600));
      cfg.max_iter      = 10'(rng.range(0, 12));
      cfg.grow_interval = 8'(rng.range(0, 4));
      cfg.confidence    = 12'(rng.range(64, 2000));
      cfg.min_inliers   = 10'(rng.chance(30) ? rng.range(256, 700) : rng.range(0, 60));
      cfg.seed          = rng.chance(20) ? 32'd0 : 32'(rng.next());
      cfg.den_min       = den_choices[rng.below(7)];
      cfg.w_min         = w_choices[rng.below(6)];
      return cfg;
    endfunction

    task automatic run_random_configs();
      fme_tb_scene scene;
      config_t     cfg;
      int          sizes[3][2];
      int          pick;
      int          shown_tag;
      real         shift_x;
      real         shift_y;
      real         angle;

      power_up(rng.below(2));
      next_tag = 'hC0;
      probe();
      sizes = '{'{1920, 1080}, '{1280, 720}, '{640, 480}};
      for (int round = 0; round < 8; round++) begin
        pick = rng.below(3);
        cfg  = wide_random_config(sizes[pick][0], sizes[pick][1]);
        apply_config(cfg, 1'b1);
        set_core_tag(cfg.tag);
        src_gap_percent   = rng.chance(50) ? 20 : 0;
        src_gap_max       = 5;
        ready_mode        = rng.chance(50) ? READY_RANDOM : READY_HIGH;
        ready_low_percent = 40;
        scene = new(rng, real'(sizes[pick][0]), real'(sizes[pick][1]), 90);
        scene.first(70);
        send(scene.frame, 0, 0, 1'b0, -1);

        // A steady pan of up to 0.6 cells a frame makes the prediction matter
        angle   = 0.5 * rng.uniform() - 0.25;
        shift_x = (1.2 * rng.uniform() - 0.6) * real'(sizes[pick][0]) / 16.0;
        shift_y = (1.2 * rng.uniform() - 0.6) * real'(sizes[pick][1]) / 8.0;
        for (int frame = 0; frame < 3; frame++) begin
          scene.next(angle, shift_x, shift_y, 20, 10, 0.5, rng.range(2, 12));
          send(scene.frame, 0, 0, 1'b0, -1);
        end
        wait_idle(60000);
        ready_mode = READY_HIGH;
        check_last_status(1'b0, shown_tag);
      end
    endtask

    // -------------------------------------------------------------------------
    // list_drop
    // -------------------------------------------------------------------------

    config_t      drop_cfg;
    tb_point_t    drop_partners[$];
    logic [255:0] drop_decoys[$];

    // Partner and decoy pairs in 16 cells. Their descriptors are new, so the
    // frame matches nothing and the next one is predicted at the identity.
    task automatic send_drop_pairs();
      tb_point_t previous[$];
      tb_point_t partner;
      tb_point_t decoy;
      int        cells[$];
      int        none[$];

      drop_partners.delete();
      drop_decoys.delete();
      pick_cells(16, none, cells);
      foreach (cells[n]) begin
        partner = cell_point(cells[n] % 16, cells[n] / 16, drop_cfg, 0.3 + 0.3 * rng.uniform(),
                             0.3 + 0.3 * rng.uniform(), rng.desc());
        drop_decoys.push_back(rng.mask(8, '0));
        decoy      = partner;
        decoy.x    = partner.x + 6.0;
        decoy.y    = partner.y + 5.0;
        decoy.desc = partner.desc ^ drop_decoys[n];
        drop_partners.push_back(partner);
        previous.push_back(partner);
        previous.push_back(decoy);
      end
      shuffle(previous);
      send_points(previous, 0, -1);
    endtask

    // A query 60 bits from its partner and 68 from the decoy has the ratio
    // 0.88, which passes the limit of 250 / 256 and falls in bin 7. That bin
    // holds 64 records and every further one is dropped.
    function automatic void send_drop_queries(int count);
      tb_point_t     current[$];
      tb_point_t     point;
      frame_expect_t want;
      int            pick;

      for (int n = 0; n < count; n++) begin
        pick       = rng.below(drop_partners.size());
        point      = drop_partners[pick];
        point.x    = point.x + 20.0 * rng.uniform() - 10.0;
        point.y    = point.y + 20.0 * rng.uniform() - 10.0;
        point.desc = point.desc ^ rng.mask(60, drop_decoys[pick]);
        current.push_back(point);
      end
      want         = expect_none();
      want.records = (count > 64) ? 64 : count;
      want.dropped = (count > 64) ? count - 64 : 0;
      send_points(current, 0, add_expect(want));
    endfunction

    // A pair frame, then the query frame. Both status bits are cleared once
    // the pair frame's snapshot is in, so only the query frame's snapshot can
    // set them again.
    task automatic drop_frame(int queries);
      logic [31:0] status;
      int          shown_tag;

      send_drop_pairs();
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);
      reg_read(REG_STATUS, status);
      if (!status[1])
        fail("FRAME_DONE not set by the snapshot of a frame without drops");
      reg_write(REG_STATUS, 32'h6);
      list_drop_known(1'b0);
      send_drop_queries(queries);
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);
    endtask

    // The pair frame's result is held in the output register with hom_ready
    // low, so the query frame's result waits behind it. Raising hom_ready
    // lets the query frame's snapshot out a fixed time later, which places
    // the accesses of a sweep on known edges around its arrival.
    task automatic drop_frame_held(int queries);
      logic [31:0] status;
      logic [31:0] frame_word;
      longint      start;
      int          pair_count;

      reg_write(REG_STATUS, 32'h6);
      ready_mode = READY_LOW;
      send_drop_pairs();
      send_drop_queries(queries);
      wait_completed(frames_completed + 2, 20000);
      pair_count = all_frames[all_frames.size() - 2].count;
      start      = cycle;
      do
        reg_read(REG_STAT_FRAME, frame_word);
      while (int'(frame_word[15:0]) != pair_count && cycle - start < 800);
      reg_read(REG_STATUS, status);
      if (int'(frame_word[15:0]) != pair_count || !status[1] || status[2])
        fail($sformatf("STATUS %08h after the snapshot of a frame without drops", status));
      reg_write(REG_STATUS, 32'h6);
      wait_core(estimate_bound(drop_cfg));
    endtask

    // The queued transfers, with hom_ready raised after the given number of
    // fabric edges so that the held snapshot arrives inside the burst
    task automatic go_and_release(int delay);
      fork
        ahb_go();
        begin
          repeat (delay)
            @(posedge ahb_hclk);
          ready_mode = READY_HIGH;
        end
      join
    endtask

    // With the last snapshot in, LIST_DROP must follow FRAME_DONE, because the
    // two were cleared together and only the query frame can set them
    task automatic drop_settle(bit dropped);
      logic [31:0] status;
      int          shown_tag;

      wait_idle(20000);
      check_last_status(1'b0, shown_tag);
      reg_read(REG_STATUS, status);
      if (status[2] !== (status[1] & dropped))
        fail($sformatf("STATUS %08h after a query frame, %0b for its drops", status, dropped));
      reg_write(REG_STATUS, 32'h6);
      list_drop_known(1'b0);
    endtask

    // irq for each setting of the two enables
    task automatic drop_irq_table(bit frame_done, bit list_drop);
      logic [1:0] enables;

      for (int n = 0; n < 4; n++) begin
        enables = 2'(n);
        reg_write(REG_CTRL, {29'd0, enables, 1'b0});
        check_irq((frame_done & enables[0]) | (list_drop & enables[1]));
      end
    endtask

    // A read burst across a core reset, so that one address phase falls in
    // the first fabric cycle after the pin rises
    task automatic reads_across_core_reset(int pairs, int delay);
      for (int n = 0; n < pairs; n++) begin
        op_read(REG_STATUS);
        op_read(REG_CTRL);
      end
      fork
        begin
          wait_core(delay);
          core_reset_pulse(4);
        end
        ahb_go();
      join
      set_core_tag(int'(drop_cfg.tag));
    endtask

    task automatic run_list_drop();
      logic [31:0] status;
      logic [31:0] first;
      logic [31:0] second;
      logic [3:0]  old_ctrl;
      logic [3:0]  new_ctrl;
      bit          read_ctrl;
      bit          early;
      bit          met;
      int          hits;
      int          attempt;
      int          arrived;
      int          frame_count;
      int          shown_count;
      int          shown_tag;

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b0);
        probe();
      end
      drop_cfg               = config_with_tag('hD1);
      drop_cfg.ratio         = 250;
      drop_cfg.max_iter      = 2;
      drop_cfg.grow_interval = 1;
      drop_cfg.seed          = 32'(rng.next());
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_STATUS, 32'h6);
      apply_config(drop_cfg, 1'b1);
      set_core_tag('hD1);

      // DROP_IRQ_EN alone and beside IRQ_EN, read in the next cycle and later
      op_write(REG_CTRL, 32'h4);
      op_read(REG_CTRL);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'h6);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'h2);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'hFFFF_FFFC);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'hFFFF_FFFA);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'h0);
      op_read(REG_CTRL);
      ahb_go();

      // LIST_DROP set by a snapshot with dropped records
      drop_frame(70);
      list_drop_known(1'b1);
      reg_read(REG_STATUS, status);
      if (!status[1])
        fail("FRAME_DONE not set by the overflow frame");
      drop_irq_table(1'b1, 1'b1);

      // A later snapshot without drops leaves LIST_DROP set
      send_drop_pairs();
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);
      reg_read(REG_STATUS, status);
      if (!status[2])
        fail("LIST_DROP cleared by a snapshot without drops");

      // Writes of 0, and of 1 to the other bits, leave LIST_DROP set
      op_write(REG_STATUS, 32'h0);
      op_read(REG_STATUS);
      op_write(REG_STATUS, 32'hFFFF_FFFB);
      op_read(REG_STATUS);
      ahb_go();
      if (!ahb_read_q[0][1] || ahb_read_q[1][1])
        fail($sformatf("FRAME_DONE reads %0b after a write of 0 and %0b after its clear", ahb_read_q[0][1],
                       ahb_read_q[1][1]));
      drop_irq_table(1'b0, 1'b1);

      // Write 1 to clear, then a snapshot without drops
      op_write(REG_STATUS, 32'h4);
      op_read(REG_STATUS);
      ahb_go();
      drop_irq_table(1'b0, 1'b0);
      drop_frame(40);
      reg_read(REG_STATUS, status);
      if (!status[1])
        fail("FRAME_DONE not set by a frame without drops");
      drop_irq_table(1'b1, 1'b0);
      reg_write(REG_STATUS, 32'h6);

      // A clear of both bits on every other edge while the snapshot arrives.
      // A read that shows FRAME_DONE saw the snapshot on its own edge, which
      // is the edge of the clear. A snapshot with drops wins over the clear,
      // and one without drops leaves LIST_DROP clear.
      reg_write(REG_CTRL, 32'h4);
      for (int dropped = 1; dropped >= 0; dropped--) begin
        hits = 0;
        for (attempt = 0; attempt < 6; attempt++) begin
          drop_frame_held(dropped ? 70 : 40);
          for (int n = 0; n < 6; n++) begin
            op_write(REG_STATUS, 32'h6);
            op_read(REG_STATUS);
          end
          go_and_release(attempt);
          foreach (ahb_read_q[n]) begin
            if (ahb_read_q[n][2] !== (ahb_read_q[n][1] & dropped[0]))
              fail($sformatf("STATUS %08h on the edge of a clear of LIST_DROP and FRAME_DONE", ahb_read_q[n]));
            if (ahb_read_q[n][1])
              hits++;
          end
          drop_settle(dropped[0]);
        end
        $display("snapshots on the edge of a LIST_DROP clear: %0d of 6, %0b for their drops", hits, dropped[0]);
        if (hits == 0)
          fail("no snapshot arrived on the edge of a LIST_DROP clear");
      end

      // A CTRL write that sets or clears DROP_IRQ_EN on the edge at which the
      // snapshot sets LIST_DROP, then a read of STATUS or CTRL. IRQ_EN is set
      // before the write, so irq on the edge of the status clear shows a
      // snapshot one edge early. The collision is met when FRAME_DONE, or irq
      // for a CTRL read, is first seen on the CTRL write's data edge.
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0:       {old_ctrl, new_ctrl, read_ctrl} = {4'h2, 4'h4, 1'b0};
          1:       {old_ctrl, new_ctrl, read_ctrl} = {4'h6, 4'h0, 1'b0};
          2:       {old_ctrl, new_ctrl, read_ctrl} = {4'h2, 4'h4, 1'b1};
          default: {old_ctrl, new_ctrl, read_ctrl} = {4'h6, 4'h2, 1'b1};
        endcase
        hits = 0;
        for (attempt = 0; attempt < 20 && hits == 0; attempt++) begin
          reg_write(REG_CTRL, 32'(old_ctrl));
          drop_frame_held(70);
          for (int group = 0; group < 3; group++) begin
            op_write(REG_CTRL, 32'(old_ctrl));
            op_write(REG_STATUS, 32'h6);
            op_write(REG_CTRL, 32'(new_ctrl));
            op_read(read_ctrl ? REG_CTRL : REG_STATUS);
            op_read(REG_STATUS);
          end

          // The second round starts one core cycle later, which moves the
          // fabric edges against the core's
          wait_core(attempt / 10);
          go_and_release(attempt % 10);
          for (int group = 0; group < 3; group++) begin
            early  = ahb_irq_q[5 * group + 2];
            first  = ahb_read_q[2 * group];
            second = ahb_read_q[2 * group + 1];
            met    = !early && (read_ctrl ? ahb_irq_q[5 * group + 3] : first[1]);
            if (!met)
              continue;
            hits++;
            if (!read_ctrl && (!first[2] || ahb_irq_q[5 * group + 3] !== new_ctrl[2] ||
                               ahb_irq_q[5 * group + 4] !== new_ctrl[2]))
              fail($sformatf("CTRL %0h on a LIST_DROP set: STATUS %08h, irq %0b then %0b", new_ctrl, first,
                             ahb_irq_q[5 * group + 3], ahb_irq_q[5 * group + 4]));
            if (read_ctrl && (second[2:1] != 2'b11 || ahb_irq_q[5 * group + 4] !== 1'b1))
              fail($sformatf("CTRL %0h on a LIST_DROP set: CTRL %08h, STATUS %08h, irq %0b", new_ctrl, first, second,
                             ahb_irq_q[5 * group + 4]));
          end
          drop_settle(1'b1);
        end
        if (hits == 0)
          fail($sformatf("CTRL %0h never met a LIST_DROP set", new_ctrl));
        else if (read_ctrl)
          $display("CTRL %0h met a LIST_DROP set on attempt %0d, CTRL read next", new_ctrl, attempt);
        else
          $display("CTRL %0h met a LIST_DROP set on attempt %0d, STATUS read next", new_ctrl, attempt);
      end

      // Core reset alone with a snapshot in flight: the snapshot arrives whole
      // or not at all, and the fabric registers keep their values
      reg_write(REG_CTRL, 32'h4);
      arrived = 0;
      for (int delay = 0; delay < 14; delay += 2) begin
        drop_frame_held(70);
        ready_mode = READY_HIGH;
        reads_across_core_reset(10, delay);
        for (int n = 0; n < ahb_read_q.size(); n += 2)
          if (ahb_read_q[n][2] !== ahb_read_q[n][1])
            fail($sformatf("STATUS %08h across a core reset", ahb_read_q[n]));
        wait_idle(20000);
        frame_count = all_frames[all_frames.size() - 1].count;
        wait_core(300);
        reg_read(REG_STATUS, status);
        check_status(1'b0, shown_count, shown_tag);
        if (status[2] !== status[1])
          fail($sformatf("STATUS %08h after a core reset", status));
        if (status[1]) begin
          arrived++;
          if (shown_count != frame_count)
            fail("LIST_DROP set without the overflow frame's snapshot");
        end
        reg_write(REG_STATUS, 32'h6);
        list_drop_known(1'b0);
      end
      $display("overflow snapshots that arrived across a core reset: %0d of 7", arrived);

      // Core reset alone in mid-frame with LIST_DROP and DROP_IRQ_EN set: irq
      // stays high throughout
      drop_frame(70);
      list_drop_known(1'b1);
      reg_write(REG_STATUS, 32'h2);
      check_irq(1'b1);
      send_drop_pairs();
      wait_accepted(beats_accepted + 10, 4000);
      reads_across_core_reset(10, 0);
      foreach (ahb_irq_q[n])
        if (ahb_irq_q[n] !== 1'b1)
          fail("irq fell during a core reset with LIST_DROP and DROP_IRQ_EN set");
      wait_idle(20000);
      check_irq(1'b1);

      // Fabric reset alone with a snapshot in flight: both bits and irq clear,
      // and LIST_DROP is set again only by a snapshot that arrives afterwards
      arrived = 0;
      for (int delay = 0; delay < 7; delay++) begin
        reg_write(REG_CTRL, 32'h6);
        drop_frame_held(70);
        ready_mode = READY_HIGH;
        repeat (delay)
          @(posedge ahb_hclk);
        op_read(REG_STATUS);
        op_read(REG_CTRL);
        op_read(REG_STATUS);
        fabric_reset_then_go(4);
        if (ahb_read_q[0][2] !== ahb_read_q[0][1] || ahb_read_q[2][2] !== ahb_read_q[2][1])
          fail($sformatf("STATUS %08h then %08h after a fabric reset", ahb_read_q[0], ahb_read_q[2]));
        wait_idle(20000);
        frame_count = all_frames[all_frames.size() - 1].count;
        wait_core(300);
        reg_read(REG_STATUS, status);
        check_status(1'b0, shown_count, shown_tag);
        if (status[2] !== status[1])
          fail($sformatf("STATUS %08h after a fabric reset", status));
        if (status[1]) begin
          arrived++;
          if (shown_count != frame_count)
            fail("LIST_DROP set without the overflow frame's snapshot");
        end else if (shown_count != 0)
          fail("STAT holds a snapshot without FRAME_DONE after a fabric reset");
        reg_write(REG_STATUS, 32'h6);
        list_drop_known(1'b0);
      end
      $display("overflow snapshots that arrived after a fabric reset: %0d of 7", arrived);

      // Fabric reset alone in mid-frame with LIST_DROP and DROP_IRQ_EN set
      reg_write(REG_CTRL, 32'h6);
      drop_frame(70);
      list_drop_known(1'b1);
      check_irq(1'b1);
      send_drop_pairs();
      wait_accepted(beats_accepted + 10, 4000);
      op_read(REG_STATUS);
      op_read(REG_CTRL);
      op_write(REG_CTRL, 32'h4);
      op_read(REG_CTRL);
      op_read(REG_STATUS);
      fabric_reset_then_go(4);
      check_irq(1'b0);
      wait_idle(20000);
      check_all_regs();
    endtask

    // -------------------------------------------------------------------------
    // scorer_edges
    // -------------------------------------------------------------------------

    // Records are {X, Y, UP, VP} in raw u12.4. A decoy 5 by 3 pixels from
    // the partner, on bits that the query leaves alone, sets the second
    // distance and so the bin.
    task automatic send_records(int records[$][4], int query_flips[$], int decoy_flips[$], frame_expect_t want);
      logic [287:0] previous[$];
      logic [287:0] current[$];
      logic [255:0] partner;
      logic [255:0] decoy;
      foreach (records[n]) begin
        partner = rng.desc();
        decoy   = '0;
        previous.push_back(make_beat(records[n][2], records[n][3], partner));
        if (decoy_flips[n] > 0) begin
          decoy = rng.mask(decoy_flips[n], '0);
          previous.push_back(make_beat(records[n][2] + 80, records[n][3] + 48, partner ^ decoy));
        end
        current.push_back(make_beat(records[n][0], records[n][1], partner ^ rng.mask(query_flips[n], decoy)));
      end
      send(previous, 0, 0, 1'b0, -1);
      send(current, 0, 0, 1'b0, add_expect(want));
      wait_idle(20000);
    endtask

    function automatic config_t edge_config(int tag, int recip);
      config_t cfg;
      cfg          = config_with_tag(tag);
      cfg.recip_x  = 16'(recip);
      cfg.recip_y  = 16'(recip);
      cfg.den_min  = 32'h0000_0000;
      cfg.max_iter = 1;
      cfg.seed     = 32'(rng.next());
      return cfg;
    endfunction

    task automatic run_scorer_edges();
      config_t       cfg;
      frame_expect_t want;
      int            records[$][4];
      int            shown_tag;

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end

      // h31 = 2, so the hypothesis is rejected by saturation. An h31 of 1.0
      // or more leaves the P format on its exponent alone. Cells of 4096
      // pixels put every point in one search group.
      cfg = edge_config('hE1, 16);
      apply_config(cfg, 1'b1);
      set_core_tag('hE1);
      stall_limit = estimate_bound(cfg) + 200;
      records = '{'{0, 0, 32768, 32768}, '{0, 16384, 32768, 49152}, '{256, 0, 1001, 993}, '{256, 16384, 1001, 1489}};
      want          = expect_none();
      want.records  = 4;
      want.identity = 1'b1;
      send_records(records, '{3, 3, 3, 3}, '{0, 0, 0, 0}, want);

      // H = [-1 0 2048; 0 -1 2048; -1/1024 0 1] is exact in both formats.
      // The first record lies behind the horizon (W = -2) but projects
      // exactly onto its partner, so with a tolerance of 0 only W > 0
      // makes it an outlier.
      cfg           = edge_config('hE2, 16);
      cfg.tolerance = 0;
      cfg.w_min     = 32'hFF80_0000;
      apply_config(cfg, 1'b1);
      set_core_tag('hE2);
      records = '{'{49152, 49152, 8192, 8192}, '{0, 0, 32768, 32768}, '{8192, 16384, 49152, 32768}, '{0, 16384, 32768, 16384}};
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 3;
      want.max_inliers = 3;
      send_records(records, '{3, 3, 3, 3}, '{0, 0, 0, 0}, want);

      // An exact shift by (3, -2) pixels from the four records of bin 0.
      // The fifth record, in bin 1, is half a pixel off in y with a
      // tolerance of half a pixel, so EV equals T.
      cfg           = edge_config('hE3, 256);
      cfg.tolerance = 128;
      apply_config(cfg, 1'b1);
      set_core_tag('hE3);
      records = '{'{5120, 5120, 5168, 5088}, '{9216, 5120, 9264, 5088}, '{9216, 9216, 9264, 9184},
                  '{5120, 9216, 5168, 9184}, '{13312, 5120, 13360, 5080}};
      want             = expect_none();
      want.records     = 5;
      want.min_inliers = 5;
      send_records(records, '{3, 3, 3, 3, 10}, '{0, 0, 0, 0, 50}, want);

      // The same shift with every record in bin 6 (best 40, second 50)
      cfg       = edge_config('hE4, 256);
      cfg.ratio = 230;
      apply_config(cfg, 1'b1);
      set_core_tag('hE4);
      void'(records.pop_back());
      want             = expect_none();
      want.records     = 4;
      want.min_inliers = 4;
      send_records(records, '{40, 40, 40, 40}, '{10, 10, 10, 10}, want);
      check_last_status(1'b0, shown_tag);
    endtask

    // -------------------------------------------------------------------------
    // long_stop
    // -------------------------------------------------------------------------

    task automatic run_long_stop();
      config_t       cfg;
      frame_expect_t want;
      int            shown_tag;

      if (!next_hresetn) begin
        power_up(1'b0);
        probe();
      end

      // The second stop_rule scene with C = 823: K reaches 162, and the
      // stop comes, at hypothesis 262. Draws past the 256th must keep the
      // whole list as their top set.
      cfg               = config_with_tag('h93);
      cfg.max_iter      = 400;
      cfg.grow_interval = 50;
      cfg.confidence    = 823;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h93);
      stall_limit      = estimate_bound(cfg) + 200;
      want             = expect_none();
      want.records     = 40;
      want.min_inliers = 16;
      want.max_inliers = 16;
      want.iterations  = 262;
      stop_scene(cfg, 4, 12, 24, add_expect(want));
      wait_idle(300000);
      check_last_status(1'b0, shown_tag);
    endtask

    // -------------------------------------------------------------------------
    // core_reset_hold
    // -------------------------------------------------------------------------

    // Core resets of several lengths with beats waiting. The core's request
    // for its configuration is raised throughout a reset, and the fabric must
    // answer it only after the release, which the check on kp_tready at each
    // core edge holds.
    task automatic run_core_reset_hold();
      fme_tb_scene scene;
      config_t     cfg;
      int          lengths[4];
      int          shown_tag;

      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end
      cfg               = config_with_tag('hF1);
      cfg.max_iter      = 8;
      cfg.grow_interval = 2;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('hF1);
      scene = new(rng, 1920.0, 1080.0, 40);
      scene.first(30);
      send(scene.frame, 0, 0, 1'b0, -1);
      wait_idle(20000);

      lengths = '{12, 30, 64, 9 + rng.below(8)};
      foreach (lengths[n]) begin
        scene.next(0.1, 1.0, -1.0, 4, 2, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_accepted(beats_accepted + 5 + rng.below(10), 4000);
        ready_bound_armed = 1'b1;
        core_reset_pulse(lengths[n]);
        set_core_tag('hF1);
        wait_idle(20000);
        ready_bound_armed = 1'b0;
        if (ready_after_release < 0.0)
          fail("kp_tready never rose after a long core reset");
        $display("core reset of %0d cycles: kp_tready rose %0.3f ns after the release", lengths[n],
                 ready_after_release);
        scene.next(0.1, 1.0, -1.0, 4, 2, 0.3, 8);
        send(scene.frame, 0, 0, 1'b0, -1);
        wait_idle(20000);
      end
      check_last_status(1'b0, shown_tag);
      if (shown_tag != 'hF1)
        fail("the core did not reload its configuration after the long resets");
    endtask

    // -------------------------------------------------------------------------
    // cell_edges
    // -------------------------------------------------------------------------

    // First position step, in 1/16 pixel, inside a cell of one axis
    function automatic int first_step(int index, logic [15:0] recip);
      return int'((longint'(index) * 1048576 + longint'(recip) - 1) / longint'(recip));
    endfunction

    function automatic int cell_step(int index, real fraction, logic [15:0] recip);
      return $rtoi((real'(index) + fraction) * 1048576.0 / real'(recip));
    endfunction

    function automatic tb_point_t point_at(int x16, int y16, logic [255:0] desc);
      tb_point_t point;
      point.x    = real'(x16) / 16.0;
      point.y    = real'(y16) / 16.0;
      point.desc = desc;
      return point;
    endfunction

    function automatic longint floor_div(longint value, longint divisor);
      longint quotient;
      quotient = value / divisor;
      if (value % divisor != 0 && ((value < 0) != (divisor < 0)))
        quotient--;
      return quotient;
    endfunction

    function automatic bit identity_predicted();
      int a11, a12, a21, a22, b1, b2;
      model.prediction(a11, a12, a21, a22, b1, b2);
      return a11 == 16384 && a12 == 0 && a21 == 0 && a22 == 16384 && b1 == 0 && b2 == 0;
    endfunction

    // Search group of a keypoint under the prediction that the model holds
    function automatic void predicted_group(int x16, int y16, config_t cfg, output int gcol, output int grow);
      int     a11, a12, a21, a22, b1, b2;
      longint xp;
      longint yp;
      model.prediction(a11, a12, a21, a22, b1, b2);
      xp = ((longint'(a11) * x16 + longint'(a12) * y16 + 8192) >>> 14) + b1;
      yp = ((longint'(a21) * x16 + longint'(a22) * y16 + 8192) >>> 14) + b2;
      search_group(int'(xp), int'(yp), cfg, gcol, grow);
    endfunction

    // A query whose prediction on one axis falls on the last position step
    // before the nearest corner reaches index corner (late = 0), or on the
    // first step after it (late = 1), as near the rounding point as a scan of
    // 1025 positions finds, with cell (col, row) in its group
    function automatic bit edge_query(int axis, bit late, int corner, int col, int row, config_t cfg,
                                      output int qx16, output int qy16, output int gap);
      int          a11, a12, a21, a22, b1, b2;
      int          gcol;
      int          grow;
      logic [15:0] recip;
      longint      own_coef;
      longint      cross_coef;
      longint      boundary;
      longint      start;
      longint      own;
      longint      value;
      longint      distance;
      real         det;
      real         px;
      real         py;
      real         x0;
      real         y0;
      bit          found;

      model.prediction(a11, a12, a21, a22, b1, b2);
      recip      = (axis == 0) ? cfg.recip_x : cfg.recip_y;
      own_coef   = (axis == 0) ? a11 : a22;
      cross_coef = (axis == 0) ? a12 : a21;
      boundary   = (longint'(corner) * 1048576 - 524288 + longint'(recip) - 1) / longint'(recip);

      // Inverse of the prediction at the boundary and the middle of the other cell
      px  = (axis == 0) ? real'(boundary) : real'(cell_step(col, 0.5, cfg.recip_x));
      py  = (axis == 1) ? real'(boundary) : real'(cell_step(row, 0.5, cfg.recip_y));
      det = real'(a11) * real'(a22) - real'(a12) * real'(a21);
      x0  = 16384.0 * (real'(a22) * (px - b1) - real'(a12) * (py - b2)) / det;
      y0  = 16384.0 * (real'(a11) * (py - b2) - real'(a21) * (px - b1)) / det;

      // The sums are compared with the rounding point ahead of the shift
      boundary = (boundary - longint'((axis == 0) ? b1 : b2)) * 16384 - 8192;
      start = longint'($rtoi((axis == 0) ? y0 : x0)) - 512;
      found = 1'b0;
      gap   = 16384;
      for (longint position = start; position <= start + 1024; position++) begin
        if (late)
          own = -floor_div(cross_coef * position - boundary, own_coef);
        else
          own = floor_div(boundary - 1 - cross_coef * position, own_coef);
        value    = own_coef * own + cross_coef * position;
        distance = late ? value - boundary : boundary - value;
        if (position < 0 || position > 65535 || own < 0 || own > 65535 || distance >= longint'(gap))
          continue;
        if (axis == 0)
          predicted_group(int'(own), int'(position), cfg, gcol, grow);
        else
          predicted_group(int'(position), int'(own), cfg, gcol, grow);
        if (col < gcol || col > gcol + 1 || row < grow || row > grow + 1)
          continue;
        found = 1'b1;
        gap   = int'(distance);
        qx16  = (axis == 0) ? int'(own) : int'(position);
        qy16  = (axis == 0) ? int'(position) : int'(own);
      end
      return found;
    endfunction

    task automatic run_cell_edges();
      config_t       cfg;
      tb_point_t     stored[$];
      tb_point_t     queries[$];
      tb_point_t     tracked[$];
      tb_point_t     point;
      frame_expect_t want;
      logic [255:0]  desc;
      real           angle;
      int            boundary;
      int            x16;
      int            y16;
      int            bank;
      int            col;
      int            row;
      int            axis[$];
      bit            late[$];
      int            corner[$];
      int            qx16;
      int            qy16;
      int            gap;
      int            gap_max;
      int            shown_tag;

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end

      // The default cell width hides a carry error of the split own-cell
      // product at every column boundary, so the columns here are 64 pixels
      // wide.
      cfg               = config_with_tag('h77);
      cfg.recip_x       = 1024;
      cfg.max_iter      = 4;
      cfg.grow_interval = 1;
      cfg.min_inliers   = 10;
      cfg.seed          = 32'(rng.next());
      apply_config(cfg, 1'b1);
      set_core_tag('h77);
      stall_limit = estimate_bound(cfg) + 200;

      // Last and first position step of each cell, queried from a point whose
      // group holds that cell and not the neighbour across the boundary
      for (int index = 1; index < 16; index++) begin
        boundary = first_step(index, cfg.recip_x);
        y16  = cell_step(1 + index % 6, 0.5, cfg.recip_y);
        if (index >= 2) begin
          desc = rng.desc();
          stored.push_back(point_at(boundary - 1, y16, desc));
          queries.push_back(point_at(cell_step(index - 1, 0.25, cfg.recip_x), y16, rng.flip(desc, 3)));
        end
        if (index <= 14) begin
          desc = rng.desc();
          stored.push_back(point_at(boundary, y16, desc));
          queries.push_back(point_at(cell_step(index, 0.75, cfg.recip_x), y16, rng.flip(desc, 3)));
        end
      end
      for (int index = 1; index < 8; index++) begin
        boundary = first_step(index, cfg.recip_y);
        x16  = cell_step(2 * index, 0.5, cfg.recip_x);
        if (index >= 2) begin
          desc = rng.desc();
          stored.push_back(point_at(x16, boundary - 1, desc));
          queries.push_back(point_at(x16, cell_step(index - 1, 0.25, cfg.recip_y), rng.flip(desc, 3)));
        end
        if (index <= 6) begin
          desc = rng.desc();
          stored.push_back(point_at(x16, boundary, desc));
          queries.push_back(point_at(x16, cell_step(index, 0.75, cfg.recip_y), rng.flip(desc, 3)));
        end
      end
      send_points(stored, 0, -1);
      wait_idle(20000);
      if (!identity_predicted())
        fail("bench: the cell boundary queries are not predicted at the identity");
      want         = expect_none();
      want.records = queries.size();
      send_points(queries, 0, add_expect(want));
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);

      // Distances of exactly MAX_DIST and one more, in eight cells of each bank
      stored.delete();
      queries.delete();
      for (int n = 0; n < 32; n++) begin
        bank  = n % 4;
        col   = 2 * (n / 4) + bank % 2;
        row   = 2 * ((n / 4) % 4) + bank / 2;
        desc  = rng.desc();
        point = cell_point(col, row, cfg, 0.5, 0.5, desc);
        stored.push_back(point);
        point.desc = desc ^ rng.mask(int'(cfg.max_dist) + (n / 4) % 2, '0);
        queries.push_back(point);
      end
      send_points(stored, 0, -1);
      wait_idle(20000);
      if (!identity_predicted())
        fail("bench: the distance queries are not predicted at the identity");
      want         = expect_none();
      want.records = 16;
      send_points(queries, 0, add_expect(want));
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);

      // A tracked pair of frames sets a rotated prediction. Each query of the
      // frame after it is predicted next to a change of group, with its
      // partner in the cell that the group loses one position step further.
      stored.delete();
      queries.delete();
      for (int n = 0; n < 30; n++) begin
        point.x    = 40.0 + 940.0 * rng.uniform();
        point.y    = 40.0 + 1000.0 * rng.uniform();
        point.desc = rng.desc();
        tracked.push_back(point);
      end
      send_points(tracked, 0, -1);
      angle = 1.5 * 3.14159265358979 / 180.0;
      foreach (tracked[n]) begin
        point.x    = 512.0 + $cos(angle) * (tracked[n].x - 512.0) - $sin(angle) * (tracked[n].y - 540.0) + 6.0;
        point.y    = 540.0 + $sin(angle) * (tracked[n].x - 512.0) + $cos(angle) * (tracked[n].y - 540.0) - 4.0;
        point.desc = rng.flip(tracked[n].desc, 3);
        stored.push_back(point);
      end
      for (int n = 0; n < 32; n++) begin
        axis.push_back(n % 2);
        late.push_back((n / 2) % 2);
        corner.push_back(rng.range(2, (n % 2 == 0) ? 15 : 7));
        col   = (axis[n] == 0) ? (late[n] ? corner[n] : corner[n] - 2) : rng.below(16);
        row   = (axis[n] == 1) ? (late[n] ? corner[n] : corner[n] - 2) : rng.below(8);
        point = cell_point(col, row, cfg, 0.5, 0.5, rng.desc());
        queries.push_back(point);
        stored.push_back(point);
      end
      send_points(stored, 0, -1);
      wait_idle(40000);
      if (identity_predicted())
        fail("bench: the tracked frames left the prediction at the identity");

      stored  = queries;
      queries.delete();
      gap_max = 0;
      foreach (stored[n]) begin
        col = $rtoi(stored[n].x * real'(cfg.recip_x) / 65536.0);
        row = $rtoi(stored[n].y * real'(cfg.recip_y) / 65536.0);
        if (!edge_query(axis[n], late[n], corner[n], col, row, cfg, qx16, qy16, gap)) begin
          fail($sformatf("bench: no query predicted next to group boundary %0d of axis %0d", corner[n], axis[n]));
          continue;
        end
        if (gap > gap_max)
          gap_max = gap;
        queries.push_back(point_at(qx16, qy16, rng.flip(stored[n].desc, 3)));
      end
      $display("cell_edges: %0d queries predicted at most %0d/16384 of a step from rounding", queries.size(), gap_max);
      want         = expect_none();
      want.records = queries.size();
      send_points(queries, 0, add_expect(want));
      wait_idle(20000);
      check_last_status(1'b0, shown_tag);
    endtask

    // -------------------------------------------------------------------------
    // list_drop_replaced
    // -------------------------------------------------------------------------

    // Frames end at least 19 core cycles apart, which is about the length of
    // a status transfer, so no snapshot is replaced while the fabric runs. A
    // fabric reset holds the open transfer for as long as it lasts, and the
    // frames that end meanwhile replace one another.
    task automatic fabric_hold();
      ahb_lock();
      @(posedge ahb_hclk);
      next_hresetn = 1'b0;
      next_hsel    = 1'b0;
      next_htrans  = 2'b00;
      repeat (4)
        @(posedge ahb_hclk);
    endtask

    // The queued transfers start in the first cycle after the release
    task automatic fabric_release_then_go();
      ahb_op_t ops[$];
      ops = ops_q;
      ops_q.delete();
      ahb_burst(ops, 1'b1);
      ahb_busy = 1'b0;
    endtask

    function automatic void send_single();
      logic [287:0]  beats[$];
      frame_expect_t want;
      want         = expect_none();
      want.dropped = 0;
      beats.push_back(beat_at(20.0 + 1880.0 * rng.uniform(), 20.0 + 1040.0 * rng.uniform(), rng.desc()));
      send(beats, 0, 0, 1'b0, add_expect(want));
    endfunction

    task automatic send_kind(frame_kind_t kind);
      case (kind)
        FRAME_PAIRS:    send_drop_pairs();
        FRAME_DROPPING: send_drop_queries(70);
        FRAME_CLEAN:    send_drop_queries(40);
        default:        send_single();
      endcase
    endtask

    // The first frame's snapshot is copied and waits for the fabric. Every
    // later one waits in the core and replaces the one before it.
    task automatic held_frames(frame_kind_t kinds[$], output fme_tb_frame ended[$]);
      ended.delete();
      wait_core(60);
      fabric_hold();
      list_drop_known(1'b0);
      foreach (kinds[n]) begin
        send_kind(kinds[n]);
        wait_idle(20000);
        ended.push_back(all_frames[all_frames.size() - 1]);
      end
    endtask

    // STAT_FRAME in every cycle from the release: 0, the first frame's
    // snapshot, then the last frame's, and never a replaced one
    task automatic release_and_trace(fme_tb_frame ended[$]);
      int held;
      int last;
      int stage;
      int count;

      held = ended[0].count;
      last = ended[ended.size() - 1].count;
      for (int n = 0; n < 24; n++)
        op_read(REG_STAT_FRAME);
      fabric_release_then_go();
      stage = 0;
      foreach (ahb_read_q[n]) begin
        count = int'(ahb_read_q[n][15:0]);
        if (count == last)
          stage = 2;
        else if (count == held && stage <= 1)
          stage = 1;
        else if (count != 0 || stage != 0)
          fail($sformatf("STAT_FRAME shows frame count %0d after the release, where only %0d and then %0d may arrive",
                         count, held, last));
      end
      if (stage != 2)
        fail($sformatf("the snapshot of frame count %0d did not arrive within 24 fabric cycles of the release", last));
    endtask

    // Once the last snapshot is in, STAT_LIST and STAT_EST give the last
    // frame's figures and FRAME_DONE is set
    task automatic check_settled(string what, bit dropped);
      logic [31:0] status;
      int          shown_tag;

      check_last_status(1'b0, shown_tag);
      reg_read(REG_STATUS, status);
      if (status[2:1] != {dropped, 1'b1})
        fail($sformatf("STATUS %08h after %s, LIST_DROP %0b expected", status, what, dropped));
      list_drop_known(dropped);
    endtask

    task automatic run_list_drop_replaced();
      fme_tb_frame ended[$];
      fme_tb_frame dropping;
      fme_tb_frame single;
      logic [31:0] status;
      longint      start;
      bit          raised;
      realtime     phase;
      int          setter;
      int          replaced;
      int          sent_after;
      int          count;

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b0);
        probe();
      end
      src_gap_percent        = 0;
      ready_mode             = READY_HIGH;
      drop_cfg               = config_with_tag('hE1);
      drop_cfg.ratio         = 250;
      drop_cfg.max_iter      = 2;
      drop_cfg.grow_interval = 1;
      drop_cfg.seed          = 32'(rng.next());
      reg_write(REG_CTRL, 32'h0);
      apply_config(drop_cfg, 1'b1);
      set_core_tag('hE1);

      // B with drops and C without end while A's transfer is open
      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
      release_and_trace(ended);
      check_settled("a replaced snapshot with drops", 1'b1);

      // A frame with drops sent, LIST_DROP cleared, then two frames without
      drop_frame(70);
      reg_read(REG_STATUS, status);
      if (!status[2])
        fail("LIST_DROP not set by a frame with drops");
      reg_write(REG_STATUS, 32'h4);
      list_drop_known(1'b0);
      send_single();
      send_single();
      wait_idle(20000);
      check_settled("two frames without drops after a clear", 1'b0);

      // B and C without drops
      held_frames('{FRAME_PAIRS, FRAME_CLEAN, FRAME_SINGLE}, ended);
      release_and_trace(ended);
      check_settled("a replaced snapshot without drops", 1'b0);

      // Three replaced snapshots, the first with drops
      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE, FRAME_SINGLE, FRAME_SINGLE}, ended);
      release_and_trace(ended);
      check_settled("three replaced snapshots, one with drops", 1'b1);

      // A waits with drops behind the held transfer, and B ends on each core
      // edge around A's copy load. LIST_DROP is cleared as soon as irq shows
      // it set, which is before B's own snapshot can arrive, and B has no
      // drops, so it must stay clear.
      //
      // Each round starts where a core edge follows a fabric edge by 50 to
      // 220 ps. The edges of the two clocks then fall in the same order in
      // every round, so each step of the delay moves B's end by exactly one
      // core cycle against the copy load, and one step lands on it.
      replaced   = 0;
      sent_after = 0;
      for (int delay = 4; delay <= 20; delay++) begin
        held_frames('{FRAME_PAIRS, FRAME_DROPPING}, ended);
        dropping = ended[1];
        op_write(REG_CTRL, 32'h4);
        do begin
          @(posedge ahb_hclk);
          phase = $realtime;
          @(posedge core_clk);
          phase = $realtime - phase;
        end while (phase < 0.05 || phase > 0.22);
        fork
          begin
            wait_core(delay);
            send_single();
          end
          begin
            repeat (5)
              @(posedge ahb_hclk);
            fabric_release_then_go();
            start = cycle;
            while (irq !== 1'b1 && cycle - start < 400)
              @(posedge ahb_hclk);
            raised = irq;
            op_write(REG_STATUS, 32'h4);
            op_read(REG_STAT_FRAME);
            ahb_go();
          end
        join
        wait_idle(20000);
        single = all_frames[all_frames.size() - 1];
        setter = int'(ahb_read_q[0][15:0]);
        if (!raised)
          fail("LIST_DROP not set by a waiting snapshot with drops or by the one that replaced it");
        else if (setter == dropping.count)
          sent_after++;
        else if (setter == single.count)
          replaced++;
        else
          fail($sformatf("LIST_DROP set with frame count %0d, neither %0d nor %0d", setter, dropping.count,
                         single.count));
        check_settled("a frame that ended around the copy load", 1'b0);
      end
      $display("frame ends around the copy load: %0d replaced the waiting snapshot, %0d were sent after it",
               replaced, sent_after);
      if (replaced == 0 || sent_after == 0)
        fail("the frame ends did not cross the copy load");
      reg_write(REG_CTRL, 32'h0);

      // Core reset alone while C waits with the mark. The reset drops both, so
      // the first frame after it sets nothing. The fabric reset has left the
      // holding copy at the defaults, which the core loads after its reset.
      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
      for (int n = 0; n < 12; n++) begin
        op_read(REG_STATUS);
        op_read(REG_STAT_FRAME);
      end
      fork
        fabric_release_then_go();
        begin
          wait_core(8);
          core_reset_pulse(4);
        end
      join
      set_core_tag(0);
      for (int n = 0; n < ahb_read_q.size(); n += 2) begin
        count = int'(ahb_read_q[n + 1][15:0]);
        if (ahb_read_q[n][2] !== 1'b0)
          fail($sformatf("STATUS %08h across a core reset that dropped a marked snapshot", ahb_read_q[n]));
        if (count != 0 && count != ended[0].count)
          fail($sformatf("STAT_FRAME shows frame count %0d across a core reset, where only %0d may arrive", count,
                         ended[0].count));
      end
      send_single();
      wait_idle(20000);
      check_settled("the first frame after a core reset", 1'b0);

      // Fabric reset alone while the mark is in the holding copy. A's own
      // drops set LIST_DROP, the reset clears it, and D's snapshot sets it
      // again by its mark alone.
      apply_config(drop_cfg, 1'b1);
      set_core_tag('hE1);
      send_drop_pairs();
      wait_idle(20000);
      held_frames('{FRAME_DROPPING, FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
      for (int n = 0; n < 4; n++)
        op_read(REG_STATUS);
      fabric_release_then_go();
      if (ahb_read_q[0][2:1] != 2'b00 || ahb_read_q[2][2:1] != 2'b11)
        fail($sformatf("STATUS %08h in the first cycle after the release, %08h on the third", ahb_read_q[0],
                       ahb_read_q[2]));
      for (int n = 0; n < 6; n++)
        op_read(REG_STATUS);
      fabric_reset_then_go(12);
      if (ahb_read_q[0][2:1] != 2'b00 || ahb_read_q[2][2:1] != 2'b11)
        fail($sformatf("STATUS %08h in the first cycle after a fabric reset, %08h on the third", ahb_read_q[0],
                       ahb_read_q[2]));
      foreach (ahb_read_q[n])
        if (ahb_read_q[n][2] !== ahb_read_q[n][1])
          fail($sformatf("STATUS %08h while a marked snapshot arrives", ahb_read_q[n]));
      check_settled("a marked snapshot sent after a fabric reset", 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // reject_at_max_iter
    // -------------------------------------------------------------------------

    // Partners spread over the grid, two to a cell at most, each tracked by a
    // current keypoint moved by (3, -2) pixels and noise. Every current
    // keypoint finds its partner in its own cell with a ratio of bin 0, so
    // the list holds exactly count records and fills the bins in order.
    function automatic void tracked_pair(int count, real noise, config_t cfg, int excluded[$],
                                         ref tb_point_t previous[$], ref tb_point_t current[$]);
      int        cells[$];
      tb_point_t partner;
      tb_point_t point;
      int        cell_number;
      int        flips;
      real       fx;
      real       fy;

      // Random values are taken one to a statement, so that every simulator
      // builds the same scene
      previous.delete();
      current.delete();
      pick_cells(GRID_COLS * GRID_ROWS - excluded.size(), excluded, cells);
      for (int n = 0; n < count; n++) begin
        cell_number = cells[n % cells.size()];
        fx          = ((n < cells.size()) ? 0.25 : 0.55) + 0.2 * rng.uniform();
        fy          = 0.3 + 0.4 * rng.uniform();
        partner     = cell_point(cell_number % GRID_COLS, cell_number / GRID_COLS, cfg, fx, fy, rng.desc());
        previous.push_back(partner);
        point      = partner;
        point.x    = partner.x + 3.0 + noise * (2.0 * rng.uniform() - 1.0);
        point.y    = partner.y - 2.0 + noise * (2.0 * rng.uniform() - 1.0);
        flips      = rng.range(1, 4);
        point.desc = rng.flip(partner.desc, flips);
        current.push_back(point);
      end
      shuffle(previous);
      shuffle(current);
    endfunction

    // A model of its own runs the pair ahead of the block. The prediction
    // stays the identity because MIN_INLIERS is above every count.
    function automatic fme_model plan_pair(config_t cfg, tb_point_t previous[$], tb_point_t current[$]);
      fme_model planner;
      longint   accesses[MACROS];
      longint   allowance[MACROS];

      // The macro access counts are shared by every model, and the access
      // check holds the block to them, so the plan's own counts are undone
      accesses  = macro_accesses;
      allowance = macro_allowance;
      planner   = new();
      planner.set_config(cfg);
      foreach (previous[n])
        planner.push_keypoint(beat_at(previous[n].x, previous[n].y, previous[n].desc), n == previous.size() - 1);
      foreach (current[n])
        planner.push_keypoint(beat_at(current[n].x, current[n].y, current[n].desc), n == current.size() - 1);
      macro_accesses  = accesses;
      macro_allowance = allowance;
      return planner;
    endfunction

    // The frame that ended last must give its result within the estimation
    // bound, plus 50 cycles for the record stage and the output register.
    // A block that never answers is cleared by a core reset, so that the
    // sweep goes on.
    task automatic await_result(config_t cfg, string what, output bit arrived);
      longint start;
      int     limit;

      limit = estimate_bound(cfg) + 50;
      start = cycle;
      while (result_q.size() != 0 && cycle - start <= limit)
        @(posedge core_clk);
      arrived = (result_q.size() == 0);
      if (!arrived) begin
        fail($sformatf("%s: no result %0d cycles after the tlast keypoint", what, limit));
        core_reset_pulse(6);
        wait_core(40);
      end
    endtask

    // FRAME_DONE is cleared before the frame under test, so only its own
    // snapshot can set it again
    task automatic clear_frame_done();
      int shown_tag;
      check_last_status(1'b0, shown_tag);
      reg_write(REG_STATUS, 32'h0000_0002);
    endtask

    task automatic check_frame_done(string what);
      logic [31:0] status;
      int          shown_tag;
      check_last_status(1'b0, shown_tag);
      reg_read(REG_STATUS, status);
      if (!status[1])
        fail($sformatf("%s: FRAME_DONE not set by the frame's snapshot", what));
    endtask

    task automatic run_reject_at_max_iter();
      config_t       cfg;
      frame_expect_t want;
      fme_model      planner;
      tb_point_t     previous[$];
      tb_point_t     current[$];
      int            none[$];
      string         what;
      bit            arrived;
      int            chosen;
      int            first_count;
      int            last_count;

      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end
      ready_mode      = READY_HIGH;
      src_gap_percent = 0;

      // The solve of a rejected hypothesis ends one edge before the pass of
      // the scored one ahead of it near 109 records with one lane and 218
      // with two
      first_count = (SCORE_LANES == 1) ? 100 : 205;
      last_count  = (SCORE_LANES == 1) ? 120 : 230;
      for (int count = first_count; count <= last_count; count++) begin
        what = $sformatf("reject_at_max_iter, %0d records", count);

        // Growth never reaches the whole list and the confidence is out of
        // reach, so only MAX_ITER stops. W_MIN of 0.996 rejects a share of
        // the hypotheses by the corner test.
        cfg               = config_with_tag('h300 + count - first_count);
        cfg.max_iter      = 12;
        cfg.grow_interval = 255;
        cfg.confidence    = 12'hFFF;
        cfg.min_inliers   = 10'h3FF;
        cfg.w_min         = 32'h3F7F_0000;
        cfg.seed          = 32'hABD4_90BB;
        tracked_pair(count, 0.5, cfg, none, previous, current);

        // MAX_ITER lands on the first rejected hypothesis after a scored one
        chosen = 0;
        for (int attempt = 0; attempt < 8 && chosen == 0; attempt++) begin
          if (attempt > 0)
            cfg.seed = 32'(rng.next());
          planner = plan_pair(cfg, previous, current);
          for (int i = 2; i <= planner.hypothesis_count() && chosen == 0; i++)
            if (planner.hypothesis_inliers(i - 1) >= 0 && planner.hypothesis_inliers(i) < 0)
              chosen = i;
        end
        if (chosen == 0) begin
          fail($sformatf("%s: no seed gives a rejected hypothesis after a scored one", what));
          continue;
        end
        cfg.max_iter = 10'(chosen);
        $display("%s: MAX_ITER %0d, seed %08h, hypothesis %0d scores %0d inliers", what, chosen, cfg.seed,
                 chosen - 1, planner.hypothesis_inliers(chosen - 1));

        // Frame pair
        apply_config(cfg, 1'b1);
        set_core_tag(int'(cfg.tag));
        stall_limit = estimate_bound(cfg) + 200;
        send_points(previous, 0, -1);
        wait_idle(20000);
        clear_frame_done();

        want            = expect_none();
        want.records    = count;
        want.iterations = chosen;
        send_points(current, 0, add_expect(want));
        wait_completed(frames_completed + 1, 20000);
        await_result(cfg, what, arrived);
        if (arrived)
          check_frame_done(what);
      end
    endtask

    // -------------------------------------------------------------------------
    // finish_edge_solve
    // -------------------------------------------------------------------------

    // A confidence stop whose finish edge can meet the end of the solve
    // drawn ahead, then a frame without records and a frame whose single
    // hypothesis is known. A solve that outlives the finish must not become
    // the first hypothesis of a later frame.
    task automatic run_finish_edge_solve();
      config_t       stop_cfg;
      config_t       single_cfg;
      frame_expect_t want;
      fme_model      planner;
      model_result_t planned;
      tb_point_t     previous[$];
      tb_point_t     current[$];
      int            corner_cells[$];
      logic [255:0]  desc[4];
      logic [287:0]  beats[$];
      int            anchor_xy[4][2];
      int            moved_xy[4][2];
      string         what;
      bit            arrived;
      int            first_count;
      int            last_count;

      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end
      ready_mode      = READY_HIGH;
      src_gap_percent = 0;

      // Growth by one bin a hypothesis, and a confidence of 0.78 that the
      // first draw from the whole list meets, as every record is an inlier
      stop_cfg               = config_with_tag('h340);
      stop_cfg.max_iter      = 64;
      stop_cfg.grow_interval = 1;
      stop_cfg.confidence    = 12'h0C8;
      stop_cfg.min_inliers   = 10'h3FF;

      // Four records in one cell, which seed F00DEB80 draws in the order
      // that gives the hypothesis checked below
      single_cfg               = config_with_tag('h341);
      single_cfg.recip_x       = 9;
      single_cfg.recip_y       = 8;
      single_cfg.ratio         = 8'hCD;
      single_cfg.max_dist      = 9'h1E1;
      single_cfg.tolerance     = 12'h062;
      single_cfg.max_iter      = 1;
      single_cfg.grow_interval = 8;
      single_cfg.confidence    = 12'hEF1;
      single_cfg.min_inliers   = 10'h36B;
      single_cfg.seed          = 32'hF00D_EB80;
      single_cfg.w_min         = 32'hBF00_0000;
      anchor_xy = '{'{17025, 4568}, '{9854, 10094}, '{8163, 7174}, '{9845, 11328}};
      moved_xy  = '{'{16657, 4476}, '{9508, 10034}, '{7792, 7137}, '{9487, 11256}};

      // The four keypoints fall in cell (0, 0) of the wide grid, and their
      // search group is left empty by the stop frames, so the first of the
      // two frames gives no record
      corner_cells = '{0, 1, GRID_COLS, GRID_COLS + 1};

      first_count = (SCORE_LANES == 1) ? 80 : 166;
      last_count  = (SCORE_LANES == 1) ? 94 : 182;
      for (int count = first_count; count <= last_count; count++) begin
        what = $sformatf("finish_edge_solve, %0d records", count);

        // Confidence stop
        apply_config(stop_cfg, 1'b1);
        set_core_tag('h340);
        stall_limit = estimate_bound(stop_cfg) + 200;
        tracked_pair(count, 0.0, stop_cfg, corner_cells, previous, current);
        planner = plan_pair(stop_cfg, previous, current);
        void'(planner.pop_result());
        planned = planner.pop_result();
        if (planned.iterations >= max_iter_of(stop_cfg))
          fail($sformatf("%s: the scene does not stop on the confidence rule", what));
        $display("%s: stop after hypothesis %0d", what, planned.iterations);
        send_points(previous, 0, -1);
        wait_idle(20000);
        clear_frame_done();

        want            = expect_none();
        want.records    = count;
        want.iterations = planned.iterations;
        send_points(current, 0, add_expect(want));
        wait_completed(frames_completed + 1, 20000);
        await_result(stop_cfg, what, arrived);
        if (!arrived)
          continue;
        check_frame_done(what);

        // Frame without records, then the single hypothesis
        apply_config(single_cfg, 1'b1);
        set_core_tag('h341);
        beats.delete();
        foreach (desc[k]) begin
          desc[k] = rng.desc();
          beats.push_back(make_beat(anchor_xy[k][0], anchor_xy[k][1], desc[k]));
        end
        want          = expect_none();
        want.records  = 0;
        want.identity = 1'b1;
        send(beats, 0, 0, 1'b0, add_expect(want));
        wait_idle(20000);
        clear_frame_done();

        beats.delete();
        for (int k = 3; k >= 0; k--)
          beats.push_back(make_beat(moved_xy[k][0], moved_xy[k][1], rng.flip(desc[k], 1)));
        want             = expect_none();
        want.records     = 4;
        want.iterations  = 1;
        want.min_inliers = 4;
        want.coef_index  = 0;
        want.coef_value  = 32'h3F5D_8BAB;
        send(beats, 0, 0, 1'b0, add_expect(want));
        wait_completed(frames_completed + 1, 20000);
        await_result(single_cfg, what, arrived);
        if (arrived)
          check_frame_done(what);
      end
    endtask

    // -------------------------------------------------------------------------
    // coef_edges
    // -------------------------------------------------------------------------

    // The scorer takes each coefficient as the largest fixed-point value not
    // above it (specification 5.5). For a negative coefficient the bits below
    // the unit of its format decide between the truncated magnitude and one
    // unit more. This test puts an A term on each side of that edge: an odd
    // multiple of the unit, which converts exactly, and an odd multiple of
    // half the unit, whose only bit below the unit is the first, which
    // converts one unit further from zero. A record in bin 1 is placed where
    // its inlier test turns on that last unit, so a conversion one unit off
    // changes hom_inliers.

    // Bits of an FP32 value below the unit of a format with frac fractional
    // bits: 0 for an odd multiple of the unit, 1 for an odd multiple of half
    // the unit, less than 0 for an even multiple
    function automatic int bits_below_unit(logic [31:0] word, int frac);
      int zeros;
      zeros = 23;
      for (int k = 22; k >= 0; k--)
        if (word[k])
          zeros = k;
      return 150 - int'(word[30:23]) - frac - zeros;
    endfunction

    function automatic logic [63:0] record_word(int rec[4]);
      return {16'(rec[3]), 16'(rec[2]), 16'(rec[1]), 16'(rec[0])};
    endfunction

    // Four records of a flip about the row at 768 pixels, each partner moved
    // by up to a quarter pixel, whose hypothesis has a negative A term (h11,
    // h12, h21 or h22) with the given number of bits below the unit. Each
    // partner is 32 pixels from the axis, in the search group of its query.
    // The records are solved in arrival order, which is the order of seed
    // 6's first draw of four.
    function automatic bit coef_edge_quad(int below, config_t cfg, output int quad[4][4],
                                          output logic [31:0] coef[8], output longint fixed[8],
                                          output int term);
      logic [63:0] sample [4];
      logic [31:0] state;
      int          corner [4][2];
      int          terms [4];
      corner = '{'{5120, 11776}, '{9216, 11776}, '{9216, 12800}, '{5120, 12800}};
      terms  = '{0, 1, 3, 4};
      state  = 32'h9E37_79B9;
      for (int n = 0; n < 4096; n++) begin
        for (int k = 0; k < 4; k++) begin
          state      = xorshift_step(state);
          quad[k][0] = corner[k][0];
          quad[k][1] = corner[k][1];
          quad[k][2] = corner[k][0] + int'(state[2:0]) - 4;
          quad[k][3] = 24576 - corner[k][1] + int'(state[5:3]) - 4;
          sample[k]  = record_word(quad[k]);
        end
        if (!model_solve(sample, cfg, coef) || !model_convert(coef, fixed))
          continue;
        foreach (terms[t]) begin
          term = terms[t];
          if (coef[term][31] && bits_below_unit(coef[term], SCORE_A_FRAC) == below)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A record near the axis, with its partner and the decoy of send_records
    // in its search group, whose inlier test under the converted hypothesis
    // gives the other answer when the term is one unit away in the direction
    // step. Every A term is multiplied by 760 pixels or more there. Along a
    // row the projection moves by a whole step plus the small h21, so its
    // fraction of a step passes the edge of the tolerance within the row.
    function automatic bit coef_edge_record(longint fixed[8], logic [31:0] coef[8], int term, int step,
                                            config_t cfg, output int rec[4]);
      longint moved [8];
      real    h [8];
      real    w;
      real    pu;
      real    pv;
      int     row;
      moved       = fixed;
      moved[term] = fixed[term] + longint'(step);
      row         = term / 3;
      foreach (h[k])
        h[k] = fp32_value(coef[k]);
      for (int y = 12160; y < 12416; y += 16) begin
        for (int x = 13312; x < 14336; x++) begin
          w      = (h[6] * real'(x) + h[7] * real'(y)) / 16.0 + 1.0;
          pu     = (h[0] * real'(x) + h[1] * real'(y) + 16.0 * h[2]) / w;
          pv     = (h[3] * real'(x) + h[4] * real'(y) + 16.0 * h[5]) / w;
          rec[0] = x;
          rec[1] = y;
          rec[2] = $rtoi(pu + 0.5);
          rec[3] = $rtoi(pv + 0.5);
          if (!in_group(real'(x) / 16.0, real'(y) / 16.0, real'(rec[2]) / 16.0, real'(rec[3]) / 16.0, cfg) ||
              !in_group(real'(x) / 16.0, real'(y) / 16.0, real'(rec[2] + 80) / 16.0, real'(rec[3] + 48) / 16.0, cfg))
            continue;
          for (int d = -12; d <= 12; d++) begin
            rec[2 + row] = $rtoi(((row == 0) ? pu : pv) + 0.5) + d;
            if (record_inlier(fixed, record_word(rec), cfg.tolerance) !=
                record_inlier(moved, record_word(rec), cfg.tolerance))
              return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    task automatic run_coef_edges();
      config_t       cfg;
      frame_expect_t want;
      int            quad [4][4];
      int            extra [4];
      int            records[$][4];
      logic [31:0]   coef [8];
      longint        fixed [8];
      int            term;
      int            count;
      int            shown_tag;
      string         what;

      // Run alone, or after another test of the same run
      if (!next_hresetn) begin
        power_up(1'b1);
        probe();
      end

      // A tolerance of half a pixel and cells of 256 pixels, as in
      // scorer_edges
      for (int below = 0; below <= 1; below++) begin
        what          = (below == 0) ? "coef_edges, odd multiple of the unit" :
                                       "coef_edges, odd multiple of half the unit";
        cfg           = edge_config('hE5 + below, 256);
        cfg.tolerance = 128;
        cfg.seed      = 32'd6;
        apply_config(cfg, 1'b1);
        set_core_tag('hE5 + below);
        stall_limit = estimate_bound(cfg) + 200;

        // An exact value must not move; a value half a unit below an integer
        // number of units must move one unit down
        if (!coef_edge_quad(below, cfg, quad, coef, fixed, term)) begin
          fail($sformatf("%s: no hypothesis of the search has the term", what));
          continue;
        end
        if (!coef_edge_record(fixed, coef, term, (below == 0) ? -1 : 1, cfg, extra)) begin
          fail($sformatf("%s: no record turns on the last unit of h%0d%0d", what, term / 3 + 1, term % 3 + 1));
          continue;
        end
        records.delete();
        foreach (quad[k])
          records.push_back(quad[k]);
        records.push_back(extra);
        count = 0;
        foreach (records[n])
          if (record_inlier(fixed, record_word(records[n]), cfg.tolerance))
            count++;
        $display("%s: h%0d%0d = %08h (%0d units), record (%0d, %0d) to (%0d, %0d) %s, %0d inliers", what,
                 term / 3 + 1, term % 3 + 1, coef[term], fixed[term], extra[0], extra[1], extra[2], extra[3],
                 record_inlier(fixed, record_word(extra), cfg.tolerance) ? "inside" : "outside", count);

        want             = expect_none();
        want.records     = 5;
        want.iterations  = 1;
        want.min_inliers = count;
        want.max_inliers = count;
        want.coef_index  = term;
        want.coef_value  = coef[term];
        send_records(records, '{3, 3, 3, 3, 10}, '{0, 0, 0, 0, 50}, want);
      end
      check_last_status(1'b0, shown_tag);
    endtask

    // -------------------------------------------------------------------------
    // Test names
    // -------------------------------------------------------------------------

    task automatic run_named(string name);
      case (name)
        "workload":       run_workload();
        "backpressure":   run_backpressure();
        "core_reset":     run_core_reset();
        "fabric_reset":   run_fabric_reset();
        "overflow":       run_overflow();
        "short_frames":   run_short_frames();
        "degenerate":     run_degenerate();
        "registers":      run_registers();
        "stop_rule":      run_stop_rule();
        "recovery":       run_recovery();
        "cdc_sweep":      run_cdc_sweep();
        "random_configs": run_random_configs();
        "list_drop":      run_list_drop();
        "scorer_edges":   run_scorer_edges();
        "long_stop":      run_long_stop();
        "solver_edges":   run_solver_edges();
        "cell_edges":     run_cell_edges();
        "core_reset_hold": run_core_reset_hold();
        "list_drop_replaced": run_list_drop_replaced();
        "reject_at_max_iter": run_reject_at_max_iter();
        "finish_edge_solve":  run_finish_edge_solve();
        "coef_edges":         run_coef_edges();
        default:          abort($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : watchdog
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("watchdog: %0d us passed", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  fme_tb_runs runs = null;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng   = new(longint'(seed));
    model = new();
    runs  = new();
    shadow_reset();
    $display("test %s seed %0d", test_name, seed);

    runs.run_named(test_name);

    // Sign-off takes at most twelve runs, so further tests may follow in the
    // same run, named in order with a plus sign between them
    if ($value$plusargs("then=%s", then_name)) begin
      int start;
      start = 0;
      for (int n = 0; n <= then_name.len(); n++)
        if (n == then_name.len() || then_name[n] == "+") begin
          $display("then %s", then_name.substr(start, n - 1));
          runs.run_named(then_name.substr(start, n - 1));
          start = n + 1;
        end
    end

    runs.wait_idle(20000);
    runs.wait_core(20);
    foreach (all_frames[n])
      if (all_frames[n].complete && !all_frames[n].discarded && !all_frames[n].checked)
        fail($sformatf("frame %0d was never checked against the model", all_frames[n].index));
    if (latency_count == 0)
      fail("no uncontended tlast keypoint to measure the record latency");
    else begin
      $display("FIGURE match_latency_cycles %0d", latency_max);
      if (latency_max > 20)
        fail($sformatf("record latency %0d cycles, above 20", latency_max));
    end
    $display("frames %0d completed, %0d delivered, %0d checked, %0d status reads, %0d core and %0d fabric resets",
             frames_completed, frames_delivered, frames_checked, status_checks, core_resets, fabric_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
