// =============================================================================
// fme_regs.sv              AHB-Lite slave and register file
// =============================================================================

module fme_regs
  import fme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output config_t     live_cfg,
  output logic        apply,
  input  logic        apply_pending,
  input  logic        apply_pending_next,
  input  logic        status_load,
  input  status_t     status_copy,
  input  logic        status_mark
);

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       transfer;
  logic       write_q;
  logic [9:0] word_q;

  // ahb_hresetn is taken without a synchronizer, so the address phase on
  // the first edge after its release is accepted
  assign transfer = rst_n & hsel & htrans[1] & hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= transfer & hwrite;
    end
  end

  // The word is used only together with write_q, so it loads every cycle
  always_ff @(posedge clk) begin
    word_q <= haddr[11:2];
  end

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  localparam int CFG_REGS = 10;

  logic                write_ctrl;
  logic                write_status;
  logic [CFG_REGS-1:0] write_cfg;

  assign write_ctrl   = write_q & (word_q == REG_CTRL[11:2]);
  assign write_status = write_q & (word_q == REG_STATUS[11:2]);

  for (genvar k = 0; k < CFG_REGS; k++) begin : g_write_cfg
    assign write_cfg[k] = write_q & (word_q == REG_CELL_RECIP[11:2] + 10'(k));
  end

  assign apply = write_ctrl & hwdata[0];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [15:0]  recip_x;
  logic [15:0]  recip_y;
  logic [7:0]   ratio;
  logic [8:0]   max_dist;
  logic [12:0]  image_w;
  logic [12:0]  image_h;
  logic [11:0]  tolerance;
  logic [9:0]   max_iter;
  logic [7:0]   grow_interval;
  logic [11:0]  confidence;
  logic [9:0]   min_inliers;
  logic [31:0]  seed;
  logic [31:0]  den_min;
  logic [31:0]  w_min;
  logic [15:0]  tag;

  // Each register has its own clock gate, so its flops load hwdata without a
  // hold mux. The gate also opens during reset, and an opening without a
  // write loads the defaults. The reset pin stays out of the data, so the
  // data always agrees with the enable that the gate latched.
  logic [CFG_REGS-1:0] cfg_clk;

  for (genvar k = 0; k < CFG_REGS; k++) begin : g_cfg_gate
    fme_clock_gate u_gate (
      .clk     (clk),
      .en      (write_cfg[k] | ~rst_n),
      .test_en (test_mode),
      .gclk    (cfg_clk[k])
    );
  end

  always_ff @(posedge cfg_clk[0]) begin
    if (write_cfg[0]) begin
      recip_x <= hwdata[15:0];
      recip_y <= hwdata[31:16];
    end else begin
      recip_x <= CONFIG_DEFAULT.recip_x;
      recip_y <= CONFIG_DEFAULT.recip_y;
    end
  end

  always_ff @(posedge cfg_clk[1]) begin
    if (write_cfg[1]) begin
      ratio    <= hwdata[7:0];
      max_dist <= hwdata[16:8];
    end else begin
      ratio    <= CONFIG_DEFAULT.ratio;
      max_dist <= CONFIG_DEFAULT.max_dist;
    end
  end

  always_ff @(posedge cfg_clk[2]) begin
    if (write_cfg[2]) begin
      image_w <= hwdata[12:0];
      image_h <= hwdata[28:16];
    end else begin
      image_w <= CONFIG_DEFAULT.image_w;
      image_h <= CONFIG_DEFAULT.image_h;
    end
  end

  always_ff @(posedge cfg_clk[3]) begin
    if (write_cfg[3]) begin
      tolerance <= hwdata[11:0];
    end else begin
      tolerance <= CONFIG_DEFAULT.tolerance;
    end
  end

  always_ff @(posedge cfg_clk[4]) begin
    if (write_cfg[4]) begin
      max_iter      <= hwdata[9:0];
      grow_interval <= hwdata[23:16];
    end else begin
      max_iter      <= CONFIG_DEFAULT.max_iter;
      grow_interval <= CONFIG_DEFAULT.grow_interval;
    end
  end

  always_ff @(posedge cfg_clk[5]) begin
    if (write_cfg[5]) begin
      confidence  <= hwdata[11:0];
      min_inliers <= hwdata[25:16];
    end else begin
      confidence  <= CONFIG_DEFAULT.confidence;
      min_inliers <= CONFIG_DEFAULT.min_inliers;
    end
  end

  always_ff @(posedge cfg_clk[6]) begin
    if (write_cfg[6]) begin
      seed <= hwdata;
    end else begin
      seed <= CONFIG_DEFAULT.seed;
    end
  end

  always_ff @(posedge cfg_clk[7]) begin
    if (write_cfg[7]) begin
      den_min <= hwdata;
    end else begin
      den_min <= CONFIG_DEFAULT.den_min;
    end
  end

  always_ff @(posedge cfg_clk[8]) begin
    if (write_cfg[8]) begin
      w_min <= hwdata;
    end else begin
      w_min <= CONFIG_DEFAULT.w_min;
    end
  end

  always_ff @(posedge cfg_clk[9]) begin
    if (write_cfg[9]) begin
      tag <= hwdata[15:0];
    end else begin
      tag <= CONFIG_DEFAULT.tag;
    end
  end

  assign live_cfg = '{
    recip_x:       recip_x,
    recip_y:       recip_y,
    ratio:         ratio,
    max_dist:      max_dist,
    image_w:       image_w,
    image_h:       image_h,
    tolerance:     tolerance,
    max_iter:      max_iter,
    grow_interval: grow_interval,
    confidence:    confidence,
    min_inliers:   min_inliers,
    seed:          seed,
    den_min:       den_min,
    w_min:         w_min,
    tag:           tag
  };

  // ---------------------------------------------------------------------------
  // Control, status and interrupt
  // ---------------------------------------------------------------------------

  logic    irq_en;
  logic    drop_irq_en;
  logic    frame_done;
  logic    list_drop;
  status_t stat;

  logic    irq_en_next;
  logic    drop_irq_en_next;
  logic    frame_done_next;
  logic    list_drop_set;
  logic    list_drop_next;

  assign irq_en_next      = write_ctrl ? hwdata[1] : irq_en;
  assign drop_irq_en_next = write_ctrl ? hwdata[2] : drop_irq_en;
  assign frame_done_next  = status_load | (frame_done & ~(write_status & hwdata[1]));

  // A snapshot that arrives with dropped records, its own or those of the
  // snapshots it replaced, wins over a clear on the same edge, as FRAME_DONE
  // does
  assign list_drop_set  = status_load & ((status_copy.dropped != '0) | status_mark);
  assign list_drop_next = list_drop_set | (list_drop & ~(write_status & hwdata[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_en      <= 1'b0;
      drop_irq_en <= 1'b0;
      frame_done  <= 1'b0;
      list_drop   <= 1'b0;
      irq         <= 1'b0;
    end else begin
      irq_en      <= irq_en_next;
      drop_irq_en <= drop_irq_en_next;
      frame_done  <= frame_done_next;
      list_drop   <= list_drop_next;
      irq         <= (frame_done_next & irq_en_next) | (list_drop_next & drop_irq_en_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat <= '0;
    end else if (status_load) begin
      stat <= status_copy;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A read whose address phase meets the data phase of a write to the same
  // register takes hwdata, so the read returns the value after the write.
  // STATUS is always read as it will be after this edge.
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [31:0] write_mask;
  logic        forward;

  // The ID's low byte, the revision, comes from cells that a change of the
  // metal layers alone can rewire (fme_revision.sv)
  fme_revision u_revision (
    .rev (revision)
  );

  assign read_word = haddr[11:2];
  assign forward   = write_q & (word_q == read_word);

  always_comb begin
    read_value = '0;
    write_mask = '0;
    case (read_word)
      REG_ID[11:2]: begin
        read_value = {ID_VALUE[31:8], revision};
      end
      REG_CTRL[11:2]: begin
        read_value[1] = irq_en;
        read_value[2] = drop_irq_en;
        write_mask    = 32'h0000_0006;
      end
      REG_STATUS[11:2]: begin
        read_value[0] = apply_pending_next;
        read_value[1] = frame_done_next;
        read_value[2] = list_drop_next;
      end
      REG_CELL_RECIP[11:2]: begin
        read_value = {live_cfg.recip_y, live_cfg.recip_x};
        write_mask = 32'hFFFF_FFFF;
      end
      REG_MATCH[11:2]: begin
        read_value[16:0] = {live_cfg.max_dist, live_cfg.ratio};
        write_mask       = 32'h0001_FFFF;
      end
      REG_IMAGE_SIZE[11:2]: begin
        read_value[12:0]  = live_cfg.image_w;
        read_value[28:16] = live_cfg.image_h;
        write_mask        = 32'h1FFF_1FFF;
      end
      REG_TOLERANCE[11:2]: begin
        read_value[11:0] = live_cfg.tolerance;
        write_mask       = 32'h0000_0FFF;
      end
      REG_ITER[11:2]: begin
        read_value[9:0]   = live_cfg.max_iter;
        read_value[23:16] = live_cfg.grow_interval;
        write_mask        = 32'h00FF_03FF;
      end
      REG_CONFIDENCE[11:2]: begin
        read_value[11:0]  = live_cfg.confidence;
        read_value[25:16] = live_cfg.min_inliers;
        write_mask        = 32'h03FF_0FFF;
      end
      REG_SEED[11:2]: begin
        read_value = live_cfg.seed;
        write_mask = 32'hFFFF_FFFF;
      end
      REG_DEN_MIN[11:2]: begin
        read_value = live_cfg.den_min;
        write_mask = 32'hFFFF_FFFF;
      end
      REG_W_MIN[11:2]: begin
        read_value = live_cfg.w_min;
        write_mask = 32'hFFFF_FFFF;
      end
      REG_CFG_TAG[11:2]: begin
        read_value[15:0] = live_cfg.tag;
        write_mask       = 32'h0000_FFFF;
      end
      REG_STAT_FRAME[11:2]: begin
        read_value = {stat.tag, stat.frame_count};
      end
      REG_STAT_LIST[11:2]: begin
        read_value[9:0]   = stat.records;
        read_value[25:16] = stat.dropped;
      end
      REG_STAT_EST[11:2]: begin
        read_value[9:0]   = stat.inliers;
        read_value[25:16] = stat.iterations;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  logic [31:0] forward_mask;

  assign forward_mask = forward ? write_mask : '0;

  always_ff @(posedge clk) begin
    if (transfer && !hwrite) begin
      hrdata <= (hwdata & forward_mask) | (read_value & ~forward_mask);
    end else begin
      hrdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus properties
  // ---------------------------------------------------------------------------

  a_okay_only: assert property (
    @(posedge clk) hreadyout && !hresp);

  // APPLY_PENDING as read must agree with the state it forecast
  a_pending_forecast: assert property (
    @(posedge clk) disable iff (!rst_n) 1'b1 |=> apply_pending == $past(apply_pending_next));

endmodule
