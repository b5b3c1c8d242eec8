// ---------------------------------------------------------------------
// jpm_reset_sync.sv    reset synchronizer, both edges synchronous
// ---------------------------------------------------------------------

module jpm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Capture stages
  // The first two stages see the raw reset asynchronously, so a short
  // pulse is never missed.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Output stage
  // Has no asynchronous reset, so assertion also follows a clock edge
  // and never reaches SRAM pins or clock gate enables mid-cycle.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign sync_rst_n = test_mode | stage3;

endmodule
