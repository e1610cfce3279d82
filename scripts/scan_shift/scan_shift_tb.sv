// =============================================================================
// scan_shift_tb.sv         Shift test of every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 8;
  localparam int  PATTERN = 96;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         ahb_hclk = 1'b0;

  // Shift mode: both resets are held released, so the chains see no reset
  // edge, and the functional inputs are quiet.
  logic         core_rst_n  = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic         scan_en     = 1'b1;
  logic         test_mode   = 1'b1;
  logic [7:0]   scan_in     = '0;

  logic         kp_tvalid  = 1'b0;
  logic [287:0] kp_tdata   = '0;
  logic         kp_tlast   = 1'b0;
  logic         hom_ready  = 1'b0;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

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
  // Chains under test
  // ---------------------------------------------------------------------------

  // Latency is the number of shift cycles from scan_in to scan_out, and
  // invert is the parity of the inversions along the chain. A chain without
  // a latency could not be traced and is left unchecked here.
  int  latency [CHAINS];
  bit  invert  [CHAINS];
  int  checked [CHAINS];
  int  wrong   [CHAINS];
  int  first   [CHAINS];
  int  longest = 0;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Alternating bits, then a walking one and a walking zero, whose single
  // marked bit shows the chain length exactly.
  function automatic bit pattern(int index);
    if (index < 32) begin
      return index[0];
    end else if (index < 64) begin
      return index == 40;
    end else begin
      return index != 72;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Both clocks rise every 10 ns from 10 ns on. Bit k of the pattern is
  // driven 2 ns after rising edge k, and scan_out is sampled 1 ns before
  // edge k + 1, so neither moves near an edge.
  initial begin
    int cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("latency_%0d=%%d", chain), latency[chain])) begin
        latency[chain] = -1;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), parity)) begin
        parity = 0;
      end
      invert[chain]  = parity[0];
      checked[chain] = 0;
      wrong[chain]   = 0;
      first[chain]   = -1;
      if (latency[chain] > longest) begin
        longest = latency[chain];
      end
    end
    cycles = longest + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern(cycle) : 1'b0;
      end

      #3.0;
      core_clk = 1'b0;
      ahb_hclk = 1'b0;

      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (latency[chain] < 0) begin
          continue;
        end
        index = cycle - latency[chain];
        if (index < 0 || index >= PATTERN) begin
          continue;
        end
        checked[chain]++;
        if (scan_out[chain] !== (pattern(index) ^ invert[chain])) begin
          if (wrong[chain] == 0) begin
            first[chain] = index;
          end
          wrong[chain]++;
        end
      end

      #1.0;
      core_clk = 1'b1;
      ahb_hclk = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (latency[chain] < 0) begin
        $display("SHIFT chain %0d untraced", chain);
      end else begin
        $display("SHIFT chain %0d checked %0d wrong %0d first %0d",
                 chain, checked[chain], wrong[chain], first[chain]);
      end
    end
    $finish;
  end

endmodule
