// ---------------------------------------------------------------------
// jpm_pred_pack.sv    velocity alignment, rounding and saturation
// ---------------------------------------------------------------------

module jpm_pred_pack (
  input  logic        sign,
  input  logic [2:0]  first_byte,
  input  logic [2:0]  fine,
  input  logic [17:0] window,
  input  logic        zero,
  output logic [15:0] velocity
);

  logic [17:0] aligned;
  logic [5:0]  lead_zeros;
  logic [8:0]  mantissa;
  logic        round;

  // Nine bits below the leading one and the rounding bit
  assign aligned    = window << fine;
  assign mantissa   = aligned[16:8];
  assign round      = aligned[7];
  assign lead_zeros = {first_byte, fine};

  logic [9:0] rounded;
  logic [6:0] exponent;

  // The leading one sits at bit 62 - lead_zeros in units of 2^-24, so
  // the exponent field is 70 - lead_zeros. A carry out of the mantissa
  // leaves it zero and adds one to the exponent.
  assign rounded  = {1'b0, mantissa} + {9'd0, round};
  assign exponent = 7'd70 - {1'b0, lead_zeros} + {6'd0, rounded[9]};

  always_comb begin
    if (zero) begin
      velocity = 16'd0;
    end else if (exponent > 7'd63) begin
      velocity = {sign, 6'd63, 9'd511};
    end else begin
      velocity = {sign, exponent[5:0], rounded[8:0]};
    end
  end

endmodule
