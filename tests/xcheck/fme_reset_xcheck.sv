// =============================================================================
// fme_reset_xcheck.sv      Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module fme_reset_xcheck;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         kp_tvalid = 1'b0;
  logic [287:0] kp_tdata = '0;
  logic         kp_tlast = 1'b0;
  logic         hom_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         kp_tready;
  logic         hom_valid;
  logic [287:0] hom_coef;
  logic [9:0]   hom_inliers;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  int           errors = 0;

  fme dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #1.25   ahb_hclk = ~ahb_hclk;

  // Control outputs after both resets
  task automatic check_outputs(string when);
    if ($isunknown({kp_tready, hom_valid, ahb_hreadyout, ahb_hresp, irq})) begin
      $display("XCHECK FAIL %s: kp_tready=%b hom_valid=%b hreadyout=%b hresp=%b irq=%b",
               when, kp_tready, hom_valid, ahb_hreadyout, ahb_hresp, irq);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(posedge ahb_hclk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge ahb_hclk);
    ahb_hresetn <= 1'b1;

    // The core loads its configuration within a few dozen cycles
    repeat (200) begin
      @(negedge core_clk);
      check_outputs("after reset");
    end

    if (kp_tready !== 1'b1) begin
      $display("XCHECK FAIL kp_tready did not rise after the configuration load");
      errors++;
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
