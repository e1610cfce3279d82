// =============================================================================
// fme_pkg.sv               Shared sizes, formats and register map
// =============================================================================

package fme_pkg;

  // ---------------------------------------------------------------------------
  // Grid, banks and lists
  // ---------------------------------------------------------------------------

  localparam int GRID_COLS      = 16;
  localparam int GRID_ROWS      = 8;
  localparam int CELL_SLOTS     = 4;
  localparam int DESC_BITS      = 256;
  localparam int POS_BITS       = 32;
  localparam int RECORD_BITS    = 64;
  localparam int LIST_BINS      = 8;
  localparam int BIN_ENTRIES    = 64;
  localparam int LIST_ENTRIES   = 512;
  localparam int DIST_BITS      = 9;
  localparam logic [8:0] DIST_NONE = 9'h1FF;

  // ---------------------------------------------------------------------------
  // Fixed-point formats of the prediction and the scorer
  // ---------------------------------------------------------------------------

  localparam int PRED_A_BITS    = 18;   // s3.14
  localparam int PRED_A_FRAC    = 14;
  localparam int PRED_B_BITS    = 20;   // s15.4
  localparam int PRED_B_FRAC    = 4;
  localparam int SCORE_A_BITS   = 24;   // s3.20
  localparam int SCORE_A_FRAC   = 20;
  localparam int SCORE_T_BITS   = 32;   // s15.16
  localparam int SCORE_T_FRAC   = 16;
  localparam int SCORE_P_BITS   = 24;   // 32 fractional bits
  localparam int SCORE_P_FRAC   = 32;

  localparam logic [31:0] FP32_ONE  = 32'h3F80_0000;
  localparam logic [31:0] FP32_ZERO = 32'h0000_0000;

  // ---------------------------------------------------------------------------
  // Register offsets (byte addresses)
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CELL_RECIP  = 12'h010;
  localparam logic [11:0] REG_MATCH       = 12'h014;
  localparam logic [11:0] REG_IMAGE_SIZE  = 12'h018;
  localparam logic [11:0] REG_TOLERANCE   = 12'h01C;
  localparam logic [11:0] REG_ITER        = 12'h020;
  localparam logic [11:0] REG_CONFIDENCE  = 12'h024;
  localparam logic [11:0] REG_SEED        = 12'h028;
  localparam logic [11:0] REG_DEN_MIN     = 12'h02C;
  localparam logic [11:0] REG_W_MIN       = 12'h030;
  localparam logic [11:0] REG_CFG_TAG     = 12'h034;
  localparam logic [11:0] REG_STAT_FRAME  = 12'h040;
  localparam logic [11:0] REG_STAT_LIST   = 12'h044;
  localparam logic [11:0] REG_STAT_EST    = 12'h048;

  localparam logic [31:0] ID_VALUE        = 32'h464D_4503;

  // ---------------------------------------------------------------------------
  // Configuration as the core uses it
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] recip_x;        // 65536 / cell width in pixels
    logic [15:0] recip_y;        // 65536 / cell height in pixels
    logic [7:0]  ratio;          // ratio test, 1/256 units
    logic [8:0]  max_dist;       // absolute distance bound
    logic [12:0] image_w;        // pixels
    logic [12:0] image_h;        // pixels
    logic [11:0] tolerance;      // u4.8 pixels
    logic [9:0]  max_iter;
    logic [7:0]  grow_interval;
    logic [9:0]  min_inliers;
    logic [11:0] confidence;     // u4.8, -ln(1 - confidence)
    logic [31:0] seed;
    logic [31:0] den_min;        // FP32
    logic [31:0] w_min;          // FP32
    logic [15:0] tag;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

  localparam config_t CONFIG_DEFAULT = '{
    recip_x:       16'd546,
    recip_y:       16'd485,
    ratio:         8'd205,
    max_dist:      9'd80,
    image_w:       13'd1920,
    image_h:       13'd1080,
    tolerance:     12'd768,
    max_iter:      10'd64,
    grow_interval: 8'd8,
    min_inliers:   10'd20,
    confidence:    12'd1179,
    seed:          32'h1234_5678,
    den_min:       32'h3F80_0000,
    w_min:         32'h3F00_0000,
    tag:           16'h0000
  };

  // ---------------------------------------------------------------------------
  // Per-frame status snapshot
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] frame_count;
    logic [15:0] tag;
    logic [9:0]  records;
    logic [9:0]  dropped;
    logic [9:0]  inliers;
    logic [9:0]  iterations;
  } status_t;

  localparam int STATUS_BITS = $bits(status_t);

endpackage
