// =============================================================================
// fme_revision_tb.sv       ID register read on a gate-level netlist
// =============================================================================

`timescale 1ns/1ps

module fme_revision_tb;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         ahb_hclk    = 1'b0;
  logic         ahb_hresetn = 1'b0;

  logic         kp_tvalid   = 1'b0;
  logic [287:0] kp_tdata    = '0;
  logic         kp_tlast    = 1'b0;
  logic         hom_ready   = 1'b0;
  logic         ahb_hsel    = 1'b0;
  logic [11:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'b00;
  logic         ahb_hwrite  = 1'b0;
  logic [2:0]   ahb_hsize   = 3'b010;
  logic [31:0]  ahb_hwdata  = '0;
  logic         ahb_hready  = 1'b1;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;

  logic         kp_tready;
  logic         hom_valid;
  logic [287:0] hom_coef;
  logic [9:0]   hom_inliers;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  fme dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // 1.111 ns split into a 0.556 ns high and a 0.555 ns low time
  initial begin : core_clock
    forever begin
      #0.555 core_clk = 1'b1;
      #0.556 core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #0.3;
    forever begin
      #1.25 ahb_hclk = 1'b1;
      #1.25 ahb_hclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and one read of ID
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam int          WAIT_LIMIT = 16;

  logic [31:0] expected;
  logic [31:0] id_read;
  int          waited;

  initial begin : read_id
    if (!$value$plusargs("expect_id=%h", expected))
      $fatal(1, "no +expect_id=<hex> given");

    // Both resets low for eight fabric cycles, about eighteen core cycles
    repeat (8)
      @(negedge ahb_hclk);
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (2)
      @(negedge ahb_hclk);

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_haddr  = ID_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    // The data is taken in the middle of the data phase, away from the
    // clock edge, because the cells carry no delay in this run
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge ahb_hclk);
      waited++;
    end
    id_read = ahb_hrdata;
    $display("ID read %08h, expected %08h", id_read, expected);

    if (ahb_hreadyout !== 1'b1)
      $error("hreadyout stayed low for %0d cycles", WAIT_LIMIT);
    else if (ahb_hresp !== 1'b0)
      $error("read of ID answered with an error response");
    else if (id_read !== expected)
      $error("ID read %08h, expected %08h", id_read, expected);
    else
      $display("REVISION PASS");
    $finish;
  end

  initial begin : watchdog
    #1000;
    $fatal(1, "watchdog: no read of ID after 1000 ns");
  end

endmodule
