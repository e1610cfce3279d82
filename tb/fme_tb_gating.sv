// =============================================================================
// fme_tb_gating.sv         Check of the SRAM macro clock gates
// =============================================================================

module fme_tb_gating_check (
  input logic clk,
  input logic ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  bit          armed = 1'b0;
  int unsigned idle_edges = 0;

  // The check starts at the first fall of ce_in. Before a reset has acted,
  // a netlist's random start can leave the gate's latch and the access
  // flops disagreeing, and a four-state start leaves both unknown.
  always @(negedge ce_in) begin
    armed = 1'b1;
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
  end

  final begin
    if (idle_edges > 1) begin
      $error("%m: %0d macro clock edges while ce_in was low", idle_edges);
    end
  end

endmodule

// Macros
bind fakeram7_256x256 fme_tb_gating_check u_gating_check (
  .clk   (clk),
  .ce_in (ce_in)
);

bind fakeram_256x64 fme_tb_gating_check u_gating_check (
  .clk   (clk),
  .ce_in (ce_in)
);
