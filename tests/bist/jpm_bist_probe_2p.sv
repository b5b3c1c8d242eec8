// ---------------------------------------------------------------------
// jpm_bist_probe_2p.sv    BIST port monitor bound to each buffer
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_bist_probe_2p (
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic B_BIST_CLK,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_REN
);

  import jpm_bist_pkg::*;

  int macro = -1;

  initial begin
    macro = probe_register($sformatf("%m"), 1'b1);
  end

  // Operations as the macro's BIST clock edges sample them
  always @(posedge A_BIST_CLK) begin
    if (macro >= 0 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      if (A_BIST_WEN === 1'b1)
        bist_writes[macro]++;
      if (A_BIST_REN === 1'b1)
        bist_reads[macro]++;
    end
  end

  always @(posedge B_BIST_CLK) begin
    if (macro >= 0 && B_BIST_EN === 1'b1 && B_BIST_MEN === 1'b1 && B_BIST_REN === 1'b1)
      port_b_reads[macro]++;
  end

  // Stuck-at fault on port A
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_fault
    initial begin
      logic value;
      if (fault_here(macro_of($sformatf("%m"), 1'b1), bit_index, value)) begin
        force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[bit_index] = value;
        $display("BIST FAULT A_DOUT[%0d] stuck at %0d in %m", bit_index, value);
      end
    end
  end

endmodule
