// ---------------------------------------------------------------------
// jpm_bank_gate_watch.sv    edges and phase of one gated clock
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_bank_gate_watch #(
  parameter string NAME          = "",
  parameter bit    OPEN_IN_RESET = 1'b0
) (
  input  logic     clk,
  input  logic     gated_clk,
  input  logic     in_reset,
  input  logic     quiet,
  output int       errors,
  output int       edges
);

  int phase_errors = 0;
  int reset_errors = 0;
  int quiet_errors = 0;

  assign errors = phase_errors + reset_errors + quiet_errors;

  initial edges = 0;

  // A gated clock rises only with the bank clock, so that every gated
  // register takes its data at the same edge as the ungated ones
  always @(posedge gated_clk) begin
    edges++;
    if (clk !== 1'b1) begin
      phase_errors++;
      if (phase_errors == 1)
        $display("BANK ERROR %s: gated clock rose while clk was low at %0.1f ns", NAME, $realtime);
    end
    if (in_reset && !OPEN_IN_RESET) begin
      reset_errors++;
      if (reset_errors == 1)
        $display("BANK ERROR %s: gated clock rose while rst_n was low at %0.1f ns", NAME, $realtime);
    end
    if (quiet) begin
      quiet_errors++;
      if (quiet_errors == 1)
        $display("BANK ERROR %s: gated clock rose while the bank was idle at %0.1f ns", NAME, $realtime);
    end
  end

endmodule
