// ---------------------------------------------------------------------
// jpm_pred_csa.sv    carry-save adder, three rows to two
// ---------------------------------------------------------------------

module jpm_pred_csa #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // The carry out of the top bit is dropped, so sums are modulo
  // 2^WIDTH. Bit 0 of the carry row is always zero.
  assign sum      = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
