// ----------------------------------------------------------------------------
// INVx1_ASAP7_75t_L.v : inverter cell model for simulation
// ----------------------------------------------------------------------------

module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
