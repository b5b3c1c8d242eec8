// ---------------------------------------------------------------------
// jpm_bist_probe_1p.sv    BIST port monitor bound to each bank SRAM
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_bist_probe_1p (
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  import jpm_bist_pkg::*;

  int macro = -1;

  initial begin
    macro = probe_register($sformatf("%m"), 1'b0);
  end

  // Operations as the macro's BIST clock edge samples them
  always @(posedge A_BIST_CLK) begin
    if (macro >= 0 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      if (A_BIST_WEN === 1'b1)
        bist_writes[macro]++;
      if (A_BIST_REN === 1'b1)
        bist_reads[macro]++;
    end
  end

  // Stuck-at fault
  // The force reaches up into the macro that this probe is bound to.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_fault
    initial begin
      logic value;
      if (fault_here(macro_of($sformatf("%m"), 1'b0), bit_index, value)) begin
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[bit_index] = value;
        $display("BIST FAULT A_DOUT[%0d] stuck at %0d in %m", bit_index, value);
      end
    end
  end

endmodule
