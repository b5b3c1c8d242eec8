// ---------------------------------------------------------------------
// jpm_pred_datapath.sv    seven-stage prediction of one axis
// ---------------------------------------------------------------------

module jpm_pred_datapath (
  input  logic        clk,

  // sweep constants
  input  logic [11:0] block_time,
  input  logic [3:0]  block_step,

  // axis taken from the record path
  input  logic        axis_first,
  input  logic [71:0] axis_fields,
  input  logic [11:0] update_time,
  input  logic [3:0]  step_level,
  input  logic [9:0]  side_in,

  // result, seven cycles later
  output logic [31:0] position,
  output logic [15:0] velocity,
  output logic        due,
  output logic        overdue,
  output logic [9:0]  side_out
);

  // ===================================================================
  // Stage 1: time step, due flag and significands
  // ===================================================================

  logic [11:0] s1_dt;
  logic [3:0]  s1_level;
  logic        s1_due;

  // Time and level are common to the three axes. Only the x axis forms
  // them from the record, and y and z take them back from stage 1, which
  // holds the same particle's previous axis. This keeps the record
  // path's select off the subtraction.
  logic [11:0] take_dt;
  logic [3:0]  take_level;
  logic        take_due;

  assign take_dt    = axis_first ? block_time - update_time : s1_dt;
  assign take_level = axis_first ? step_level : s1_level;
  assign take_due   = axis_first ? step_level <= block_step : s1_due;

  // Significands with the hidden one. A zero exponent field zeroes the
  // significand, which makes every product and term of that field zero.
  logic [9:0] take_v_mant;
  logic [7:0] take_a_mant;
  logic [3:0] take_j_mant;

  assign take_v_mant = (axis_fields[46:41] != 6'd0) ? {1'b1, axis_fields[40:32]} : 10'd0;
  assign take_a_mant = (axis_fields[60:55] != 6'd0) ? {1'b1, axis_fields[54:48]} : 8'd0;
  assign take_j_mant = (axis_fields[70:65] != 6'd0) ? {1'b1, axis_fields[64:62]} : 4'd0;

  logic [31:0] s1_position;
  logic        s1_v_sign;
  logic [5:0]  s1_v_exp;
  logic [9:0]  s1_v_mant;
  logic        s1_a_sign;
  logic [5:0]  s1_a_exp;
  logic [7:0]  s1_a_mant;
  logic        s1_j_sign;
  logic [5:0]  s1_j_exp;
  logic [3:0]  s1_j_mant;
  logic [9:0]  s1_side;

  always_ff @(posedge clk) begin
    s1_position <= axis_fields[31:0];
    s1_v_sign   <= axis_fields[47];
    s1_v_exp    <= axis_fields[46:41];
    s1_v_mant   <= take_v_mant;
    s1_a_sign   <= axis_fields[61];
    s1_a_exp    <= axis_fields[60:55];
    s1_a_mant   <= take_a_mant;
    s1_j_sign   <= axis_fields[71];
    s1_j_exp    <= axis_fields[70:65];
    s1_j_mant   <= take_j_mant;
    s1_dt       <= take_dt;
    s1_level    <= take_level;
    s1_due      <= take_due;
    s1_side     <= side_in;
  end

  // ===================================================================
  // Stage 2: dt squared, products with dt, overdue flag
  // ===================================================================

  logic [23:0] dt_square;
  logic [19:0] a_dt;
  logic [15:0] j_dt;
  logic [5:0]  j_triple;
  logic        overdue_flag;

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(12), .SQUARE(1'b1)) u_dt_square (
    .a         (s1_dt),
    .b         (s1_dt),
    .product   (dt_square),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(8)) u_a_dt (
    .a         (s1_dt),
    .b         (s1_a_mant),
    .product   (a_dt),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(4)) u_j_dt (
    .a         (s1_dt),
    .b         (s1_j_mant),
    .product   (j_dt),
    .sum_row   (),
    .carry_row ()
  );

  assign j_triple     = {1'b0, s1_j_mant, 1'b0} + {2'b00, s1_j_mant};
  assign overdue_flag = (s1_level > 4'd10) | ({5'd0, s1_dt} > (17'd1 << s1_level));

  logic [31:0] s2_position;
  logic        s2_v_sign;
  logic [5:0]  s2_v_exp;
  logic [9:0]  s2_v_mant;
  logic        s2_a_sign;
  logic [5:0]  s2_a_exp;
  logic [7:0]  s2_a_mant;
  logic [19:0] s2_a_dt;
  logic        s2_j_sign;
  logic [5:0]  s2_j_exp;
  logic [5:0]  s2_j_triple;
  logic [15:0] s2_j_dt;
  logic [11:0] s2_dt;
  logic [23:0] s2_dt_square;
  logic        s2_due;
  logic        s2_overdue;
  logic [9:0]  s2_side;

  always_ff @(posedge clk) begin
    s2_position  <= s1_position;
    s2_v_sign    <= s1_v_sign;
    s2_v_exp     <= s1_v_exp;
    s2_v_mant    <= s1_v_mant;
    s2_a_sign    <= s1_a_sign;
    s2_a_exp     <= s1_a_exp;
    s2_a_mant    <= s1_a_mant;
    s2_a_dt      <= a_dt;
    s2_j_sign    <= s1_j_sign;
    s2_j_exp     <= s1_j_exp;
    s2_j_triple  <= j_triple;
    s2_j_dt      <= j_dt;
    s2_dt        <= s1_dt;
    s2_dt_square <= dt_square;
    s2_due       <= s1_due;
    s2_overdue   <= overdue_flag;
    s2_side      <= s1_side;
  end

  // ===================================================================
  // Stage 3: products with dt squared
  // ===================================================================

  // The 30 and 32-bit adds of whole products with dt squared do not fit
  // this stage at the slow corner. The products with a and 3j are formed
  // as two halves and joined in stage 4, and the jerk cube leaves in
  // carry-save form for its add in stage 4.
  logic [19:0] a_low;
  logic [19:0] a_high;
  logic [17:0] j_square_low;
  logic [17:0] j_square_high;
  logic [39:0] j_cube_sum;
  logic [39:0] j_cube_carry;

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(8)) u_a_low (
    .a         (s2_dt_square[11:0]),
    .b         (s2_a_mant),
    .product   (a_low),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(8)) u_a_high (
    .a         (s2_dt_square[23:12]),
    .b         (s2_a_mant),
    .product   (a_high),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(6)) u_j_square_low (
    .a         (s2_dt_square[11:0]),
    .b         (s2_j_triple),
    .product   (j_square_low),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(6)) u_j_square_high (
    .a         (s2_dt_square[23:12]),
    .b         (s2_j_triple),
    .product   (j_square_high),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_multiply #(.A_WIDTH(24), .B_WIDTH(16)) u_j_cube (
    .a         (s2_dt_square),
    .b         (s2_j_dt),
    .product   (),
    .sum_row   (j_cube_sum),
    .carry_row (j_cube_carry)
  );

  logic [31:0] s3_position;
  logic        s3_v_sign;
  logic [5:0]  s3_v_exp;
  logic [9:0]  s3_v_mant;
  logic [11:0] s3_dt;
  logic        s3_a_sign;
  logic [5:0]  s3_a_exp;
  logic [19:0] s3_a_dt;
  logic [19:0] s3_a_low;
  logic [19:0] s3_a_high;
  logic        s3_j_sign;
  logic [5:0]  s3_j_exp;
  logic [17:0] s3_j_square_low;
  logic [17:0] s3_j_square_high;
  logic [39:0] s3_j_cube_sum;
  logic [39:0] s3_j_cube_carry;
  logic        s3_due;
  logic        s3_overdue;
  logic [9:0]  s3_side;

  always_ff @(posedge clk) begin
    s3_position      <= s2_position;
    s3_v_sign        <= s2_v_sign;
    s3_v_exp         <= s2_v_exp;
    s3_v_mant        <= s2_v_mant;
    s3_dt            <= s2_dt;
    s3_a_sign        <= s2_a_sign;
    s3_a_exp         <= s2_a_exp;
    s3_a_dt          <= s2_a_dt;
    s3_a_low         <= a_low;
    s3_a_high        <= a_high;
    s3_j_sign        <= s2_j_sign;
    s3_j_exp         <= s2_j_exp;
    s3_j_square_low  <= j_square_low;
    s3_j_square_high <= j_square_high;
    s3_j_cube_sum    <= j_cube_sum;
    s3_j_cube_carry  <= j_cube_carry;
    s3_due           <= s2_due;
    s3_overdue       <= s2_overdue;
    s3_side          <= s2_side;
  end

  // ===================================================================
  // Stage 4: velocity with dt, joins and the jerk cube add
  // ===================================================================

  logic [21:0] v_dt;
  logic [19:0] a_square_upper;
  logic [17:0] j_square_upper;
  logic [39:0] j_cube;

  jpm_pred_multiply #(.A_WIDTH(12), .B_WIDTH(10)) u_v_dt (
    .a         (s3_dt),
    .b         (s3_v_mant),
    .product   (v_dt),
    .sum_row   (),
    .carry_row ()
  );

  jpm_pred_adder #(.WIDTH(20)) u_a_join (
    .a   ({12'd0, s3_a_low[19:12]}),
    .b   (s3_a_high),
    .sum (a_square_upper)
  );

  jpm_pred_adder #(.WIDTH(18)) u_j_square_join (
    .a   ({12'd0, s3_j_square_low[17:12]}),
    .b   (s3_j_square_high),
    .sum (j_square_upper)
  );

  jpm_pred_adder #(.WIDTH(40)) u_j_cube_add (
    .a   (s3_j_cube_sum),
    .b   (s3_j_cube_carry),
    .sum (j_cube)
  );

  logic [31:0] s4_position;
  logic        s4_v_sign;
  logic [5:0]  s4_v_exp;
  logic [9:0]  s4_v_mant;
  logic [21:0] s4_v_dt;
  logic        s4_a_sign;
  logic [5:0]  s4_a_exp;
  logic [19:0] s4_a_dt;
  logic [31:0] s4_a_dt_square;
  logic        s4_j_sign;
  logic [5:0]  s4_j_exp;
  logic [29:0] s4_j_dt_square;
  logic [39:0] s4_j_dt_cube;
  logic        s4_due;
  logic        s4_overdue;
  logic [9:0]  s4_side;

  always_ff @(posedge clk) begin
    s4_position    <= s3_position;
    s4_v_sign      <= s3_v_sign;
    s4_v_exp       <= s3_v_exp;
    s4_v_mant      <= s3_v_mant;
    s4_v_dt        <= v_dt;
    s4_a_sign      <= s3_a_sign;
    s4_a_exp       <= s3_a_exp;
    s4_a_dt        <= s3_a_dt;
    s4_a_dt_square <= {a_square_upper, s3_a_low[11:0]};
    s4_j_sign      <= s3_j_sign;
    s4_j_exp       <= s3_j_exp;
    s4_j_dt_square <= {j_square_upper, s3_j_square_low[11:0]};
    s4_j_dt_cube   <= j_cube;
    s4_due         <= s3_due;
    s4_overdue     <= s3_overdue;
    s4_side        <= s3_side;
  end

  // ===================================================================
  // Stage 5: term shifts, both sums in carry-save form
  // ===================================================================

  // A term is P x 2^k rounded. Each shifter forms q = floor(P x 2^(k+1))
  // as a right shift of P by (63 - e), with a fixed left offset that
  // makes k + 1 = e - 63 + offset. The rounded magnitude is q[top:1] +
  // q[0], and a term of sign s adds (q[top:1] ^ s) + (s ^ q[0]) in two's
  // complement. The one-bit parts are summed apart as a small row.

  // Position terms are kept modulo 2^32, so 33 bits of q are enough
  logic [32:0] pos_v_scaled;
  logic [32:0] pos_a_scaled;
  logic [32:0] pos_j_scaled;

  assign pos_v_scaled = 33'({s4_v_dt, 23'd0} >> ~s4_v_exp);
  assign pos_a_scaled = 33'({s4_a_dt_square, 17'd0} >> ~s4_a_exp);
  assign pos_j_scaled = 33'({s4_j_dt_cube, 13'd0} >> ~s4_j_exp);

  logic [31:0] pos_v_term;
  logic [31:0] pos_a_term;
  logic [31:0] pos_j_term;
  logic [31:0] pos_round;
  logic [31:0] pos_sum0;
  logic [31:0] pos_carry0;
  logic [31:0] pos_sum1;
  logic [31:0] pos_carry1;
  logic [31:0] pos_row_sum;
  logic [31:0] pos_row_carry;

  assign pos_v_term = pos_v_scaled[32:1] ^ {32{s4_v_sign}};
  assign pos_a_term = pos_a_scaled[32:1] ^ {32{s4_a_sign}};
  assign pos_j_term = pos_j_scaled[32:1] ^ {32{s4_j_sign}};
  assign pos_round  = {30'd0, 2'({1'b0, s4_v_sign ^ pos_v_scaled[0]} + {1'b0, s4_a_sign ^ pos_a_scaled[0]} + {1'b0, s4_j_sign ^ pos_j_scaled[0]})};

  jpm_pred_csa #(.WIDTH(32)) u_pos_csa0 (
    .a     (s4_position),
    .b     (pos_v_term),
    .c     (pos_a_term),
    .sum   (pos_sum0),
    .carry (pos_carry0)
  );

  jpm_pred_csa #(.WIDTH(32)) u_pos_csa1 (
    .a     (pos_j_term),
    .b     (pos_round),
    .c     (pos_sum0),
    .sum   (pos_sum1),
    .carry (pos_carry1)
  );

  jpm_pred_csa #(.WIDTH(32)) u_pos_csa2 (
    .a     (pos_sum1),
    .b     (pos_carry1),
    .c     (pos_carry0),
    .sum   (pos_row_sum),
    .carry (pos_row_carry)
  );

  // Velocity terms in units of 2^-24
  logic [56:0] vel_v_scaled;
  logic [61:0] vel_a_scaled;
  logic [66:0] vel_j_scaled;
  logic [62:0] vel_j_limited;

  assign vel_v_scaled = {s4_v_mant, 47'd0} >> ~s4_v_exp;
  assign vel_a_scaled = {s4_a_dt, 42'd0} >> ~s4_a_exp;
  assign vel_j_scaled = {s4_j_dt_square, 37'd0} >> ~s4_j_exp;

  // Only the jerk term can reach 2^62 and is limited to 2^62 - 1
  assign vel_j_limited = (|vel_j_scaled[66:63]) ? {{62{1'b1}}, 1'b0} : vel_j_scaled[62:0];

  logic [63:0] vel_v_term;
  logic [63:0] vel_a_term;
  logic [63:0] vel_j_term;
  logic [63:0] vel_round;
  logic [63:0] vel_partial_sum;
  logic [63:0] vel_partial_carry;
  logic [63:0] vel_row_sum;
  logic [63:0] vel_row_carry;

  assign vel_v_term = {8'd0, vel_v_scaled[56:1]} ^ {64{s4_v_sign}};
  assign vel_a_term = {3'd0, vel_a_scaled[61:1]} ^ {64{s4_a_sign}};
  assign vel_j_term = {2'd0, vel_j_limited[62:1]} ^ {64{s4_j_sign}};
  assign vel_round  = {62'd0, 2'({1'b0, s4_v_sign ^ vel_v_scaled[0]} + {1'b0, s4_a_sign ^ vel_a_scaled[0]} + {1'b0, s4_j_sign ^ vel_j_limited[0]})};

  jpm_pred_csa #(.WIDTH(64)) u_vel_csa0 (
    .a     (vel_v_term),
    .b     (vel_a_term),
    .c     (vel_j_term),
    .sum   (vel_partial_sum),
    .carry (vel_partial_carry)
  );

  jpm_pred_csa #(.WIDTH(64)) u_vel_csa1 (
    .a     (vel_partial_sum),
    .b     (vel_partial_carry),
    .c     (vel_round),
    .sum   (vel_row_sum),
    .carry (vel_row_carry)
  );

  logic [31:0] s5_pos_sum;
  logic [31:0] s5_pos_carry;
  logic [63:0] s5_vel_sum;
  logic [63:0] s5_vel_carry;
  logic        s5_due;
  logic        s5_overdue;
  logic [9:0]  s5_side;

  always_ff @(posedge clk) begin
    s5_pos_sum   <= pos_row_sum;
    s5_pos_carry <= pos_row_carry;
    s5_vel_sum   <= vel_row_sum;
    s5_vel_carry <= vel_row_carry;
    s5_due       <= s4_due;
    s5_overdue   <= s4_overdue;
    s5_side      <= s4_side;
  end

  // ===================================================================
  // Stage 6: carry-propagate adds
  // ===================================================================

  logic [31:0] pos_total;

  jpm_pred_adder #(.WIDTH(32)) u_pos_add (
    .a   (s5_pos_sum),
    .b   (s5_pos_carry),
    .sum (pos_total)
  );

  // The velocity sum and its negation are formed side by side, so the
  // magnitude needs no carry chain once the sign is known. The negation
  // is ~sum + ~carry + 2, folded into one more carry-save row, and
  // needs only 63 bits because the magnitude is below 2^63.
  logic [63:0] vel_total;
  logic [62:0] vel_negated_sum;
  logic [62:0] vel_negated_carry;
  logic [62:0] vel_negated;

  jpm_pred_adder #(.WIDTH(64)) u_vel_add (
    .a   (s5_vel_sum),
    .b   (s5_vel_carry),
    .sum (vel_total)
  );

  jpm_pred_csa #(.WIDTH(63)) u_vel_negate (
    .a     (~s5_vel_sum[62:0]),
    .b     (~s5_vel_carry[62:0]),
    .c     (63'd2),
    .sum   (vel_negated_sum),
    .carry (vel_negated_carry)
  );

  jpm_pred_adder #(.WIDTH(63)) u_vel_negated_add (
    .a   (vel_negated_sum),
    .b   (vel_negated_carry),
    .sum (vel_negated)
  );

  logic [31:0] s6_position;
  logic        s6_vel_sign;
  logic [62:0] s6_vel_total;
  logic [62:0] s6_vel_negated;
  logic        s6_due;
  logic        s6_overdue;
  logic [9:0]  s6_side;

  always_ff @(posedge clk) begin
    s6_position    <= pos_total;
    s6_vel_sign    <= vel_total[63];
    s6_vel_total   <= vel_total[62:0];
    s6_vel_negated <= vel_negated;
    s6_due         <= s5_due;
    s6_overdue     <= s5_overdue;
    s6_side        <= s5_side;
  end

  // ===================================================================
  // Stage 7: velocity magnitude and leading-one search
  // ===================================================================

  logic [17:0] vel_window;
  logic [2:0]  vel_first_byte;
  logic [2:0]  vel_fine;
  logic        vel_zero;

  jpm_pred_normalize u_normalize (
    .sign       (s6_vel_sign),
    .total      (s6_vel_total),
    .negated    (s6_vel_negated),
    .window     (vel_window),
    .first_byte (vel_first_byte),
    .fine       (vel_fine),
    .zero       (vel_zero)
  );

  logic [31:0] s7_position;
  logic        s7_vel_sign;
  logic [17:0] s7_vel_window;
  logic [2:0]  s7_vel_first_byte;
  logic [2:0]  s7_vel_fine;
  logic        s7_vel_zero;
  logic        s7_due;
  logic        s7_overdue;
  logic [9:0]  s7_side;

  always_ff @(posedge clk) begin
    s7_position       <= s6_position;
    s7_vel_sign       <= s6_vel_sign;
    s7_vel_window     <= vel_window;
    s7_vel_first_byte <= vel_first_byte;
    s7_vel_fine       <= vel_fine;
    s7_vel_zero       <= vel_zero;
    s7_due            <= s6_due;
    s7_overdue        <= s6_overdue;
    s7_side           <= s6_side;
  end

  // ===================================================================
  // Result
  // ===================================================================

  jpm_pred_pack u_pack (
    .sign       (s7_vel_sign),
    .first_byte (s7_vel_first_byte),
    .fine       (s7_vel_fine),
    .window     (s7_vel_window),
    .zero       (s7_vel_zero),
    .velocity   (velocity)
  );

  assign position = s7_position;
  assign due      = s7_due;
  assign overdue  = s7_overdue;
  assign side_out = s7_side;

endmodule
