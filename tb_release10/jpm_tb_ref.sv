// ---------------------------------------------------------------------
// jpm_tb_ref.sv    reference prediction for the testbench
// ---------------------------------------------------------------------

// Each function is kept out of line (no_inline_task), since Verilator
// would otherwise copy the 128-bit arithmetic into every caller and the
// bench would take minutes to compile.
package jpm_tb_ref;

  // ===================================================================
  // Field positions
  // ===================================================================

  localparam int RECORD_AXIS_BITS   = 72;
  localparam int PARTICLE_AXIS_BITS = 48;
  localparam int MASS_LSB           = 216;
  localparam int TIME_LSB           = 240;
  localparam int LEVEL_LSB          = 252;

  localparam logic [127:0] VELOCITY_TERM_MAX = (128'd1 << 62) - 128'd1;

  // ===================================================================
  // Rounding
  // ===================================================================

  // R(P, k): exact left shift, or round to nearest with halves up on
  // the magnitude
  function automatic logic [127:0] round_shift(logic [127:0] product, int shift);
    /* verilator no_inline_task */
    logic [127:0] half;
    if (shift >= 0)
      return product << shift;
    half = 128'd1 << (-shift - 1);
    return (product + half) >> (-shift);
  endfunction

  // ===================================================================
  // Position
  // ===================================================================

  function automatic logic [31:0] position_term(logic sign, logic [5:0] exponent, logic [127:0] product, int offset);
    /* verilator no_inline_task */
    logic [127:0] magnitude;
    if (exponent == 6'd0)
      return 32'd0;
    magnitude = round_shift(product, int'(exponent) - offset);
    return sign ? (32'd0 - magnitude[31:0]) : magnitude[31:0];
  endfunction

  // ===================================================================
  // Velocity
  // ===================================================================

  function automatic logic signed [127:0] velocity_term(logic sign, logic [5:0] exponent, logic [127:0] product, int offset);
    /* verilator no_inline_task */
    logic [127:0] magnitude;
    if (exponent == 6'd0)
      return '0;
    magnitude = round_shift(product, int'(exponent) - offset);
    if (magnitude > VELOCITY_TERM_MAX)
      magnitude = VELOCITY_TERM_MAX;
    return sign ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  // Sum in units of 2^-24 LSB per tick back to the 16-bit format
  function automatic logic [15:0] velocity_pack(logic signed [127:0] sum);
    /* verilator no_inline_task */
    logic         sign;
    logic [127:0] magnitude;
    logic [127:0] rounded;
    int           leading;
    int           exponent;
    int           shift;
    logic [8:0]   mantissa;

    if (sum == 0)
      return 16'd0;
    sign      = sum < 0;
    magnitude = sign ? -sum : sum;

    leading = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (magnitude[bit_index])
        leading = bit_index;
    exponent = leading + 8;

    if (leading <= 9) begin
      rounded  = magnitude << (9 - leading);
      mantissa = rounded[8:0];
    end else begin
      shift   = leading - 9;
      rounded = (magnitude + (128'd1 << (shift - 1))) >> shift;
      if (rounded[10]) begin
        exponent = exponent + 1;
        rounded  = rounded >> 1;
      end
      mantissa = rounded[8:0];
    end

    if (exponent > 63)
      return {sign, 6'd63, 9'd511};
    return {sign, 6'(exponent), mantissa};
  endfunction

  // ===================================================================
  // Whole particle
  // ===================================================================

  function automatic logic [11:0] record_dt(logic [255:0] record, logic [11:0] block_time);
    /* verilator no_inline_task */
    return block_time - record[TIME_LSB +: 12];
  endfunction

  function automatic logic [47:0] predict_axis(logic [71:0] axis, logic [11:0] dt);
    /* verilator no_inline_task */
    logic [31:0]         position;
    logic [15:0]         velocity;
    logic [13:0]         acceleration;
    logic [9:0]          jerk;
    logic [127:0]        v_mantissa;
    logic [127:0]        a_mantissa;
    logic [127:0]        j_mantissa;
    logic [127:0]        dt1;
    logic [127:0]        dt2;
    logic [127:0]        dt3;
    logic [31:0]         new_position;
    logic signed [127:0] velocity_sum;

    position     = axis[31:0];
    velocity     = axis[47:32];
    acceleration = axis[61:48];
    jerk         = axis[71:62];

    v_mantissa = 128'(velocity[8:0])     | (128'd1 << 9);
    a_mantissa = 128'(acceleration[6:0]) | (128'd1 << 7);
    j_mantissa = 128'(jerk[2:0])         | (128'd1 << 3);
    dt1        = 128'(dt);
    dt2        = dt1 * dt1;
    dt3        = dt2 * dt1;

    new_position = position
                 + position_term(velocity[15],     velocity[14:9],     v_mantissa * dt1, 41)
                 + position_term(acceleration[13], acceleration[12:7], a_mantissa * dt2, 47)
                 + position_term(jerk[9],          jerk[8:3],          j_mantissa * dt3, 51);

    velocity_sum = velocity_term(velocity[15],     velocity[14:9],     v_mantissa,               17)
                 + velocity_term(acceleration[13], acceleration[12:7], a_mantissa * dt1,         22)
                 + velocity_term(jerk[9],          jerk[8:3],          128'd3 * j_mantissa * dt2, 27);

    return {velocity_pack(velocity_sum), new_position};
  endfunction

  function automatic logic [167:0] predict(logic [255:0] record, logic [11:0] block_time);
    /* verilator no_inline_task */
    logic [167:0] particle;
    logic [11:0]  dt;
    dt = record_dt(record, block_time);
    for (int axis = 0; axis < 3; axis++)
      particle[axis * PARTICLE_AXIS_BITS +: PARTICLE_AXIS_BITS] = predict_axis(record[axis * RECORD_AXIS_BITS +: RECORD_AXIS_BITS], dt);
    particle[167:144] = record[MASS_LSB +: 24];
    return particle;
  endfunction

  // ===================================================================
  // Due and overdue
  // ===================================================================

  function automatic bit is_due(logic [255:0] record, logic [3:0] block_step);
    /* verilator no_inline_task */
    return record[LEVEL_LSB +: 4] <= block_step;
  endfunction

  function automatic bit is_overdue(logic [255:0] record, logic [11:0] block_time);
    /* verilator no_inline_task */
    logic [3:0]  level;
    logic [12:0] dt;
    level = record[LEVEL_LSB +: 4];
    dt    = 13'(record_dt(record, block_time));
    if (level > 4'd10)
      return 1'b1;
    return dt > (13'd1 << level);
  endfunction

endpackage
