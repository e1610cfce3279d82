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

  fme dut (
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
  int            beats_accepted        = 0;
  int            status_checks         = 0;
  longint        last_accept           = 0;
  longint        last_take             = -1000;
  longint        release_cycle         = -100;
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

  // Longest estimation in cycles, one scorer lane
  function automatic int estimate_bound(config_t cfg);
    return max_iter_of(cfg) * 560 + 600;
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
        in_reset      = 1'b0;
        release_cycle = cycle;
      end
      if (kp_tready && cycle - release_cycle < 4)
        fail("kp_tready high before the configuration could have loaded");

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
    shadow_irq_en = 1'b0;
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
      shadow_irq_en = data[1];
      if (data[0])
        remember_config(config_of_live());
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
        REG_ID:         value = ID_VALUE;
        REG_CTRL:       value = {30'd0, shadow_irq_en, 1'b0};
        REG_STATUS:     care  = 32'hFFFF_FFFC;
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
    irq_en_history    = {irq_en_history[1:0], shadow_irq_en};
    if (ahb_hresetn && irq && irq_en_history == 3'b000)
      fail("irq high with IRQ_EN clear");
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
    if (op.write)
      shadow_write(op.addr, op.data);
    else begin
      ahb_read_q.push_back(ahb_hrdata);
      shadow_read(op.addr, value, care);
      if ((ahb_hrdata & care) !== (value & care))
        fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", op.addr, ahb_hrdata, value, care));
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
      op_write(REG_CTRL, {30'd0, shadow_irq_en, 1'b1});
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

    case (test_name)
      "workload":       runs.run_workload();
      "backpressure":   runs.run_backpressure();
      "core_reset":     runs.run_core_reset();
      "fabric_reset":   runs.run_fabric_reset();
      "overflow":       runs.run_overflow();
      "short_frames":   runs.run_short_frames();
      "degenerate":     runs.run_degenerate();
      "registers":      runs.run_registers();
      "stop_rule":      runs.run_stop_rule();
      "recovery":       runs.run_recovery();
      "cdc_sweep":      runs.run_cdc_sweep();
      "random_configs": runs.run_random_configs();
      default:          runs.abort($sformatf("unknown test %s", test_name));
    endcase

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
