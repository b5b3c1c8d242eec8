// ---------------------------------------------------------------------
// jpm_pred_multiply.sv    unsigned multiplier, carry-save tree
// ---------------------------------------------------------------------

module jpm_pred_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter bit SQUARE  = 1'b0
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Square terms by column
  // In a square each cross product a[i] a[j] appears twice, so it is
  // taken once at column i + j + 1, and a[i] a[i] is a[i] at column 2i.
  // The terms of a column are stacked from row 0 down, which leaves
  // about half the rows of a general product.
  function automatic int square_term(int row, int column);
    int count = 0;
    for (int i = 0; i < A_WIDTH; i++) begin
      for (int j = i; j < A_WIDTH; j++) begin
        if ((i == j) ? (2 * i == column) : (i + j + 1 == column)) begin
          if (count == row) begin
            return i * A_WIDTH + j;
          end
          count++;
        end
      end
    end
    return -1;
  endfunction

  function automatic int square_rows();
    int most = 1;
    for (int column = 0; column < WIDTH; column++) begin
      for (int row = 0; row < A_WIDTH; row++) begin
        if (square_term(row, column) >= 0 && row + 1 > most) begin
          most = row + 1;
        end
      end
    end
    return most;
  endfunction

  // Rows left after each level of three-to-two reduction
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = SQUARE ? square_rows() : B_WIDTH;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows   = rows_at(0);
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int FIRST_ROWS = rows_at(0);
  localparam int LEVELS     = level_count();

  // Partial products
  logic [WIDTH-1:0] partial [FIRST_ROWS];

  if (SQUARE) begin : g_square
    for (genvar r = 0; r < FIRST_ROWS; r++) begin : g_row
      for (genvar c = 0; c < WIDTH; c++) begin : g_column
        localparam int TERM = square_term(r, c);
        if (TERM < 0) begin : g_empty
          assign partial[r][c] = 1'b0;
        end else begin : g_term
          assign partial[r][c] = a[TERM / A_WIDTH] & a[TERM % A_WIDTH];
        end
      end
    end
  end else begin : g_general
    always_comb begin
      for (int i = 0; i < B_WIDTH; i++) begin
        partial[i] = WIDTH'({A_WIDTH{b[i]}} & a) << i;
      end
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

  // Carry-save result
  // A user that adds the product into a later sum takes the two rows
  // and leaves product open, so that the adder below is removed.
  if (rows_at(LEVELS) == 1) begin : g_single
    assign sum_row   = g_level[LEVELS].row[0];
    assign carry_row = '0;
  end else begin : g_pair
    assign sum_row   = g_level[LEVELS].row[0];
    assign carry_row = g_level[LEVELS].row[1];
  end

  // Final carry-propagate add
  jpm_pred_adder #(.WIDTH(WIDTH)) u_adder (
    .a   (sum_row),
    .b   (carry_row),
    .sum (product)
  );

endmodule
