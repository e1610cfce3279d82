// =============================================================================
// fme_tb_access.sv         Macro access count against the model
// =============================================================================

module fme_tb_access_check
  import fme_model_pkg::*;
(
  input logic clk,
  input logic core_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edges = 0;
  bit     reset_seen = 1'b0;
  int     macro = -1;
  string  path;

  // The macro is found from the wrapper's instance name
  initial begin
    string names [MACROS];
    names = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_pos0", "u_pos1", "u_list0", "u_list1"};
    path  = $sformatf("%m");
    foreach (names[m])
      for (int n = 0; n + names[m].len() < path.len(); n++)
        if (path.substr(n, n + names[m].len()) == {names[m], "."})
          macro = m;
  end

  // Edges count once the first core reset has been released. A four-state
  // start leaves the access flops unknown until the reset's first edge.
  always @(core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && core_rst_n === 1'b1) begin
      edges++;
    end
  end

  final begin
    longint expected;
    longint allowed;
    if (macro < 0) begin
      $error("%m: no macro of the model is named in this path");
    end else begin
      expected = macro_accesses[macro];
      allowed  = macro_allowance[macro];
      if ($test$plusargs("count_report")) begin
        $display("ACCESS %s: %0d clock edges, %0d scheduled, up to %0d more at frame ends",
                 path, edges, expected, allowed);
      end
      if (edges < expected || edges > expected + allowed) begin
        $error("%m: %0d macro clock edges against %0d scheduled accesses (%0d more allowed)",
               edges, expected, allowed);
      end
    end
  end

endmodule

bind fakeram7_256x256 fme_tb_access_check u_access_check (
  .clk        (clk),
  .core_rst_n (dut.core_rst_n)
);

bind fakeram_256x64 fme_tb_access_check u_access_check (
  .clk        (clk),
  .core_rst_n (dut.core_rst_n)
);
