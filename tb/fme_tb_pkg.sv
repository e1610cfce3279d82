// =============================================================================
// fme_tb_pkg.sv            Testbench random source, frames and scenes
// =============================================================================

package fme_tb_pkg;

  import fme_pkg::*;
  import fme_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A bench-owned generator keeps every scene the same under any simulator
  // and any reseeding of $urandom.
  class fme_tb_rng;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'hD134_2543_DE82_EF95 + 64'h0123_4567_89AB_CDEF;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int count);
      longint unsigned span;
      if (count <= 1)
        return 0;
      span = longint'(count);
      return int'(next() % span);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function logic [255:0] desc();
      logic [255:0] value;
      for (int word = 0; word < 4; word++)
        value[word*64 +: 64] = next();
      return value;
    endfunction

    // n distinct bit positions, none of them set in avoid
    function logic [255:0] mask(int count, logic [255:0] avoid);
      logic [255:0] value;
      int           bit_index;
      value = '0;
      for (int n = 0; n < count; n++) begin
        do
          bit_index = below(256);
        while (value[bit_index] || avoid[bit_index]);
        value[bit_index] = 1'b1;
      end
      return value;
    endfunction

    function logic [255:0] flip(logic [255:0] value, int count);
      return value ^ mask(count, '0);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Beats and expectations
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [287:0] data;
    bit           last;
    int           gap;
    bit           timed;
    int           expect_index;
  } src_beat_t;

  typedef struct {
    bit identity;
    int records;
    int dropped;
    int min_inliers;
    int max_inliers;
    int iterations;
    bit near_identity;
    bit stop_bound;
    int coef_index;
    logic [31:0] coef_value;
  } frame_expect_t;

  function automatic frame_expect_t expect_none();
    frame_expect_t value;
    value.identity      = 1'b0;
    value.records       = -1;
    value.dropped       = -1;
    value.min_inliers   = -1;
    value.max_inliers   = -1;
    value.iterations    = -1;
    value.near_identity = 1'b0;
    value.stop_bound    = 1'b0;
    value.coef_index    = -1;
    value.coef_value    = '0;
    return value;
  endfunction

  function automatic logic [287:0] make_beat(int x16, int y16, logic [255:0] desc);
    logic [287:0] beat;
    beat[255:0]   = desc;
    beat[271:256] = 16'(x16);
    beat[287:272] = 16'(y16);
    return beat;
  endfunction

  function automatic logic [287:0] beat_at(real x, real y, logic [255:0] desc);
    return make_beat($rtoi(x * 16.0 + 0.5), $rtoi(y * 16.0 + 0.5), desc);
  endfunction

  // ---------------------------------------------------------------------------
  // Frame record
  // ---------------------------------------------------------------------------

  class fme_tb_frame;

    int            index;
    int            count;
    bit            reset_marker;
    logic [287:0]  beat[$];
    int            tag;
    bit            tag_known;
    bit            first_after_reset;
    bit            complete;
    bit            discarded;
    bit            modeled;
    bit            delivered;
    bit            checked;
    model_result_t expected;
    logic [287:0]  dut_coef;
    logic [9:0]    dut_inliers;
    bit            quiet_last;
    bit            waited;
    bit            ready_high;
    longint        t_last;
    longint        t_rise;
    longint        t_transfer;
    longint        window_first;
    longint        window_last;
    int            window_beats;
    bit            timed;
    frame_expect_t want;

    function new(int index);
      this.index         = index;
      count              = 0;
      reset_marker       = 1'b0;
      tag                = 0;
      tag_known          = 1'b0;
      first_after_reset  = 1'b0;
      complete           = 1'b0;
      discarded          = 1'b0;
      modeled            = 1'b0;
      delivered          = 1'b0;
      checked            = 1'b0;
      quiet_last         = 1'b0;
      waited             = 1'b0;
      ready_high         = 1'b1;
      t_last             = -1;
      t_rise             = -1;
      t_transfer         = -1;
      window_first       = -1;
      window_last        = -1;
      window_beats       = 0;
      timed              = 1'b1;
      want               = expect_none();
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // FP32 views
  // ---------------------------------------------------------------------------

  function automatic bit fp32_finite(logic [31:0] word);
    return word[30:23] != 8'hFF;
  endfunction

  function automatic real fp32_value(logic [31:0] word);
    real magnitude;
    int  exponent;
    exponent = int'(word[30:23]);
    if (exponent == 0)
      return 0.0;
    magnitude = real'({1'b1, word[22:0]}) / 8388608.0;
    for (int step = 127; step < exponent; step++)
      magnitude = magnitude * 2.0;
    for (int step = exponent; step < 127; step++)
      magnitude = magnitude / 2.0;
    return word[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [287:0] identity_coef();
    logic [287:0] coef;
    coef           = '0;
    coef[31:0]     = FP32_ONE;
    coef[159:128]  = FP32_ONE;
    coef[287:256]  = FP32_ONE;
    return coef;
  endfunction

  // ---------------------------------------------------------------------------
  // Cells and search group, identity prediction
  // ---------------------------------------------------------------------------

  function automatic void own_cell(int x16, int y16, config_t cfg, output int col, output int row);
    longint value;
    value = (longint'(x16) * longint'(cfg.recip_x)) >>> 20;
    col   = (value > 15) ? 15 : int'(value);
    value = (longint'(y16) * longint'(cfg.recip_y)) >>> 20;
    row   = (value > 7) ? 7 : int'(value);
  endfunction

  function automatic void search_group(int xp16, int yp16, config_t cfg, output int gcol, output int grow);
    longint value;
    value = ((longint'(xp16) * longint'(cfg.recip_x) + 64'sd524288) >>> 20) - 1;
    gcol  = (value < 0) ? 0 : (value > 14) ? 14 : int'(value);
    value = ((longint'(yp16) * longint'(cfg.recip_y) + 64'sd524288) >>> 20) - 1;
    grow  = (value < 0) ? 0 : (value > 6) ? 6 : int'(value);
  endfunction

  // Whether a previous-frame keypoint at (xq, yq) is among the candidates of
  // a query at (xp, yp) when the prediction is the identity
  function automatic bit in_group(real xp, real yp, real xq, real yq, config_t cfg);
    int gcol;
    int grow;
    int col;
    int row;
    search_group($rtoi(xp * 16.0 + 0.5), $rtoi(yp * 16.0 + 0.5), cfg, gcol, grow);
    own_cell($rtoi(xq * 16.0 + 0.5), $rtoi(yq * 16.0 + 0.5), cfg, col, row);
    return (col == gcol || col == gcol + 1) && (row == grow || row == grow + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Synthetic scene
  // ---------------------------------------------------------------------------

  typedef struct {
    real          x;
    real          y;
    logic [255:0] desc;
  } tb_point_t;

  class fme_tb_scene;

    fme_tb_rng    rng;
    real          width;
    real          height;
    int           max_points;
    tb_point_t    points[$];
    logic [287:0] frame[$];

    function new(fme_tb_rng rng, real width, real height, int max_points);
      this.rng        = rng;
      this.width      = width;
      this.height     = height;
      this.max_points = max_points;
    endfunction

    function bit in_image(real x, real y);
      return x >= 0.0 && y >= 0.0 && x < width - 0.5 && y < height - 0.5;
    endfunction

    function tb_point_t random_point();
      tb_point_t point;
      point.x    = rng.uniform() * (width - 1.0);
      point.y    = rng.uniform() * (height - 1.0);
      point.desc = rng.desc();
      return point;
    endfunction

    function void shuffle_points();
      tb_point_t held;
      int        other;
      for (int n = points.size() - 1; n > 0; n--) begin
        other         = rng.below(n + 1);
        held          = points[n];
        points[n]     = points[other];
        points[other] = held;
      end
    endfunction

    function void build_frame();
      frame.delete();
      foreach (points[n])
        frame.push_back(beat_at(points[n].x, points[n].y, points[n].desc));
    endfunction

    function void first(int count);
      points.delete();
      for (int n = 0; n < count; n++)
        points.push_back(random_point());
      build_frame();
    endfunction

    // Current position of a previous-frame point after rotation about the
    // image centre and a shift
    function void move(real x, real y, real angle, real shift_x, real shift_y, output real mx, output real my);
      real centre_x;
      real centre_y;
      centre_x = width / 2.0;
      centre_y = height / 2.0;
      mx = centre_x + $cos(angle) * (x - centre_x) - $sin(angle) * (y - centre_y) + shift_x;
      my = centre_y + $sin(angle) * (x - centre_x) + $cos(angle) * (y - centre_y) + shift_y;
    endfunction

    function void next(real angle_deg, real shift_x, real shift_y, int added, int outliers,
                       real noise, int max_flips);
      tb_point_t moved[$];
      tb_point_t point;
      real       angle;
      real       x;
      real       y;
      real       offset;
      real       direction;
      int        pick;

      angle = angle_deg * 3.14159265358979 / 180.0;

      // tracked keypoints
      foreach (points[n]) begin
        move(points[n].x, points[n].y, angle, shift_x, shift_y, x, y);
        x = x + (2.0 * rng.uniform() - 1.0) * noise;
        y = y + (2.0 * rng.uniform() - 1.0) * noise;
        if (in_image(x, y)) begin
          point.x    = x;
          point.y    = y;
          point.desc = rng.flip(points[n].desc, rng.range(1, max_flips));
          moved.push_back(point);
        end
      end

      // wrong matches, placed away from the motion
      for (int n = 0; n < outliers && points.size() > 0; n++) begin
        pick = rng.below(points.size());
        move(points[pick].x, points[pick].y, angle, shift_x, shift_y, x, y);
        offset    = 16.0 + 40.0 * rng.uniform();
        direction = 6.2831853 * rng.uniform();
        x = x + offset * $cos(direction);
        y = y + offset * $sin(direction);
        if (in_image(x, y)) begin
          point.x    = x;
          point.y    = y;
          point.desc = rng.flip(points[pick].desc, rng.range(1, max_flips));
          moved.push_back(point);
        end
      end

      // new keypoints without a partner
      for (int n = 0; n < added; n++)
        moved.push_back(random_point());

      points = moved;
      shuffle_points();
      while (points.size() > max_points)
        void'(points.pop_back());
      build_frame();
    endfunction

  endclass

endpackage
