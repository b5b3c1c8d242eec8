// ---------------------------------------------------------------------
// jpm_pred_normalize.sv    leading-one search of the velocity sum
// ---------------------------------------------------------------------

module jpm_pred_normalize (
  input  logic        sign,
  input  logic [62:0] total,
  input  logic [62:0] negated,
  output logic [17:0] window,
  output logic [2:0]  first_byte,
  output logic [2:0]  fine,
  output logic        zero
);

  // Bytes are taken from the top of the magnitude, byte 0 holding bits
  // 62 to 55. The last byte has only seven bits and is padded with a
  // zero below.
  logic [73:0] extended;
  logic [63:0] total_padded;
  logic [63:0] negated_padded;
  logic [7:0]  total_zero;
  logic [7:0]  negated_zero;
  logic [7:0]  byte_zero;
  logic [7:0]  first;

  assign extended       = {sign ? negated : total, 11'd0};
  assign total_padded   = {total, 1'b0};
  assign negated_padded = {negated, 1'b0};

  // Zero bytes of both sums
  // The sign picks eight flags here rather than steering the search, so
  // its fanout to 63 bits stays off the path through the search.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      total_zero[b]   = total_padded[63 - 8 * b -: 8] == 8'd0;
      negated_zero[b] = negated_padded[63 - 8 * b -: 8] == 8'd0;
    end
  end

  assign byte_zero = sign ? negated_zero : total_zero;
  assign zero      = &byte_zero;

  // First byte holding a one
  assign first[0] = ~byte_zero[0];

  for (genvar b = 1; b < 8; b++) begin : g_first
    assign first[b] = ~byte_zero[b] & (&byte_zero[b-1:0]);
  end

  assign first_byte[0] = first[1] | first[3] | first[5] | first[7];
  assign first_byte[1] = first[2] | first[3] | first[6] | first[7];
  assign first_byte[2] = first[4] | first[5] | first[6] | first[7];

  // Eighteen bits from the top of the first byte holding a one
  always_comb begin
    window = '0;
    for (int b = 0; b < 8; b++) begin
      window = window | ({18{first[b]}} & extended[73 - 8 * b -: 18]);
    end
  end

  // Leading one within the first byte
  always_comb begin
    fine = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (window[10 + i]) begin
        fine = 3'(7 - i);
      end
    end
  end

endmodule
