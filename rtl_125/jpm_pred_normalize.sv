// ---------------------------------------------------------------------
// jpm_pred_normalize.sv    leading-one search of the velocity sum
// ---------------------------------------------------------------------

module jpm_pred_normalize (
  input  logic [62:0] magnitude,
  output logic [5:0]  lead_zeros,
  output logic [8:0]  mantissa,
  output logic        round,
  output logic        zero
);

  logic [63:0] padded;
  logic [7:0]  byte_zero;
  logic [2:0]  byte_lead [8];
  logic [2:0]  first_byte;
  logic [9:0]  normalized;

  // Count per byte
  // Bytes are taken from the top of the magnitude, byte 0 holding bits
  // 62 to 55. The last byte has only seven bits and is padded with a
  // zero below, which leaves its count unchanged.
  assign padded = {magnitude, 1'b0};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_zero[b] = padded[63 - 8 * b -: 8] == 8'd0;
      byte_lead[b] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (padded[56 - 8 * b + i]) begin
          byte_lead[b] = 3'(7 - i);
        end
      end
    end
  end

  // First byte holding a one
  always_comb begin
    first_byte = 3'd7;
    for (int b = 7; b >= 0; b--) begin
      if (!byte_zero[b]) begin
        first_byte = 3'(b);
      end
    end
  end

  assign lead_zeros = {first_byte, byte_lead[first_byte]};
  assign zero       = &byte_zero;

  // Nine bits below the leading one and the rounding bit
  assign normalized = 10'((magnitude << lead_zeros) >> 52);
  assign mantissa   = normalized[9:1];
  assign round      = normalized[0];

endmodule
