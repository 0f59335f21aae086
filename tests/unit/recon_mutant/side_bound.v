// ----------------------------------------------------------------------------
// side_bound.v : exponent offset bound for wide p alignments
// ----------------------------------------------------------------------------

`include "efu_side.vh"

// A word is out of bound when p has 62 or 59 fraction bits, E*ln2 is not
// added, and the exponent offset lies below FLOOR.
module side_bound #(
  parameter integer FLOOR = -1076
) (
  input  wire [`EFU_SIDE_W-1:0] side,
  output wire                   in_bound
);

  wire wide_p;
  wire deep_offset;

  assign wide_p      = (side[`EFU_SIDE_ALIGN] == `EFU_ALIGN_FP62) | (side[`EFU_SIDE_ALIGN] == `EFU_ALIGN_FP59);
  assign deep_offset = $signed(side[`EFU_SIDE_SCALE]) < FLOOR;
  assign in_bound    = side[`EFU_SIDE_LOG_E] | ~wide_p | ~deep_offset;

endmodule
