// ---------------------------------------------------------------------
// jpm_sweep_ctrl.sv    sweep start, busy and sweep statistics
// ---------------------------------------------------------------------

module jpm_sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Command
  input  logic        start,
  input  logic [11:0] start_time,
  input  logic [3:0]  start_step,

  // Banks
  output logic [11:0] ctl_time,
  output logic [3:0]  ctl_step,
  output logic        ctl_start,
  input  logic [3:0]  ctl_busy,
  input  logic [3:0]  ctl_due,
  input  logic [3:0]  ctl_overdue,

  // Status, held while active is low
  output logic        active,
  output logic        overdue,
  output logic [11:0] due_count,
  output logic [15:0] cycle_count
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_SETTLE,
    STATE_RUN
  } state_t;

  state_t      state;
  logic        busy_q;
  logic [3:0]  due_q;
  logic        overdue_q;
  logic [2:0]  due_sum;

  // ===================================================================
  // Bank status registers
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      due_q     <= '0;
      overdue_q <= 1'b0;
    end else begin
      busy_q    <= |ctl_busy;
      due_q     <= ctl_due;
      overdue_q <= |ctl_overdue;
    end
  end

  assign due_sum = {2'd0, due_q[0]} + {2'd0, due_q[1]} + {2'd0, due_q[2]} + {2'd0, due_q[3]};

  // ===================================================================
  // Sequence
  // ===================================================================

  // A bank raises ctl_busy in the cycle after ctl_start, and busy_q
  // follows a cycle later, so the fall of busy_q is watched only from
  // STATE_RUN. Due and overdue pulses are registered like busy and come
  // before it falls, so the counts are complete when active drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      active    <= 1'b0;
      ctl_start <= 1'b0;
      ctl_time  <= '0;
      ctl_step  <= '0;
    end else begin
      ctl_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state     <= STATE_LAUNCH;
            active    <= 1'b1;
            ctl_start <= 1'b1;
            ctl_time  <= start_time;
            ctl_step  <= start_step;
          end
        end
        STATE_LAUNCH: state <= STATE_SETTLE;
        STATE_SETTLE: state <= STATE_RUN;
        default: begin
          if (!busy_q) begin
            state  <= STATE_IDLE;
            active <= 1'b0;
          end
        end
      endcase
    end
  end

  // ===================================================================
  // Statistics
  // ===================================================================

  logic counting;

  assign counting = (state == STATE_LAUNCH) | ((state == STATE_RUN) & busy_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overdue     <= 1'b0;
      due_count   <= '0;
      cycle_count <= '0;
    end else if ((state == STATE_IDLE) & start) begin
      overdue     <= 1'b0;
      due_count   <= '0;
      cycle_count <= '0;
    end else if (state != STATE_IDLE) begin
      overdue   <= overdue | overdue_q;
      due_count <= due_count + {9'd0, due_sum};
      if (counting & (cycle_count != 16'hFFFF)) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  // ===================================================================
  // Assertions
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

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start || (state == STATE_IDLE));

endmodule
