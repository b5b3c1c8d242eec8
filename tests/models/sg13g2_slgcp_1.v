// ---------------------------------------------------------------------
// sg13g2_slgcp_1.v    simulation model of the kit's clock gate cell
// ---------------------------------------------------------------------

// Written from the statetable and GCLK function of the cell in the
// kit's Liberty, for the project's own simulations. The latch is open
// while CLK is low and takes GATE or SCE.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg int_GATE;

  always @(CLK or GATE or SCE)
    if (!CLK)
      int_GATE = GATE | SCE;

  assign GCLK = CLK & int_GATE;

endmodule
