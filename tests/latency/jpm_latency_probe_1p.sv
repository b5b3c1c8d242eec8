// ---------------------------------------------------------------------
// jpm_latency_probe_1p.sv    bank SRAM pin monitor, bound to the macro
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_latency_probe_1p (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic        A_BIST_EN
);

  import jpm_latency_pkg::*;

  int bank;
  int sram;

  initial begin
    bank = digit_after($sformatf("%m"), "u_bank");
    sram = digit_after($sformatf("%m"), "u_sram");
    probe_count++;
    if (bank < 0 || bank > 3 || sram < 0 || sram > 3)
      probe_error($sformatf("no bank and SRAM number in %m"));
  end

  // Values seen here are those that the macro's own clock edge samples
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && A_WEN && bank >= 0 && sram >= 0)
      note_bank_write(bank, sram, $realtime, A_ADDR, A_DIN);
    else if (!A_BIST_EN && A_MEN && A_REN && bank >= 0 && sram == 0)
      note_bank_read(bank, $realtime, A_ADDR);
  end

endmodule
