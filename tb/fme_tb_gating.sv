// =============================================================================
// fme_tb_gating.sv         Check of the SRAM macro clock gates
// =============================================================================

module fme_tb_gating_check (
  input logic clk,
  input logic ce_in,
  input logic core_clk,
  input logic core_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  bit          reset_seen = 1'b0;
  bit          armed = 1'b0;
  int unsigned idle_edges = 0;
  int unsigned reset_edges = 0;
  int unsigned reset_accesses = 0;

  // The idle check starts once the first core reset has been released.
  // Before that, a netlist's random start can leave the gate's latch and the
  // access flops disagreeing, and a four-state start leaves both unknown.
  // The reset check counts core clock edges into the present reset.
  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (!core_rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      armed = 1'b1;
    end
  end

  // ce_in is read on the macro's own edge, as the macro reads it, so the
  // value is the one from before the edge that also updates the access flops
  always @(posedge clk) begin
    if (armed && ce_in !== 1'b1) begin
      idle_edges++;
      if (idle_edges == 1) begin
        $error("%m: macro clock edge at %0.3f ns while ce_in is %b", $realtime, ce_in);
      end
    end

    // The first edge of a reset clears the access flops, so the macro may
    // finish an access there and never later in the reset. The count may be
    // taken before or after this edge's increment.
    if (reset_edges >= 2) begin
      reset_accesses++;
      if (reset_accesses == 1) begin
        $error("%m: macro clock edge at %0.3f ns in a core reset", $realtime);
      end
    end
  end

  final begin
    if (idle_edges > 1) begin
      $error("%m: %0d macro clock edges while ce_in was low", idle_edges);
    end
    if (reset_accesses > 1) begin
      $error("%m: %0d macro clock edges in a core reset", reset_accesses);
    end
  end

endmodule

// Macros, with the core clock and reset at the design's own ports
bind fakeram7_256x256 fme_tb_gating_check u_gating_check (
  .clk        (clk),
  .ce_in      (ce_in),
  .core_clk   (dut.core_clk),
  .core_rst_n (dut.core_rst_n)
);

bind fakeram_256x64 fme_tb_gating_check u_gating_check (
  .clk        (clk),
  .ce_in      (ce_in),
  .core_clk   (dut.core_clk),
  .core_rst_n (dut.core_rst_n)
);
