// =============================================================================
// fme_pos_store.sv         Keypoint positions of both frame parities
// =============================================================================

module fme_pos_store (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        parity,

  // Current frame, read-modify-write by the ingest
  input  logic        cur_ce,
  input  logic        cur_we,
  input  logic [7:0]  cur_addr,
  input  logic [63:0] cur_wd,
  output logic [63:0] cur_rd,

  // Previous frame, read by the match select
  input  logic        prev_ce,
  input  logic [7:0]  prev_addr,
  output logic [63:0] prev_rd
);

  // ---------------------------------------------------------------------------
  // Port steering
  // ---------------------------------------------------------------------------

  // Macro p holds the frame of parity p, so it is the current frame's macro
  // while parity equals p.
  logic       pos0_ce;
  logic       pos0_we;
  logic [7:0] pos0_addr;
  logic       pos1_ce;
  logic       pos1_we;
  logic [7:0] pos1_addr;

  assign pos0_ce   = parity ? prev_ce : cur_ce;
  assign pos0_we   = ~parity & cur_we;
  assign pos0_addr = parity ? prev_addr : cur_addr;
  assign pos1_ce   = parity ? cur_ce : prev_ce;
  assign pos1_we   = parity & cur_we;
  assign pos1_addr = parity ? cur_addr : prev_addr;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [63:0] pos0_rd;
  logic [63:0] pos1_rd;

  fme_sram_256x64 u_pos0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pos0_ce),
    .we        (pos0_we),
    .addr      (pos0_addr),
    .wd        (cur_wd),
    .rd        (pos0_rd)
  );

  fme_sram_256x64 u_pos1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pos1_ce),
    .we        (pos1_we),
    .addr      (pos1_addr),
    .wd        (cur_wd),
    .rd        (pos1_rd)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [63:0] pos0_rd_q;
  logic [63:0] pos1_rd_q;

  always_ff @(posedge clk) begin
    pos0_rd_q <= pos0_rd;
    pos1_rd_q <= pos1_rd;
  end

  assign cur_rd  = parity ? pos1_rd_q : pos0_rd_q;
  assign prev_rd = parity ? pos0_rd_q : pos1_rd_q;

endmodule
