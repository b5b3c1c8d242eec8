// ---------------------------------------------------------------------
// jpm_clock_mux.sv    test clock selection at a clock root
// ---------------------------------------------------------------------

module jpm_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic root_clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (root_clk)
  );

endmodule
