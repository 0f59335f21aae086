// ----------------------------------------------------------------------------
// side_passthrough.v : side-band store stand-in for the mutant proof
// ----------------------------------------------------------------------------

`include "efu_side.vh"

// The side-band word reaches reconstruction straight from red_side, so that
// any word in any cycle is possible. Both copies share it.
module efu_recon_side #(
  parameter NUM_MULTIPLIERS = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   red_valid,
  input  wire [`EFU_SIDE_W-1:0] red_side,
  output wire [`EFU_SIDE_W-1:0] side_out
);

  assign side_out = red_side;

endmodule
