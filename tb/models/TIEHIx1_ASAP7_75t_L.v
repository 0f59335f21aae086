// ----------------------------------------------------------------------------
// TIEHIx1_ASAP7_75t_L.v : tie-high cell model for simulation
// ----------------------------------------------------------------------------

module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule
