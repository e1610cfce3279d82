// =============================================================================
// fme_ingest.sv            Keypoint intake, cell choice and bank slots
// =============================================================================

module fme_ingest
  import fme_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Keypoint stream
  input  logic            kp_tvalid,
  output logic            kp_tready,
  input  logic [287:0]    kp_tdata,
  input  logic            kp_tlast,

  // Configuration and prediction
  // verilator lint_off UNUSEDSIGNAL
  input  config_t         cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            cfg_valid,
  input  logic            cfg_hold,
  output logic            cfg_boundary,
  input  logic [17:0]     pred_a11,
  input  logic [17:0]     pred_a12,
  input  logic [17:0]     pred_a21,
  input  logic [17:0]     pred_a22,
  input  logic [19:0]     pred_b1,
  input  logic [19:0]     pred_b2,

  // Frame ownership
  input  logic            frame_release,
  output logic            parity,

  // Descriptor banks
  output logic [3:0]      bank_ce,
  output logic [3:0]      bank_we,
  output logic [3:0][7:0] bank_addr,

  // Hamming slices
  output logic            query_load,
  output logic [255:0]    query_desc,
  output logic            cand_step,
  output logic            cand_first,
  output logic [3:0]      cand_valid,

  // Match select
  output logic            kp_issue,
  output logic [3:0]      kp_gcol,
  output logic [2:0]      kp_grow,
  output logic [15:0]     kp_x,
  output logic [15:0]     kp_y,
  output logic            kp_last,

  // Current-frame positions
  output logic            pos_cur_ce,
  output logic            pos_cur_we,
  output logic [7:0]      pos_cur_addr,
  output logic [63:0]     pos_cur_wd,
  input  logic [63:0]     pos_cur_rd
);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [1:0][288:0] entry_q;
  logic              write_ptr_q;
  logic              read_ptr_q;
  logic [1:0]        count_q;
  logic [1:0]        count_next;
  logic              ready_q;
  logic              push;
  logic              pop;

  logic [288:0]      head;
  logic [255:0]      head_desc;
  logic [15:0]       head_x;
  logic [15:0]       head_y;
  logic              head_last;

  logic [7:1]        stage_q;

  // The issued keypoint stays at the head until its descriptor moves into
  // the query registers, so an entry is freed four cycles after its issue.
  assign kp_tready  = ready_q & rst_n;
  assign push       = kp_tvalid & kp_tready;
  assign pop        = stage_q[4];
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      count_q     <= count_next;
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q  <= read_ptr_q ^ pop;
      ready_q     <= cfg_valid & (count_next != 2'd2);
    end
  end

  // Each entry is clocked only on its pushes
  logic [1:0] entry_clk;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    fme_clock_gate u_gate (
      .clk     (clk),
      .en      (push & (write_ptr_q == 1'(i))),
      .test_en (test_mode),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q[i] <= {kp_tlast, kp_tdata};
    end
  end

  assign head      = entry_q[read_ptr_q];
  assign head_desc = head[255:0];
  assign head_x    = head[271:256];
  assign head_y    = head[287:272];
  assign head_last = head[288];

  // ---------------------------------------------------------------------------
  // Issue and frame state
  // ---------------------------------------------------------------------------

  logic issue;
  logic parity_q;
  logic boundary_q;
  logic closed_q;

  // A waiting configuration is loaded in a boundary cycle, so the first
  // keypoint of a frame is held while cfg_hold is high.
  assign issue = (count_q != 2'd0) & ~|stage_q[4:1] & ~closed_q & ~(boundary_q & cfg_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q    <= '0;
      parity_q   <= 1'b0;
      boundary_q <= 1'b1;
      closed_q   <= 1'b0;
    end else begin
      stage_q <= {stage_q[6:1], issue};
      if (frame_release) begin
        parity_q   <= ~parity_q;
        boundary_q <= 1'b1;
        closed_q   <= 1'b0;
      end else if (issue) begin
        boundary_q <= 1'b0;
        closed_q   <= head_last;
      end
    end
  end

  assign parity       = parity_q;
  assign cfg_boundary = boundary_q;

  // ---------------------------------------------------------------------------
  // Products of the head keypoint
  // ---------------------------------------------------------------------------

  logic signed [17:0] coef_a11;
  logic signed [17:0] coef_a12;
  logic signed [17:0] coef_a21;
  logic signed [17:0] coef_a22;
  logic signed [19:0] coef_b1;
  logic signed [19:0] coef_b2;
  logic signed [8:0]  x_low;
  logic signed [8:0]  x_high;
  logic signed [8:0]  y_low;
  logic signed [8:0]  y_high;

  assign coef_a11 = pred_a11;
  assign coef_a12 = pred_a12;
  assign coef_a21 = pred_a21;
  assign coef_a22 = pred_a22;
  assign coef_b1  = pred_b1;
  assign coef_b2  = pred_b2;
  assign x_low    = {1'b0, head_x[7:0]};
  assign x_high   = {1'b0, head_x[15:8]};
  assign y_low    = {1'b0, head_y[7:0]};
  assign y_high   = {1'b0, head_y[15:8]};

  logic signed [25:0] a11_x_low_q;
  logic signed [25:0] a11_x_high_q;
  logic signed [25:0] a12_y_low_q;
  logic signed [25:0] a12_y_high_q;
  logic signed [25:0] a21_x_low_q;
  logic signed [25:0] a21_x_high_q;
  logic signed [25:0] a22_y_low_q;
  logic signed [25:0] a22_y_high_q;
  logic [23:0]        own_x_low_q;
  logic [23:0]        own_x_high_q;
  logic [23:0]        own_y_low_q;
  logic [23:0]        own_y_high_q;

  // Each multiplier is split by bytes of its 16-bit operand and summed in
  // the next stage, so no stage holds a whole 18x16 product.
  always_ff @(posedge clk) begin
    a11_x_low_q  <= coef_a11 * x_low;
    a11_x_high_q <= coef_a11 * x_high;
    a12_y_low_q  <= coef_a12 * y_low;
    a12_y_high_q <= coef_a12 * y_high;
    a21_x_low_q  <= coef_a21 * x_low;
    a21_x_high_q <= coef_a21 * x_high;
    a22_y_low_q  <= coef_a22 * y_low;
    a22_y_high_q <= coef_a22 * y_high;
    own_x_low_q  <= head_x * cfg.recip_x[7:0];
    own_x_high_q <= head_x * cfg.recip_x[15:8];
    own_y_low_q  <= head_y * cfg.recip_y[7:0];
    own_y_high_q <= head_y * cfg.recip_y[15:8];
  end

  // ---------------------------------------------------------------------------
  // Predicted position and own cell
  // ---------------------------------------------------------------------------

  localparam logic signed [35:0] PREDICT_HALF = 36'sd8192;

  // The low bits of these sums are dropped by the floor.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] predict_x_sum;
  logic signed [35:0] predict_y_sum;
  logic [31:0]        own_x_sum;
  logic [31:0]        own_y_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]         own_col;
  logic [2:0]         own_row;

  // B is added as B * 2^14 before the shift, which equals adding it after.
  assign predict_x_sum = 36'(a11_x_low_q) + 36'(a12_y_low_q) + (36'(a11_x_high_q) <<< 8)
                       + (36'(a12_y_high_q) <<< 8) + (36'(coef_b1) <<< 14) + PREDICT_HALF;
  assign predict_y_sum = 36'(a21_x_low_q) + 36'(a22_y_low_q) + (36'(a21_x_high_q) <<< 8)
                       + (36'(a22_y_high_q) <<< 8) + (36'(coef_b2) <<< 14) + PREDICT_HALF;

  assign own_x_sum = {8'd0, own_x_low_q} + {own_x_high_q, 8'd0};
  assign own_y_sum = {8'd0, own_y_low_q} + {own_y_high_q, 8'd0};
  assign own_col   = (|own_x_sum[31:24]) ? 4'd15 : own_x_sum[23:20];
  assign own_row   = (|own_y_sum[31:23]) ? 3'd7 : own_y_sum[22:20];

  logic signed [21:0] predict_x_q;
  logic signed [21:0] predict_y_q;
  logic [3:0]         own_col_q;
  logic [2:0]         own_row_q;

  always_ff @(posedge clk) begin
    predict_x_q <= predict_x_sum[35:14];
    predict_y_q <= predict_y_sum[35:14];
    own_col_q   <= own_col;
    own_row_q   <= own_row;
  end

  // ---------------------------------------------------------------------------
  // Occupancy of both frames
  // ---------------------------------------------------------------------------

  // Indexed by parity, bank and {row[2:1], col[3:1]}; each count is 0 to 4.
  logic [1:0][3:0][31:0][2:0] occupancy_q;

  logic [1:0] own_bank;
  logic [4:0] own_index;
  logic [2:0] own_count;
  logic       own_store;

  assign own_bank  = {own_row_q[0], own_col_q[0]};
  assign own_index = {own_row_q[2:1], own_col_q[3:1]};
  assign own_count = occupancy_q[parity_q][own_bank][own_index];
  assign own_store = ~own_count[2];

  // Frame release and a count update never meet, because nothing is in
  // flight when the list is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else if (frame_release) begin
      occupancy_q[~parity_q] <= '0;
    end else if (stage_q[2] && own_store) begin
      occupancy_q[parity_q][own_bank][own_index] <= own_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Own slot and position read-modify-write
  // ---------------------------------------------------------------------------

  logic [3:0]  slot_col_q;
  logic [2:0]  slot_row_q;
  logic [1:0]  slot_q;
  logic        store_q;
  logic [15:0] hold_x_q;
  logic [15:0] hold_y_q;
  logic        hold_last_q;
  logic [31:0] own_position;

  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      slot_col_q <= own_col_q;
      slot_row_q <= own_row_q;
      slot_q     <= own_count[1:0];
      store_q    <= own_store;
    end
    if (stage_q[4]) begin
      hold_x_q    <= head_x;
      hold_y_q    <= head_y;
      hold_last_q <= head_last;
    end
  end

  assign own_position = {hold_y_q, hold_x_q};
  assign pos_cur_addr = {slot_row_q, slot_col_q, slot_q[1]};

  // An odd slot's word is read three cycles after the issue and written
  // back with this keypoint's half three cycles later. An even slot's word
  // is written without a read, because its odd half holds no position of
  // the current frame until the next keypoint of the cell stores one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_cur_ce <= 1'b0;
      pos_cur_we <= 1'b0;
    end else begin
      pos_cur_ce <= (stage_q[2] & own_store & own_count[0]) | (stage_q[5] & store_q);
      pos_cur_we <= stage_q[5] & store_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[5]) begin
      pos_cur_wd <= slot_q[0] ? {own_position, pos_cur_rd[31:0]} : {pos_cur_rd[63:32], own_position};
    end
  end

  // ---------------------------------------------------------------------------
  // Search group
  // ---------------------------------------------------------------------------

  logic signed [8:0]  recip_x_low;
  logic signed [8:0]  recip_x_high;
  logic signed [8:0]  recip_y_low;
  logic signed [8:0]  recip_y_high;
  logic signed [29:0] group_x_low_q;
  logic signed [29:0] group_x_high_q;
  logic signed [29:0] group_y_low_q;
  logic signed [29:0] group_y_high_q;

  assign recip_x_low  = {1'b0, cfg.recip_x[7:0]};
  assign recip_x_high = {1'b0, cfg.recip_x[15:8]};
  assign recip_y_low  = {1'b0, cfg.recip_y[7:0]};
  assign recip_y_high = {1'b0, cfg.recip_y[15:8]};

  always_ff @(posedge clk) begin
    group_x_low_q  <= predict_x_q * recip_x_low;
    group_x_high_q <= predict_x_q * recip_x_high;
    group_y_low_q  <= predict_y_q * recip_y_low;
    group_y_high_q <= predict_y_q * recip_y_high;
  end

  // The corner nearest the prediction is at cell floor((P * RECIP + 2^19) / 2^20),
  // and the group's top-left cell is one less, clamped to the grid.
  localparam logic signed [37:0] GROUP_HALF = 38'sd524288;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [37:0] group_x_sum;
  logic signed [37:0] group_y_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] corner_col;
  logic signed [17:0] corner_row;
  logic               corner_col_low;
  logic               corner_col_high;
  logic               corner_row_low;
  logic               corner_row_high;
  logic [3:0]         group_col;
  logic [2:0]         group_col_even;
  logic [2:0]         group_row;
  logic [1:0]         group_row_even;

  assign group_x_sum = 38'(group_x_low_q) + (38'(group_x_high_q) <<< 8) + GROUP_HALF;
  assign group_y_sum = 38'(group_y_low_q) + (38'(group_y_high_q) <<< 8) + GROUP_HALF;
  assign corner_col  = group_x_sum[37:20];
  assign corner_row  = group_y_sum[37:20];

  assign corner_col_low  = corner_col < 18'sd2;
  assign corner_col_high = corner_col > 18'sd14;
  assign corner_row_low  = corner_row < 18'sd2;
  assign corner_row_high = corner_row > 18'sd6;

  // The even one of the group's two columns is the corner column with its
  // low bit cleared, so its half index comes straight from the corner.
  always_comb begin
    if (corner_col_low) begin
      group_col      = 4'd0;
      group_col_even = 3'd0;
    end else if (corner_col_high) begin
      group_col      = 4'd14;
      group_col_even = 3'd7;
    end else begin
      group_col      = corner_col[3:0] - 4'd1;
      group_col_even = corner_col[3:1];
    end
  end

  always_comb begin
    if (corner_row_low) begin
      group_row      = 3'd0;
      group_row_even = 2'd0;
    end else if (corner_row_high) begin
      group_row      = 3'd6;
      group_row_even = 2'd3;
    end else begin
      group_row      = corner_row[2:0] - 3'd1;
      group_row_even = corner_row[2:1];
    end
  end

  // Bank b serves the group cell of column parity b[0] and row parity b[1].
  logic [3:0][4:0] cell_index;
  logic [3:0][2:0] prev_count;

  for (genvar b = 0; b < 4; b++) begin : g_cell
    assign cell_index[b][2:0] = (b % 2 == 1) ? group_col[3:1] : group_col_even;
    assign cell_index[b][4:3] = (b / 2 == 1) ? group_row[2:1] : group_row_even;
    assign prev_count[b]      = occupancy_q[~parity_q][b][cell_index[b]];
  end

  logic [3:0]      group_col_q;
  logic [2:0]      group_row_q;
  logic [3:0][4:0] cell_index_q;
  logic [3:0][2:0] prev_count_q;

  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      group_col_q  <= group_col;
      group_row_q  <= group_row;
      cell_index_q <= cell_index;
      prev_count_q <= prev_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank slots
  // ---------------------------------------------------------------------------

  logic       read_slots;
  logic [1:0] read_slot;

  assign read_slots = |stage_q[6:4];
  assign read_slot  = {stage_q[5] | stage_q[6], stage_q[4] | stage_q[6]};

  // Slot 0 reads with the counts just looked up, slots 1 to 3 with the
  // registered ones, and the fifth slot writes the own cell.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (stage_q[3]) begin
        bank_ce[b] <= prev_count[b] != 3'd0;
        bank_we[b] <= 1'b0;
      end else if (read_slots) begin
        bank_ce[b] <= prev_count_q[b] > {1'b0, read_slot};
        bank_we[b] <= 1'b0;
      end else if (stage_q[7]) begin
        bank_ce[b] <= store_q & ({slot_row_q[0], slot_col_q[0]} == 2'(b));
        bank_we[b] <= store_q & ({slot_row_q[0], slot_col_q[0]} == 2'(b));
      end else begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_q[3]) begin
        bank_addr[b] <= {~parity_q, cell_index[b], 2'd0};
      end else if (read_slots) begin
        bank_addr[b] <= {~parity_q, cell_index_q[b], read_slot};
      end else if (stage_q[7]) begin
        bank_addr[b] <= {parity_q, slot_row_q[2:1], slot_col_q[3:1], slot_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice strobes and match select metadata
  // ---------------------------------------------------------------------------

  // The strobes follow each read by one cycle, while the raw bank output
  // is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_load <= 1'b0;
      cand_step  <= 1'b0;
      cand_first <= 1'b0;
      cand_valid <= '0;
      kp_issue   <= 1'b0;
    end else begin
      query_load <= stage_q[3];
      cand_step  <= |stage_q[7:4];
      cand_first <= stage_q[4];
      cand_valid <= bank_ce & {4{|stage_q[7:4]}};
      kp_issue   <= stage_q[7];
    end
  end

  assign query_desc = head_desc;
  assign kp_gcol    = group_col_q;
  assign kp_grow    = group_row_q;
  assign kp_x       = hold_x_q;
  assign kp_y       = hold_y_q;
  assign kp_last    = hold_last_q;

  // ---------------------------------------------------------------------------
  // Handshake and sequence checks
  // ---------------------------------------------------------------------------

  a_no_beat_in_reset : assert property (@(posedge clk) !rst_n |-> !(kp_tvalid && kp_tready));

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> count_q != 2'd2);

  a_issue_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> !($past(issue, 1) || $past(issue, 2) || $past(issue, 3) || $past(issue, 4)));

  a_close_on_last : assert property (@(posedge clk) disable iff (!rst_n) (issue && head_last) |=> closed_q);

  a_closed_until_release : assert property (@(posedge clk) disable iff (!rst_n)
    (closed_q && !frame_release) |=> closed_q);

  a_no_issue_when_closed : assert property (@(posedge clk) disable iff (!rst_n) closed_q |-> !issue);

  a_no_issue_on_load : assert property (@(posedge clk) disable iff (!rst_n)
    (cfg_boundary && cfg_hold) |-> !issue);

  a_release_idle : assert property (@(posedge clk) disable iff (!rst_n) frame_release |-> stage_q == '0);

endmodule
