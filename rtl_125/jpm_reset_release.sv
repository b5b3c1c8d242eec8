// ---------------------------------------------------------------------
// jpm_reset_release.sv    local reset release stage of a partition
// ---------------------------------------------------------------------

module jpm_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic local_rst_n
);

  logic stage;

  // Assertion passes straight through, release waits for one local edge,
  // so only this register's recovery crosses the partition boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // The stage is a scan register, so test mode holds the reset off
  assign local_rst_n = test_mode | stage;

endmodule
