// ---------------------------------------------------------------------
// jpm_pred_adder.sv    Kogge-Stone carry-propagate adder
// ---------------------------------------------------------------------

module jpm_pred_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Written as a prefix tree because the generic adder mapping gave
  // chains far deeper than log2(WIDTH) at the slow corner
  logic [WIDTH-1:0] generate_row  [LEVELS + 1];
  logic [WIDTH-1:0] propagate_row [LEVELS + 1];

  always_comb begin
    generate_row[0]  = a & b;
    propagate_row[0] = a ^ b;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_row[level + 1][i]  = generate_row[level][i] | (propagate_row[level][i] & generate_row[level][i - (1 << level)]);
          propagate_row[level + 1][i] = propagate_row[level][i] & propagate_row[level][i - (1 << level)];
        end else begin
          generate_row[level + 1][i]  = generate_row[level][i];
          propagate_row[level + 1][i] = propagate_row[level][i];
        end
      end
    end
  end

  assign sum = propagate_row[0] ^ {generate_row[LEVELS][WIDTH-2:0], 1'b0};

endmodule
