// ---------------------------------------------------------------------
// jpm_lane_out.sv    two-entry lane output register
// ---------------------------------------------------------------------

module jpm_lane_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // predictor side
  input  logic         in_valid,
  input  logic [167:0] in_data,
  input  logic         in_due,
  input  logic         in_overdue,
  output logic         full,
  output logic         busy,

  // lane
  output logic         fa_valid,
  output logic [167:0] fa_data,
  input  logic         fa_ready,

  // particle flags
  output logic         ctl_due,
  output logic         ctl_overdue
);

  logic         lane_clk;
  logic         skid_valid;
  logic [167:0] skid_data;
  logic         out_open;

  // Branch clock gate
  // The gate also opens during reset, so that the skid register sees a
  // clock edge while reset is low. A reset that is low from power-up
  // otherwise never reached it in a simulation from a random state.
  jpm_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (in_valid | fa_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // The skid entry is filled only while the output entry is held, so a
  // full register is exactly a valid skid entry. The predictor sees it
  // from a register and never depends on fa_ready in the same cycle.
  assign full     = skid_valid;
  assign busy     = fa_valid;
  assign out_open = ~fa_valid | fa_ready;

  // Entry flags
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fa_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      fa_valid   <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | in_valid;
    end
  end

  // Entry data
  always_ff @(posedge lane_clk) begin
    if (out_open && skid_valid) begin
      fa_data <= skid_data;
    end else if (out_open && in_valid) begin
      fa_data <= in_data;
    end
    if (!out_open && in_valid) begin
      skid_data <= in_data;
    end
  end

  // Due and overdue pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_due     <= 1'b0;
      ctl_overdue <= 1'b0;
    end else begin
      ctl_due     <= in_valid & in_due;
      ctl_overdue <= in_valid & in_overdue;
    end
  end

  // Invariants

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
    push_not_full: assert (!rst_n || !reset_seen || !(in_valid && skid_valid));
    skid_behind_out: assert (!rst_n || !reset_seen || !skid_valid || fa_valid);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
