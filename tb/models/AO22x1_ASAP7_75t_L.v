// ----------------------------------------------------------------------------
// AO22x1_ASAP7_75t_L.v : and-or cell model for simulation
// ----------------------------------------------------------------------------

module AO22x1_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
