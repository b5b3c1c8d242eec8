// ---------------------------------------------------------------------
// sg13g2_mux2_2.v    simulation model of the kit's two-input mux
// ---------------------------------------------------------------------

// Written from the function of X in the kit's Liberty, for the
// project's own simulations.
module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = (!S & A0) | (S & A1);

endmodule
