// ---------------------------------------------------------------------
// jpm_clock_ctrl.sv    clock roots, reset synchronizers, branch gates
// ---------------------------------------------------------------------

module jpm_clock_ctrl (
  // Pins
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,

  // Roots
  output logic       core_root_clk,
  output logic       fabric_root_clk,

  // Resets
  output logic       core_reset_n,
  output logic       core_flush_n,
  output logic       fabric_flush_n,
  output logic       fabric_core_reset_n,
  output logic       fabric_core_status_n,
  output logic       fabric_core_flush_n,

  // Core branch enables
  input  logic       scoreboard_enable,
  input  logic       drain_enable,
  input  logic       mbist_enable,
  input  logic [1:0] buffer_read_enable,
  input  logic [1:0] buffer_bist_write_enable,
  input  logic [1:0] buffer_bist_read_enable,

  // Fabric branch enables
  input  logic       regs_enable,
  input  logic [1:0] buffer_write_enable,

  // Core branches
  output logic       scoreboard_clk,
  output logic       drain_clk,
  output logic       mbist_clk,
  output logic [1:0] buffer_read_clk,
  output logic [1:0] buffer_bist_write_clk,
  output logic [1:0] buffer_bist_read_clk,

  // Fabric branches
  output logic       regs_clk,
  output logic [1:0] buffer_write_clk
);

  // ===================================================================
  // Clock roots
  // ===================================================================

  jpm_clock_mux u_core_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .root_clk  (core_root_clk)
  );

  jpm_clock_mux u_fabric_mux (
    .func_clk  (fabric_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .root_clk  (fabric_root_clk)
  );

  // ===================================================================
  // Resets
  // ===================================================================

  logic both_rst_n;
  logic core_flush_first_n;
  logic core_flush_async_n;

  assign both_rst_n = core_rst_n & fabric_rst_n;

  // Core logic
  jpm_reset_sync u_core_reset (
    .clk         (core_root_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  // Write-back flush, core side
  // Two synchronizers in series hold the core side in flush for at least
  // five core periods. It also waits until it has seen the fabric side in
  // flush since the reset began, and then for the fabric flush to end, so
  // it never reads crossing state that the fabric side has not yet
  // cleared, whatever the ratio of the clocks.
  logic fabric_flush_sync_n;
  logic fabric_flush_entered;

  jpm_reset_sync u_core_flush_first (
    .clk         (core_root_clk),
    .async_rst_n (both_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_flush_first_n)
  );

  jpm_sync #(
    .RESET_VALUE (1'b1)
  ) u_fabric_flush_sync (
    .clk      (core_root_clk),
    .rst_n    (both_rst_n),
    .async_in (fabric_flush_n),
    .sync_out (fabric_flush_sync_n)
  );

  always_ff @(posedge core_root_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      fabric_flush_entered <= 1'b0;
    end else if (!fabric_flush_sync_n) begin
      fabric_flush_entered <= 1'b1;
    end
  end

  // In test mode the handshake registers are scan registers, so their
  // shifted bits must not clear the flush synchronizers. Only the reset
  // pins reach them there.
  assign core_flush_async_n = both_rst_n & core_flush_first_n & (fabric_flush_entered | test_mode) & fabric_flush_n;

  jpm_reset_sync u_core_flush (
    .clk         (core_root_clk),
    .async_rst_n (core_flush_async_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_flush_n)
  );

  // Write-back flush, fabric side
  // The core side's record that it has seen the fabric flush is its
  // acknowledgement, and the fabric side stays in flush until that
  // arrives. The core side has entered its own flush by then, and a
  // fabric flush shorter than a core period can never pass unseen.
  logic fabric_flush_ack;
  logic fabric_flush_async_n;

  jpm_sync u_fabric_flush_ack_sync (
    .clk      (fabric_root_clk),
    .rst_n    (both_rst_n),
    .async_in (fabric_flush_entered),
    .sync_out (fabric_flush_ack)
  );

  // Test mode as on the core side
  assign fabric_flush_async_n = both_rst_n & (fabric_flush_ack | test_mode);

  jpm_reset_sync u_fabric_flush (
    .clk         (fabric_root_clk),
    .async_rst_n (fabric_flush_async_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_flush_n)
  );

  // Fabric view of the core reset
  jpm_reset_sync u_fabric_core_reset (
    .clk         (fabric_root_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_core_reset_n)
  );

  // Fabric view of the core status
  // Released only after the acknowledgement of the flush that the core
  // reset began. A slow core clock keeps its sweep and BIST busy levels
  // for up to a core period after core_rst_n falls, and the register
  // file must not take them again before the core side has cleared them.
  logic core_reset_done;
  logic core_status_async_n;

  always_ff @(posedge fabric_root_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_done <= 1'b0;
    end else if (fabric_flush_ack) begin
      core_reset_done <= 1'b1;
    end
  end

  // Test mode as for the flush synchronizers
  assign core_status_async_n = core_rst_n & (core_reset_done | test_mode);

  jpm_reset_sync u_fabric_core_status (
    .clk         (fabric_root_clk),
    .async_rst_n (core_status_async_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_core_status_n)
  );

  // Fabric view of the core flush
  // Also low through the fabric flush, so that it rises only once the
  // core side has left the flush that it acknowledged.
  logic core_flush_seen_n;

  assign core_flush_seen_n = core_flush_n & fabric_flush_n & fabric_rst_n;

  jpm_reset_sync u_fabric_core_flush (
    .clk         (fabric_root_clk),
    .async_rst_n (core_flush_seen_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_core_flush_n)
  );

  // ===================================================================
  // Core branch gates
  // ===================================================================

  jpm_clock_gate u_scoreboard_gate (
    .clk       (core_root_clk),
    .enable    (scoreboard_enable),
    .scan_en   (scan_en),
    .gated_clk (scoreboard_clk)
  );

  jpm_clock_gate u_drain_gate (
    .clk       (core_root_clk),
    .enable    (drain_enable),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  jpm_clock_gate u_mbist_gate (
    .clk       (core_root_clk),
    .enable    (mbist_enable),
    .scan_en   (scan_en),
    .gated_clk (mbist_clk)
  );

  // Buffer macro pins
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_core

    jpm_clock_gate u_read_gate (
      .clk       (core_root_clk),
      .enable    (buffer_read_enable[buffer]),
      .scan_en   (scan_en),
      .gated_clk (buffer_read_clk[buffer])
    );

    jpm_clock_gate u_bist_write_gate (
      .clk       (core_root_clk),
      .enable    (buffer_bist_write_enable[buffer]),
      .scan_en   (scan_en),
      .gated_clk (buffer_bist_write_clk[buffer])
    );

    jpm_clock_gate u_bist_read_gate (
      .clk       (core_root_clk),
      .enable    (buffer_bist_read_enable[buffer]),
      .scan_en   (scan_en),
      .gated_clk (buffer_bist_read_clk[buffer])
    );

  end

  // ===================================================================
  // Fabric branch gates
  // ===================================================================

  jpm_clock_gate u_regs_gate (
    .clk       (fabric_root_clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  // Buffer write ports
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_fabric

    jpm_clock_gate u_write_gate (
      .clk       (fabric_root_clk),
      .enable    (buffer_write_enable[buffer]),
      .scan_en   (scan_en),
      .gated_clk (buffer_write_clk[buffer])
    );

  end

endmodule
