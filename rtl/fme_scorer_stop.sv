// =============================================================================
// fme_scorer_stop.sv       Confidence stop rule with a serial multiplier
// =============================================================================

module fme_scorer_stop (
  input  logic        clk,
  input  logic        rst_n,

  // Frame start
  input  logic        prepare,
  input  logic [9:0]  records,
  input  logic [11:0] confidence,

  // After each hypothesis
  input  logic        check,
  input  logic [9:0]  inliers,
  input  logic        full_set,
  input  logic        last,

  output logic        busy,
  output logic        stop
);

  // Both sides are products f(x) * y with f(x) = x(x-1)(x-2)(x-3): the
  // right side f(N) * CONFIDENCE once a frame, the left side f(I) * K after
  // every hypothesis. Each product takes at most 26 cycles, which the next
  // pass or solve hides.
  typedef enum logic [2:0] {
    IDLE,
    FACTOR1,
    FACTOR2,
    FACTOR3,
    SCALE,
    COMPARE
  } phase_t;

  phase_t      phase;
  logic        left_side;
  logic        last_hypothesis;
  logic [9:0]  argument;
  logic [9:0]  full_draws;
  logic [9:0]  full_next;
  logic [47:0] right;

  logic [47:0] mul_a;
  logic [11:0] mul_b;
  logic [47:0] acc;
  logic        mul_done;

  assign full_next = full_draws + 10'(full_set);
  assign mul_done  = mul_b == 12'd0;
  assign busy      = phase != IDLE;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      stop  <= 1'b0;
    end else if (prepare) begin
      phase <= FACTOR1;
      stop  <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (check && inliers >= 10'd4) begin
            phase <= FACTOR1;
          end else if (check) begin
            phase <= COMPARE;
          end
        end
        FACTOR1: begin
          if (mul_done) begin
            phase <= FACTOR2;
          end
        end
        FACTOR2: begin
          if (mul_done) begin
            phase <= FACTOR3;
          end
        end
        FACTOR3: begin
          if (mul_done) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          if (mul_done) begin
            phase <= left_side ? COMPARE : IDLE;
          end
        end
        default: begin
          phase <= IDLE;
          stop  <= last_hypothesis || {acc, 8'd0} >= 56'(right);
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Radix-4 multiplier, acc = mul_a * mul_b
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (prepare) begin
      left_side  <= 1'b0;
      argument   <= records;
      full_draws <= '0;
      mul_a      <= 48'(records);
      mul_b      <= 12'(records - 10'd1);
      acc        <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (check) begin
            left_side       <= 1'b1;
            last_hypothesis <= last;
            argument        <= inliers;
            full_draws      <= full_next;
            mul_a           <= 48'(inliers);
            mul_b           <= (inliers >= 10'd4) ? 12'(inliers - 10'd1) : 12'd0;
            acc             <= '0;
          end
        end
        FACTOR1, FACTOR2, FACTOR3, SCALE: begin
          if (!mul_done) begin
            mul_a <= mul_a << 2;
            mul_b <= mul_b >> 2;
            acc   <= acc + (mul_b[0] ? mul_a : 48'd0) + (mul_b[1] ? mul_a << 1 : 48'd0);
          end else if (phase == SCALE) begin
            if (!left_side) begin
              right <= acc;
            end
          end else begin
            mul_a <= acc;
            acc   <= '0;
            case (phase)
              FACTOR1: mul_b <= 12'(argument - 10'd2);
              FACTOR2: mul_b <= 12'(argument - 10'd3);
              default: mul_b <= left_side ? 12'(full_draws) : confidence;
            endcase
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
