// ----------------------------------------------------------------------------
// efu_tie_const.v : out-of-range threshold held on tie cells
// ----------------------------------------------------------------------------

// Each bit is its own tie cell, so a metal-only change can move a bit to the
// other rail by reconnecting one output.
module efu_tie_const #(
  parameter [10:0] VALUE = 11'd1043
) (
  output wire [10:0] value
);

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_bit
      if (VALUE[bit_index]) begin : g_high
        TIEHIx1_ASAP7_75t_L u_tie (
          .H (value[bit_index])
        );
      end else begin : g_low
        TIELOx1_ASAP7_75t_L u_tie (
          .L (value[bit_index])
        );
      end
    end
  endgenerate

endmodule
