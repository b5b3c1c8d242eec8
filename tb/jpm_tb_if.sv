// ---------------------------------------------------------------------
// jpm_tb_if.sv    testbench view of the design's ports
// ---------------------------------------------------------------------

// The bench's class writes inputs here and then triggers inputs_written,
// on which the top module copies them to the design. Outputs are copied
// here at each rising edge of their clock, before the design's
// flip-flops update, and an event marks the copy. Verilator 5.046 can
// miss a change that a class makes through a virtual interface when it
// feeds the design's combinational logic, and does not settle when such
// logic writes back into one, so neither path is direct.
interface jpm_tb_if;

  // ===================================================================
  // Clocks and resets
  // ===================================================================

  real          core_period  = 8.695;
  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;
  event         core_edge;
  event         fabric_edge;
  event         inputs_written;

  // ===================================================================
  // Test access
  // ===================================================================

  logic         test_clk      = 1'b0;
  logic         test_mode     = 1'b0;
  bit           test_clock_on = 1'b0;

  // ===================================================================
  // Force-array lanes
  // ===================================================================

  logic [3:0]   lane_ready = 4'hF;
  logic [3:0]   lane_valid;
  logic [167:0] lane_data [4];

  // ===================================================================
  // Host stream
  // ===================================================================

  logic [31:0]  s_axis_tdata  = '0;
  logic [10:0]  s_axis_tdest  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tready_now;

  // ===================================================================
  // AHB-Lite
  // ===================================================================

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // ===================================================================
  // Checks inside the design
  // ===================================================================

  bit           idle_window     = 1'b0;
  int           internal_errors = 0;

endinterface
