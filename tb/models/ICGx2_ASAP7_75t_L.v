// ----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v : clock gate model for simulation
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
