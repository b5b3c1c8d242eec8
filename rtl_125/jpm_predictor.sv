// ---------------------------------------------------------------------
// jpm_predictor.sv    record register, axis pipeline, particle assembly
// ---------------------------------------------------------------------

module jpm_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sweep
  input  logic         sweep_active,
  input  logic [11:0]  block_time,
  input  logic [3:0]   block_step,

  // SRAM output register
  input  logic         read_pending,
  input  logic [255:0] record_data,
  output logic         out_free,

  // lane output register
  input  logic         lane_full,
  output logic         particle_valid,
  output logic [167:0] particle,
  output logic         particle_due,
  output logic         particle_overdue,

  output logic         busy
);

  // With the lane ready a particle is loaded into the lane register 12
  // edges after the edge that samples its read enable: output register
  // at +1, x taken by +3, z by +5, z out of the last stage at +12.
  localparam int STAGES = 7;

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  logic              pipe_clk;
  logic              record_clk;
  logic              advance;
  logic              out_valid;
  logic              out_leaves;
  logic              record_valid;
  logic              record_on_z;
  logic [STAGES-1:0] stage_valid;

  // ===================================================================
  // Clock gates
  // ===================================================================

  // Every predictor stage advances together when the lane register can
  // take a particle. The branch is open only during a sweep or while a
  // particle is in flight.
  assign advance = ~lane_full;
  assign busy    = out_valid | record_valid | (|stage_valid);

  jpm_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    ((sweep_active | busy) & advance),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  jpm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (out_leaves),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  // ===================================================================
  // Record path
  // ===================================================================

  // The output register is loaded at the edge after a read. Its x words
  // and the record's time and level go straight into the pipeline while
  // y, z and the mass move into the record register, which must be empty
  // then. The pipeline keeps time and level for y and z itself.
  assign out_leaves = advance & out_valid & ~record_valid;
  assign out_free   = ~read_pending & (~out_valid | out_leaves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_pending | (out_valid & ~out_leaves);
    end
  end

  logic [71:0]  record_y;
  logic [71:0]  record_z;
  logic [15:0]  record_mass;

  always_ff @(posedge record_clk) begin
    record_y    <= record_data[143:72];
    record_z    <= record_data[215:144];
    record_mass <= record_data[239:224];
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_on_z  <= 1'b0;
    end else if (record_valid) begin
      record_valid <= ~record_on_z;
      record_on_z  <= ~record_on_z;
    end else begin
      record_valid <= out_valid;
      record_on_z  <= 1'b0;
    end
  end

  // ===================================================================
  // Axis take
  // ===================================================================

  // Each axis carries one byte of the mass down the pipeline, so the
  // particle is assembled at the end with no separate mass register.
  logic [71:0] take_fields;
  logic [7:0]  take_mass;
  logic [1:0]  take_axis;

  always_comb begin
    if (!record_valid) begin
      take_fields = record_data[71:0];
      take_mass   = record_data[223:216];
      take_axis   = AXIS_X;
    end else if (!record_on_z) begin
      take_fields = record_y;
      take_mass   = record_mass[7:0];
      take_axis   = AXIS_Y;
    end else begin
      take_fields = record_z;
      take_mass   = record_mass[15:8];
      take_axis   = AXIS_Z;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], record_valid | out_valid};
    end
  end

  // ===================================================================
  // Datapath
  // ===================================================================

  logic [31:0] result_position;
  logic [15:0] result_velocity;
  logic        result_due;
  logic        result_overdue;
  logic [7:0]  result_mass;
  logic [1:0]  result_axis;

  jpm_pred_datapath u_datapath (
    .clk         (pipe_clk),
    .block_time  (block_time),
    .block_step  (block_step),
    .axis_first  (~record_valid),
    .axis_fields (take_fields),
    .update_time (record_data[251:240]),
    .step_level  (record_data[255:252]),
    .side_in     ({take_axis, take_mass}),
    .position    (result_position),
    .velocity    (result_velocity),
    .due         (result_due),
    .overdue     (result_overdue),
    .side_out    ({result_axis, result_mass})
  );

  // ===================================================================
  // Particle assembly
  // ===================================================================

  logic        result_valid;
  logic [47:0] assembly_x;
  logic [47:0] assembly_y;
  logic [7:0]  assembly_mass_x;
  logic [7:0]  assembly_mass_y;

  assign result_valid = stage_valid[STAGES-1];

  always_ff @(posedge pipe_clk) begin
    if (result_valid && result_axis == AXIS_X) begin
      assembly_x      <= {result_velocity, result_position};
      assembly_mass_x <= result_mass;
    end
    if (result_valid && result_axis == AXIS_Y) begin
      assembly_y      <= {result_velocity, result_position};
      assembly_mass_y <= result_mass;
    end
  end

  // The z result goes into the lane register with the two held axes
  assign particle_valid   = advance & result_valid & (result_axis == AXIS_Z);
  assign particle         = {result_mass, assembly_mass_y, assembly_mass_x,
                             result_velocity, result_position, assembly_y, assembly_x};
  assign particle_due     = result_due;
  assign particle_overdue = result_overdue;

  // ===================================================================
  // Invariants
  // ===================================================================

  // A random start leaves the state undefined until the first reset,
  // so the checks wait for one. The flag follows the reset level, since
  // a gated clock can be closed while the reset is asserted.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    output_register_free: assert (!rst_n || !reset_seen || !(read_pending && out_valid));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
