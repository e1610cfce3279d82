// =============================================================================
// fme_solver_lzc.sv        Leading zero count of a 128-bit word
// =============================================================================

module fme_solver_lzc (
  input  logic [127:0] value,
  output logic [6:0]   count,
  output logic         empty
);

  // Pairs of halves are joined level by level, so the depth is seven muxes
  for (genvar level = 0; level < 7; level++) begin : g_level
    localparam int NODES = 64 >> level;
    logic [NODES-1:0]          none;
    logic [NODES-1:0][level:0] zeros;
    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign none[node]  = ~(value[2*node+1] | value[2*node]);
        assign zeros[node] = ~value[2*node+1];
      end else begin : g_join
        assign none[node]  = g_level[level-1].none[2*node+1] & g_level[level-1].none[2*node];
        assign zeros[node] = g_level[level-1].none[2*node+1] ? {1'b1, g_level[level-1].zeros[2*node]}
                                                             : {1'b0, g_level[level-1].zeros[2*node+1]};
      end
    end
  end

  assign count = g_level[6].zeros[0];
  assign empty = g_level[6].none[0];

endmodule
