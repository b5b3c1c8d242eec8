// ---------------------------------------------------------------------
// jpm_scan_bank_tb.sv    scan shift through the bank's two chains
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_scan_bank_tb;

  logic       test_clk;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  jpm_scan_driver #(
    .CHAINS (2)
  ) u_driver (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // In shift the bank's clock is the test clock and its reset is held
  // inactive by the top.
  jpm_bank dut (
    .clk         (test_clk),
    .rst_n       (1'b1),
    .fa_data     (),
    .fa_valid    (),
    .fa_ready    (1'b0),
    .wb_data     (256'h0),
    .wb_addr     (9'h0),
    .wb_valid    (1'b0),
    .wb_done     (),
    .sb_req      (),
    .sb_addr     (),
    .sb_hold     (1'b0),
    .ctl_time    (12'h0),
    .ctl_step    (4'h0),
    .ctl_start   (1'b0),
    .ctl_busy    (),
    .ctl_overdue (),
    .ctl_due     (),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
