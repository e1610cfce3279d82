// =============================================================================
// fme_tb_test_mode.sv      Keypoint traffic with test_mode held high
// =============================================================================

module fme_tb_test_mode;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         kp_tvalid   = 1'b0;
  logic         kp_tready;
  logic [287:0] kp_tdata    = '0;
  logic         kp_tlast    = 1'b0;
  logic         hom_valid;
  logic [287:0] hom_coef;
  logic [9:0]   hom_inliers;
  logic         ahb_hclk    = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  // The macros see no clock edge in test mode. Capture (scan_en low) runs
  // the core logic, so the access flops still toggle behind the gates.
  fme dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .kp_tvalid     (kp_tvalid),
    .kp_tready     (kp_tready),
    .kp_tdata      (kp_tdata),
    .kp_tlast      (kp_tlast),
    .hom_valid     (hom_valid),
    .hom_ready     (1'b1),
    .hom_coef      (hom_coef),
    .hom_inliers   (hom_inliers),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b1),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Clocks
  real core_half_ns = 0.5555;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
    end
  end

  always #1.25 ahb_hclk = ~ahb_hclk;

  // Watchdog
  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Resets, then 256 keypoints at random places with tlast low. test_mode
  // opens the register clock gates, so the skid buffer's entries load the
  // bus on every edge, not only on a push. Each beat therefore stays on the
  // bus, with tvalid low, for 12 cycles after its transfer, until the
  // keypoint has left the buffer, and only then does the next one come.
  int unsigned beats = 0;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (16) @(posedge ahb_hclk);
    @(negedge core_clk);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;

    while (beats < 256) begin
      @(negedge core_clk);
      kp_tvalid = 1'b1;
      kp_tdata  = {$urandom_range(16'h1DFF, 16'h0100), $urandom_range(16'h27FF, 16'h0100),
                   {8{$urandom()}}};
      kp_tlast  = 1'b0;
      do begin
        @(posedge core_clk);
      end while (!kp_tready);
      beats++;
      @(negedge core_clk);
      kp_tvalid = 1'b0;
      repeat (12) @(posedge core_clk);
    end
    @(negedge core_clk);
    kp_tvalid = 1'b0;
    kp_tlast  = 1'b0;

    repeat (200) @(posedge core_clk);
    $display("test_mode: %0d keypoints sent", beats);
    $display("BENCH PASS");
    $finish;
  end

endmodule
