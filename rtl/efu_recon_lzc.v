// ----------------------------------------------------------------------------
// efu_recon_lzc.v : leading-zero count of the sum magnitude
// ----------------------------------------------------------------------------

// An all-zero input counts 2^LEVELS - 1.
module efu_recon_lzc #(
  parameter LEVELS = 8
) (
  input  wire [(1 << LEVELS)-1:0] value,
  output wire [LEVELS-1:0]        count
);

  // Level n holds groups of 2^n bits, each with a flag that the group is
  // nonzero and an n-bit count of its leading zeros. The flag of the last
  // level is not needed.
  genvar level;
  genvar group;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
      localparam GROUPS = 1 << (LEVELS - level);

      /* verilator lint_off UNUSEDSIGNAL */
      wire [GROUPS-1:0]       nonzero;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [GROUPS*level-1:0] counts;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        if (level == 1) begin : g_pair
          assign nonzero[group] = value[2*group+1] | value[2*group];
          assign counts[group]  = ~value[2*group+1];
        end else begin : g_merge
          wire             upper_nonzero;
          wire [level-2:0] upper_count;
          wire [level-2:0] lower_count;

          assign upper_nonzero  = g_level[level-1].nonzero[2*group+1];
          assign upper_count    = g_level[level-1].counts[(2*group+1)*(level-1) +: level-1];
          assign lower_count    = g_level[level-1].counts[(2*group)*(level-1) +: level-1];
          assign nonzero[group] = upper_nonzero | g_level[level-1].nonzero[2*group];

          assign counts[group*level +: level] = upper_nonzero ? {1'b0, upper_count}
                                                              : {1'b1, lower_count};
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].counts;

endmodule
