// =============================================================================
// fme_tb_loads.sv          Register group clocks against their loads
// =============================================================================

module fme_tb_load_check (
  input logic clk,
  input logic rst_n,
  input logic gclk,
  input logic load
);

  timeunit 1ns;
  timeprecision 1ps;

  longint loads = 0;
  longint edges = 0;
  bit     reset_seen = 1'b0;

  // Both count once the first reset has been released, because a
  // four-state start leaves the enables unknown until then
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  // The load condition is read on the core edge, before it changes
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && load) begin
      loads++;
    end
  end

  always @(posedge gclk) begin
    if (reset_seen && rst_n === 1'b1) begin
      edges++;
    end
  end

  final begin
    if ($test$plusargs("count_report")) begin
      $display("LOADS %m: %0d gated clock edges, %0d loads", edges, loads);
    end
    if (edges != loads) begin
      $error("%m: %0d gated clock edges against %0d loads", edges, loads);
    end
  end

endmodule

// Keypoint entries of the skid buffer, each loaded on a push into it
bind fme_ingest fme_tb_load_check u_entry0_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (entry_clk[0]),
  .load  (push && !write_ptr_q)
);

bind fme_ingest fme_tb_load_check u_entry1_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (entry_clk[1]),
  .load  (push && write_ptr_q)
);

// Result register
bind fme_output fme_tb_load_check u_result_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (result_clk),
  .load  (load)
);

// Sample slots, each loaded on the fetch of its own record
bind fme_sampler fme_tb_load_check u_slot0_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (sample_clk[0]),
  .load  (fetch2_valid && fetch2_slot == 2'd0)
);

bind fme_sampler fme_tb_load_check u_slot1_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (sample_clk[1]),
  .load  (fetch2_valid && fetch2_slot == 2'd1)
);

bind fme_sampler fme_tb_load_check u_slot2_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (sample_clk[2]),
  .load  (fetch2_valid && fetch2_slot == 2'd2)
);

bind fme_sampler fme_tb_load_check u_slot3_check (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (sample_clk[3]),
  .load  (fetch2_valid && fetch2_slot == 2'd3)
);
