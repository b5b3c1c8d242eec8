// ---------------------------------------------------------------------
// jpm_tb.sv    self-checking top-level testbench
// ---------------------------------------------------------------------

module jpm_tb;

  import jpm_tb_env::*;

  jpm_tb_if    bus ();
  jpm_tb_bench bench;

  // ===================================================================
  // Clocks
  // ===================================================================

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      bus.core_period = period;
    forever #(bus.core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  // The fabric clock starts 3.7 ns late, so that its edges walk across
  // the core clock's instead of repeating one phase.
  // The test clock, when on, toggles at each rising fabric edge. It then
  // runs at 40 ns and rises on fabric edges, so the bench's fabric-side
  // drivers keep their timing in test mode.
  initial begin
    #3.7;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      bus.fabric_clk = ~bus.fabric_clk;
      if (bus.fabric_clk && bus.test_clock_on)
        bus.test_clk = ~bus.test_clk;
    end
  end

  // ===================================================================
  // Design
  // ===================================================================

  logic         core_rst_n    = 1'b1;
  logic         fabric_rst_n  = 1'b1;
  logic         test_mode     = 1'b0;
  logic [3:0]   lane_ready    = 4'hF;
  logic [31:0]  s_axis_tdata  = '0;
  logic [10:0]  s_axis_tdest  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;

  wire  [167:0] fa0_data;
  wire  [167:0] fa1_data;
  wire  [167:0] fa2_data;
  wire  [167:0] fa3_data;
  wire          fa0_valid;
  wire          fa1_valid;
  wire          fa2_valid;
  wire          fa3_valid;
  wire          tready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [7:0]   scan_out;

  // Inputs from the bench
  always @(bus.inputs_written) begin
    core_rst_n    = bus.core_rst_n;
    fabric_rst_n  = bus.fabric_rst_n;
    test_mode     = bus.test_mode;
    lane_ready    = bus.lane_ready;
    s_axis_tdata  = bus.s_axis_tdata;
    s_axis_tdest  = bus.s_axis_tdest;
    s_axis_tlast  = bus.s_axis_tlast;
    s_axis_tvalid = bus.s_axis_tvalid;
    ahb_hsel      = bus.ahb_hsel;
    ahb_haddr     = bus.ahb_haddr;
    ahb_htrans    = bus.ahb_htrans;
    ahb_hwrite    = bus.ahb_hwrite;
    ahb_hsize     = bus.ahb_hsize;
    ahb_hwdata    = bus.ahb_hwdata;
  end

  jpm_top dut (
    .core_clk      (bus.core_clk),
    .fabric_clk    (bus.fabric_clk),
    .test_clk      (bus.test_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .fa0_data      (fa0_data),
    .fa0_valid     (fa0_valid),
    .fa0_ready     (lane_ready[0]),
    .fa1_data      (fa1_data),
    .fa1_valid     (fa1_valid),
    .fa1_ready     (lane_ready[1]),
    .fa2_data      (fa2_data),
    .fa2_valid     (fa2_valid),
    .fa2_ready     (lane_ready[2]),
    .fa3_data      (fa3_data),
    .fa3_valid     (fa3_valid),
    .fa3_ready     (lane_ready[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp)
  );

  // Single slave, so HREADY is its own HREADYOUT.

  // ===================================================================
  // Output samples
  // ===================================================================

  // Taken in the edge's first pass, before any flip-flop of the design
  // updates, so each copy is the value that the edge samples.
  always @(posedge bus.core_clk) begin
    bus.lane_valid   = {fa3_valid, fa2_valid, fa1_valid, fa0_valid};
    bus.lane_data[0] = fa0_data;
    bus.lane_data[1] = fa1_data;
    bus.lane_data[2] = fa2_data;
    bus.lane_data[3] = fa3_data;
    -> bus.core_edge;
  end

  task copy_fabric_outputs();
    bus.s_axis_tready = tready;
    bus.ahb_hrdata    = hrdata;
    bus.ahb_hreadyout = hreadyout;
    bus.ahb_hresp     = hresp;
    -> bus.fabric_edge;
  endtask

  // In test mode the fabric side runs on the test clock
  always @(posedge bus.fabric_clk)
    if (!bus.test_clock_on)
      copy_fabric_outputs();

  always @(posedge bus.test_clk)
    copy_fabric_outputs();

  // ===================================================================
  // Checks inside the design
  // ===================================================================

  // Built only for runs on the RTL, since a netlist has none of the
  // names that these checks read
`ifdef JPM_TB_INTERNAL
  jpm_tb_internal internal (.bus(bus));
`endif

  // ===================================================================
  // Tests
  // ===================================================================

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
