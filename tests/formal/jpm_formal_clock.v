// ---------------------------------------------------------------------
// jpm_formal_clock.v    core clock on the solver's global clock
// ---------------------------------------------------------------------

// Read with read_verilog -formal, which has the global clock
module jpm_formal_clock (
  output reg clk,
  output reg first
);

  initial clk   = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

endmodule
