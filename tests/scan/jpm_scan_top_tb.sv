// ---------------------------------------------------------------------
// jpm_scan_top_tb.sv    scan shift through the eight chip chains
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_scan_top_tb;

  logic       test_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  jpm_scan_driver #(
    .CHAINS (8)
  ) u_driver (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The functional clocks stand still, since test_mode selects the
  // test clock at both roots.
  jpm_top dut (
    .fa0_data      (),
    .fa0_valid     (),
    .fa0_ready     (1'b0),
    .fa1_data      (),
    .fa1_valid     (),
    .fa1_ready     (1'b0),
    .fa2_data      (),
    .fa2_valid     (),
    .fa2_ready     (1'b0),
    .fa3_data      (),
    .fa3_valid     (),
    .fa3_ready     (1'b0),
    .s_axis_tdata  (32'h0),
    .s_axis_tdest  (11'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .core_clk      (1'b0),
    .fabric_clk    (1'b0),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_clk      (test_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
