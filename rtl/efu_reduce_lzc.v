// ----------------------------------------------------------------------------
// efu_reduce_lzc.v : leading-zero counter, binary tree
// ----------------------------------------------------------------------------

// The width is 2^LEVELS. An all-zero input counts 2^LEVELS - 1.
module efu_reduce_lzc #(
  parameter LEVELS = 6
) (
  input  wire [(1 << LEVELS)-1:0] value,
  output wire [LEVELS-1:0]        count
);

  genvar level;
  genvar node;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
      localparam NODES = 1 << (LEVELS - level);

      /* verilator lint_off UNUSEDSIGNAL */
      wire [NODES-1:0]       valid;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [NODES*level-1:0] partial;

      for (node = 0; node < NODES; node = node + 1) begin : g_node
        if (level == 1) begin : g_leaf
          assign valid[node]   = value[2*node+1] | value[2*node];
          assign partial[node] = ~value[2*node+1];
        end else begin : g_merge
          wire             high_valid;
          wire             low_valid;
          wire [level-2:0] high_count;
          wire [level-2:0] low_count;

          assign high_valid = g_level[level-1].valid[2*node+1];
          assign low_valid  = g_level[level-1].valid[2*node];
          assign high_count = g_level[level-1].partial[(2*node+1)*(level-1) +: level-1];
          assign low_count  = g_level[level-1].partial[(2*node)*(level-1) +: level-1];

          assign valid[node]                  = high_valid | low_valid;
          assign partial[node*level +: level] = high_valid ? {1'b0, high_count} : {1'b1, low_count};
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].partial;

endmodule
