// =============================================================================
// fme_match_list.sv        Binned match list in two 256x64 macros
// =============================================================================

module fme_match_list
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Records from the match select
  input  logic             rec_write,
  input  logic             rec_last,
  input  logic [2:0]       rec_bin,
  input  logic [63:0]      rec_data,
  output logic             frame_end,

  // Counters
  input  logic             list_clear,
  output logic [9:0]       records,
  output logic [9:0]       dropped,
  output logic [7:0][6:0]  bin_count,

  // Estimator reads
  input  logic [1:0]       rd_ce,
  input  logic [1:0][7:0]  rd_addr,
  output logic [1:0][63:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Bin with room
  // ---------------------------------------------------------------------------

  logic [7:0] room;
  logic [7:0] candidate;
  logic       write_found;
  logic [2:0] write_bin;
  logic [5:0] write_entry;
  logic       write_en;

  always_comb begin
    for (int b = 0; b < LIST_BINS; b++) begin
      room[b] = ~bin_count[b][6];
    end
    candidate   = room & (8'hFF << rec_bin);
    write_found = |candidate;
    write_bin   = '0;
    for (int b = LIST_BINS - 1; b >= 0; b--) begin
      if (candidate[b]) begin
        write_bin = 3'(b);
      end
    end
  end

  assign write_entry = bin_count[write_bin][5:0];
  assign write_en    = rec_write & write_found;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      records   <= '0;
      dropped   <= '0;
      bin_count <= '0;
    end else if (write_en) begin
      records              <= records + 10'd1;
      bin_count[write_bin] <= bin_count[write_bin] + 7'd1;
    end else if (rec_write && dropped != 10'h3FF) begin
      dropped <= dropped + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= rec_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros, even entries in u_list0 and odd entries in u_list1
  // ---------------------------------------------------------------------------

  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_rd;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_we[m]   = write_en & (write_entry[0] == m[0]);
      macro_ce[m]   = macro_we[m] | rd_ce[m];
      macro_addr[m] = macro_we[m] ? {write_bin, write_entry[5:1]} : rd_addr[m];
    end
  end

  fme_sram_256x64 u_list0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      (macro_addr[0]),
    .wd        (rec_data),
    .rd        (macro_rd[0])
  );

  fme_sram_256x64 u_list1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      (macro_addr[1]),
    .wd        (rec_data),
    .rd        (macro_rd[1])
  );

  always_ff @(posedge clk) begin
    rd_data <= macro_rd;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The list has one owner at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(rec_write && (|rd_ce)));

endmodule
