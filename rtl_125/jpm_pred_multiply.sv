// ---------------------------------------------------------------------
// jpm_pred_multiply.sv    unsigned multiplier, carry-save tree
// ---------------------------------------------------------------------

module jpm_pred_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Rows left after each level of three-to-two reduction
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = B_WIDTH;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows   = B_WIDTH;
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Partial products
  logic [WIDTH-1:0] partial [B_WIDTH];

  always_comb begin
    for (int i = 0; i < B_WIDTH; i++) begin
      partial[i] = WIDTH'({A_WIDTH{b[i]}} & a) << i;
    end
  end

  // Reduction tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);
    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_first
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign row[r] = partial[r];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
        jpm_pred_csa #(.WIDTH(WIDTH)) u_csa (
          .a     (g_level[level - 1].row[3 * group]),
          .b     (g_level[level - 1].row[3 * group + 1]),
          .c     (g_level[level - 1].row[3 * group + 2]),
          .sum   (row[2 * group]),
          .carry (row[2 * group + 1])
        );
      end
      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2 * (ABOVE / 3) + r] = g_level[level - 1].row[3 * (ABOVE / 3) + r];
      end
    end
  end

  // Final carry-propagate add
  if (rows_at(LEVELS) == 1) begin : g_single
    assign product = g_level[LEVELS].row[0];
  end else begin : g_add
    jpm_pred_adder #(.WIDTH(WIDTH)) u_adder (
      .a   (g_level[LEVELS].row[0]),
      .b   (g_level[LEVELS].row[1]),
      .sum (product)
    );
  end

endmodule
