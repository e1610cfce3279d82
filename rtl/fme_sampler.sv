// =============================================================================
// fme_sampler.sv           Top set and draw of four distinct records
// =============================================================================

module fme_sampler
  import fme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t          cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]       records,
  input  logic [7:0][6:0]  bin_count,

  // Requests from the scorer
  input  logic             start,
  input  logic             draw,
  input  logic [9:0]       iteration,

  // List reads
  output logic [1:0]       rd_ce,
  output logic [1:0][7:0]  rd_addr,
  input  logic [1:0][63:0] rd_data,

  // Sample
  output logic             valid,
  output logic             full_set,
  output logic [3:0][63:0] sample
);

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  // ---------------------------------------------------------------------------
  // Prefix counts n(b), one bin per cycle after start
  // ---------------------------------------------------------------------------

  logic            scan_active;
  logic [2:0]      scan_bin;
  logic [9:0]      scan_sum;
  logic [9:0]      scan_next;
  logic [7:0][9:0] prefix;

  assign scan_next = scan_sum + 10'(bin_count[scan_bin]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (start) begin
      scan_active <= 1'b1;
    end else if (scan_bin == 3'd7) begin
      scan_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_bin <= '0;
      scan_sum <= '0;
    end else if (scan_active) begin
      prefix[scan_bin] <= scan_next;
      scan_sum         <= scan_next;
      scan_bin         <= scan_bin + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Top set of this draw
  // ---------------------------------------------------------------------------

  logic       draw_wait;
  logic       setup;
  logic [2:0] first_top;
  logic [7:0] grow_interval;
  logic [2:0] top;
  logic [7:0] grow_count;
  logic [2:0] top_next;
  logic [7:0] grow_next;
  logic [9:0] top_size;

  // Bins 0 to first_top hold at least four records
  always_comb begin
    first_top = '0;
    for (int b = 0; b < LIST_BINS - 1; b++) begin
      if (prefix[b] < 10'd4) begin
        first_top = 3'(b + 1);
      end
    end
  end

  assign grow_interval = (cfg.grow_interval == 8'd0) ? 8'd1 : cfg.grow_interval;
  assign setup         = (draw || draw_wait) && !scan_active;

  always_comb begin
    if (iteration == 10'd1) begin
      top_next  = first_top;
      grow_next = 8'd1;
    end else if (grow_count == grow_interval) begin
      top_next  = (top == 3'd7) ? top : top + 3'd1;
      grow_next = 8'd1;
    end else begin
      top_next  = top;
      grow_next = grow_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_wait <= 1'b0;
      full_set  <= 1'b0;
    end else begin
      draw_wait <= (draw || draw_wait) && scan_active;
      if (setup) begin
        full_set <= prefix[top_next] == records;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      top        <= top_next;
      grow_count <= grow_next;
      top_size   <= prefix[top_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate indices, one per cycle
  // ---------------------------------------------------------------------------

  logic            generating;
  logic [31:0]     state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]     product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            cand_valid;
  logic [9:0]      cand_index;
  logic [31:0]     cand_state;
  logic [1:0]      taken;
  logic [2:0][9:0] picked;
  logic            repeated;
  logic            accept;
  logic            last_accept;

  assign product = state[31:16] * top_size;

  always_comb begin
    repeated = 1'b0;
    for (int m = 0; m < 3; m++) begin
      if (m < int'(taken) && picked[m] == cand_index) begin
        repeated = 1'b1;
      end
    end
  end

  assign accept      = cand_valid && !repeated;
  assign last_accept = accept && taken == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generating <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (setup) begin
        generating <= 1'b1;
      end else if (last_accept) begin
        generating <= 1'b0;
      end
      cand_valid <= generating && !last_accept;
    end
  end

  // The generator runs one step ahead of the accept stage, so the state of
  // the fourth accepted candidate is restored for the next draw.
  always_ff @(posedge clk) begin
    if (start) begin
      state <= (cfg.seed == 32'd0) ? 32'd1 : cfg.seed;
    end else if (setup) begin
      state <= xorshift(state);
    end else if (last_accept) begin
      state <= cand_state;
    end else if (generating) begin
      state <= xorshift(state);
    end
  end

  always_ff @(posedge clk) begin
    cand_index <= product[25:16];
    cand_state <= state;
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      taken <= '0;
    end else if (accept) begin
      taken <= taken + 2'd1;
      if (taken != 2'd3) begin
        picked[taken] <= cand_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin and entry of each accepted index
  // ---------------------------------------------------------------------------

  logic       look_valid;
  logic [9:0] look_index;
  logic [1:0] look_slot;
  logic [6:0] look_above;
  logic [2:0] look_bin;
  logic [9:0] look_base;
  logic [5:0] look_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    look_index <= cand_index;
    look_slot  <= taken;
    for (int b = 0; b < LIST_BINS - 1; b++) begin
      look_above[b] <= cand_index >= prefix[b];
    end
  end

  always_comb begin
    look_bin  = '0;
    look_base = '0;
    for (int b = 0; b < LIST_BINS - 1; b++) begin
      if (look_above[b]) begin
        look_bin  = 3'(b + 1);
        look_base = prefix[b];
      end
    end
  end

  assign look_entry = 6'(look_index - look_base);

  // ---------------------------------------------------------------------------
  // Reads and sample
  // ---------------------------------------------------------------------------

  logic [1:0] issue_slot;
  logic       fetch1_valid;
  logic [1:0] fetch1_slot;
  logic       fetch1_macro;
  logic       fetch2_valid;
  logic [1:0] fetch2_slot;
  logic       fetch2_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce        <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      valid        <= 1'b0;
    end else begin
      rd_ce[0]     <= look_valid && !look_entry[0];
      rd_ce[1]     <= look_valid && look_entry[0];
      fetch1_valid <= |rd_ce;
      fetch2_valid <= fetch1_valid;
      valid        <= fetch2_valid && fetch2_slot == 2'd3;
    end
  end

  logic [7:0] read_addr;

  assign rd_addr[0] = read_addr;
  assign rd_addr[1] = read_addr;

  always_ff @(posedge clk) begin
    read_addr    <= {look_bin, look_entry[5:1]};
    issue_slot   <= look_slot;
    fetch1_slot  <= issue_slot;
    fetch1_macro <= rd_ce[1];
    fetch2_slot  <= fetch1_slot;
    fetch2_macro <= fetch1_macro;
  end

  // Each slot of the sample is clocked only on its own fetch
  logic [3:0] sample_clk;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    fme_clock_gate u_gate (
      .clk     (clk),
      .en      (fetch2_valid & (fetch2_slot == 2'(s))),
      .test_en (test_mode),
      .gclk    (sample_clk[s])
    );

    always_ff @(posedge sample_clk[s]) begin
      sample[s] <= rd_data[fetch2_macro];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A draw is requested only once the previous one is complete
  assert property (@(posedge clk) disable iff (!rst_n)
    draw |-> !(generating || draw_wait || look_valid || (|rd_ce) || fetch1_valid || fetch2_valid));

endmodule
