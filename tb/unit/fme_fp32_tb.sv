// =============================================================================
// fme_fp32_tb.sv           FMA and reciprocal against the reference model
// =============================================================================

module fme_fp32_tb;

  import fme_model_pkg::*;

  localparam int FMA_COUNT    = 100000;
  localparam int FMA_LATENCY  = 5;
  localparam int RECIP_COUNT  = 2000;
  localparam int RECIP_CYCLES = 25;

  logic        clk = 1'b0;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;
  logic        recip_start;
  logic [31:0] recip_x;
  logic [31:0] recip_result;
  int          errors = 0;

  fme_fp32_fma u_fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  fme_fp32_recip u_recip (
    .clk    (clk),
    .start  (recip_start),
    .x      (recip_x),
    .result (recip_result)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  localparam logic [31:0] SPECIAL [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
    32'h3F80_0000, 32'hBF80_0000, 32'h0080_0000, 32'h8080_0000,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h3380_0000, 32'h4B80_0000
  };

  function automatic logic [31:0] normal(int low, int high);
    return {1'($urandom), 8'($urandom_range(high, low)), 23'($urandom)};
  endfunction

  // Exponent sums near the window edges, near the flush limit and near
  // overflow, and addends that nearly cancel the product
  task automatic pick_fma(int index, output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    int gap;

    case (index % 6)
      0: begin
        a = $urandom;
        b = $urandom;
        c = $urandom;
      end
      1: begin
        a = ($urandom_range(1) != 0) ? SPECIAL[$urandom_range(15)] : normal(1, 254);
        b = ($urandom_range(1) != 0) ? SPECIAL[$urandom_range(15)] : normal(1, 254);
        c = ($urandom_range(1) != 0) ? SPECIAL[$urandom_range(15)] : normal(1, 254);
      end
      2: begin
        a   = normal(100, 154);
        b   = normal(100, 154);
        gap = $urandom_range(80) - 4;
        c   = {1'($urandom), 8'(int'(a[30:23]) + int'(b[30:23]) - 127 - gap), 23'($urandom)};
      end
      3: begin
        a = normal(80, 170);
        b = normal(80, 170);
        c = fp32_fma(a, b, 32'h8000_0000) ^ 32'h8000_0000;
        c[2:0] = 3'($urandom);
      end
      4: begin
        a = normal(1, 60);
        b = normal(60, 70);
        c = {1'($urandom), 8'($urandom_range(3)), 23'($urandom)};
      end
      default: begin
        a = normal(190, 254);
        b = normal(190, 254);
        c = normal(1, 254);
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [31:0] expected [$];

  initial begin
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;

    recip_start = 1'b0;
    recip_x     = '0;

    // FMA, one operation a cycle
    for (int index = 0; index < FMA_COUNT + FMA_LATENCY; index++) begin
      if (index < FMA_COUNT) begin
        pick_fma(index, a, b, c);
        fma_a = a;
        fma_b = b;
        fma_c = c;
        expected.push_back(fp32_fma(a, b, c));
      end
      @(posedge clk);
      #1;
      if (index >= FMA_LATENCY - 1 && expected.size() > 0) begin
        if (fma_result !== expected[0]) begin
          errors++;
          if (errors <= 10)
            $display("ERROR fma result %h, expected %h", fma_result, expected[0]);
        end
        void'(expected.pop_front());
      end
    end

    // Reciprocal, taken in the 25th cycle after its start
    for (int index = 0; index < RECIP_COUNT; index++) begin
      recip_x     = (index < 16) ? SPECIAL[index] : ((index % 2 != 0) ? normal(1, 254) : $urandom);
      recip_start = 1'b1;
      @(posedge clk);
      #1;
      recip_start = 1'b0;
      repeat (RECIP_CYCLES - 1) begin
        @(posedge clk);
        #1;
      end
      if (recip_result !== fp32_recip(recip_x)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR recip(%h) = %h, expected %h", recip_x, recip_result, fp32_recip(recip_x));
      end
    end

    if (errors == 0)
      $display("PASS fme_fp32_tb: %0d FMA and %0d reciprocal operations", FMA_COUNT, RECIP_COUNT);
    else
      $error("FAIL fme_fp32_tb: %0d errors", errors);
    $finish;
  end

endmodule
