// ---------------------------------------------------------------------
// jpm_latency_probe_2p.sv    buffer port B monitor, bound to the macro
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_latency_probe_2p (
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_REN,
  input logic [8:0] B_ADDR,
  input logic       B_BIST_EN
);

  import jpm_latency_pkg::*;

  int buffer;

  initial begin
    buffer = digit_after($sformatf("%m"), "u_buffer");
    probe_count++;
    if (buffer < 0 || buffer > 1)
      probe_error($sformatf("no buffer number in %m"));
  end

  // Last word of a record slot
  always @(posedge B_CLK) begin
    if (!B_BIST_EN && B_MEN && B_REN && B_ADDR[2:0] == 3'b111)
      note_last_word(buffer, $realtime, B_ADDR);
  end

endmodule
