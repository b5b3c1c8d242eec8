// ---------------------------------------------------------------------
// jpm_fourstate_tb.sv    unknown values on control pins after reset
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_fourstate_tb;

  // ===================================================================
  // Settings
  // ===================================================================

  parameter  real         CORE_PERIOD    = 8.695;
  localparam real         FABRIC_PERIOD  = 20.0;
  localparam real         WATCHDOG_NS    = 400000.0;
  localparam logic [11:0] BLOCK_TIME     = 12'd96;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_COMMAND    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_BLOCK_TIME = 12'h010;
  localparam logic [11:0] REG_BLOCK_STEP = 12'h014;
  localparam logic [11:0] REG_DUE_COUNT  = 12'h018;
  localparam logic [11:0] REG_BIST       = 12'h01C;

  localparam int SWEEP_BUSY = 0;
  localparam int BIST_BUSY  = 1;
  localparam int BIST_DONE  = 2;
  localparam int CORE_RESET = 6;
  localparam int WB_EMPTY   = 7;

  // ===================================================================
  // Clocks and design
  // ===================================================================

  reg          core_clk      = 1'b0;
  reg          fabric_clk    = 1'b0;
  reg          core_rst_n    = 1'bx;
  reg          fabric_rst_n  = 1'bx;
  reg  [3:0]   lane_ready    = 4'hF;

  wire [167:0] fa0_data;
  wire [167:0] fa1_data;
  wire [167:0] fa2_data;
  wire [167:0] fa3_data;
  wire [3:0]   lane_valid;
  wire [7:0]   scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  jpm_host_if host (fabric_clk);

  jpm_top dut (
    .fa0_data      (fa0_data),
    .fa0_valid     (lane_valid[0]),
    .fa0_ready     (lane_ready[0]),
    .fa1_data      (fa1_data),
    .fa1_valid     (lane_valid[1]),
    .fa1_ready     (lane_ready[1]),
    .fa2_data      (fa2_data),
    .fa2_valid     (lane_valid[2]),
    .fa2_ready     (lane_ready[2]),
    .fa3_data      (fa3_data),
    .fa3_valid     (lane_valid[3]),
    .fa3_ready     (lane_ready[3]),
    .s_axis_tdata  (host.s_axis_tdata),
    .s_axis_tdest  (host.s_axis_tdest),
    .s_axis_tlast  (host.s_axis_tlast),
    .s_axis_tvalid (host.s_axis_tvalid),
    .s_axis_tready (host.s_axis_tready),
    .ahb_hsel      (host.ahb_hsel),
    .ahb_haddr     (host.ahb_haddr),
    .ahb_htrans    (host.ahb_htrans),
    .ahb_hwrite    (host.ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (host.ahb_hwdata),
    .ahb_hready    (host.ahb_hreadyout),
    .ahb_hrdata    (host.ahb_hrdata),
    .ahb_hreadyout (host.ahb_hreadyout),
    .ahb_hresp     (host.ahb_hresp),
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Unknown values
  // ===================================================================

  reg     checking    = 1'b0;
  reg     check_scan  = 1'b1;
  integer unknowns    = 0;
  integer checks      = 0;
  integer gates_bound = 0;

  // Automatic, because Icarus mixes up the arguments of a static task
  // that several processes call in one time step.
  task automatic report_unknown(input string name);
    begin
      if (unknowns < 20)
        $display("FOURSTATE ERROR %s is unknown at %0.3f ns", name, $realtime);
      unknowns = unknowns + 1;
    end
  endtask

  // Top pins
  task check_pins;
    begin
      checks = checks + 1;
      if ($isunknown(host.s_axis_tready))
        report_unknown("s_axis_tready");
      if ($isunknown(host.ahb_hreadyout))
        report_unknown("ahb_hreadyout");
      if ($isunknown(host.ahb_hresp))
        report_unknown("ahb_hresp");
      if ($isunknown(lane_valid))
        report_unknown("fa_valid");
      if (check_scan && $isunknown(scan_out))
        report_unknown("scan_out");
      if (lane_valid[0] === 1'b1 && $isunknown(fa0_data))
        report_unknown("fa0_data while fa0_valid");
      if (lane_valid[1] === 1'b1 && $isunknown(fa1_data))
        report_unknown("fa1_data while fa1_valid");
      if (lane_valid[2] === 1'b1 && $isunknown(fa2_data))
        report_unknown("fa2_data while fa2_valid");
      if (lane_valid[3] === 1'b1 && $isunknown(fa3_data))
        report_unknown("fa3_data while fa3_valid");
    end
  endtask

  // Bank pins
  `define JPM_CHECK_BANK(BANK) \
    if ($isunknown({dut.BANK.fa_valid, dut.BANK.wb_valid, dut.BANK.wb_done, dut.BANK.sb_req, dut.BANK.sb_hold, \
                    dut.BANK.ctl_start, dut.BANK.ctl_busy, dut.BANK.ctl_due, dut.BANK.ctl_overdue, \
                    dut.BANK.bist_start, dut.BANK.bist_done, dut.BANK.bist_fail})) \
      report_unknown(`"BANK control pins`"); \
    if (dut.BANK.sb_req === 1'b1 && $isunknown(dut.BANK.sb_addr)) \
      report_unknown(`"BANK sb_addr while sb_req`");

  always @(posedge core_clk or negedge core_clk or posedge fabric_clk or negedge fabric_clk) begin
    if (checking) begin
      check_pins;
      `JPM_CHECK_BANK(u_bank0)
      `JPM_CHECK_BANK(u_bank1)
      `JPM_CHECK_BANK(u_bank2)
      `JPM_CHECK_BANK(u_bank3)
    end
  end

  // The check script finds every clock gate cell in the elaborated
  // design and writes one process for each into this include.
`ifdef JPM_CLOCK_GATES
  `include `JPM_CLOCK_GATES
`endif

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE ERROR watchdog at %0.0f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

  // ===================================================================
  // AHB-Lite
  // ===================================================================

  task checked_transfer(input write, input [11:0] address, input [31:0] value);
    begin
      host.ahb_transfer(write, address, value);
      if ($isunknown(host.ahb_read_data))
        report_unknown("ahb_hrdata at the end of a transfer");
    end
  endtask

  task ahb_write_ok(input [11:0] address, input [31:0] value);
    begin
      checked_transfer(1'b1, address, value);
      if (host.ahb_error !== 1'b0) begin
        $display("FOURSTATE ERROR AHB write of %h to %h answered %b", value, address, host.ahb_error);
        unknowns = unknowns + 1;
      end
    end
  endtask

  task wait_status(input [31:0] mask, input [31:0] wanted);
    begin
      checked_transfer(1'b0, REG_STATUS, 32'h0);
      while ((host.ahb_read_data & mask) !== wanted) begin
        repeat (16) @(negedge fabric_clk);
        checked_transfer(1'b0, REG_STATUS, 32'h0);
      end
    end
  endtask

  // ===================================================================
  // Host stream
  // ===================================================================

  // One record of zero motion for a particle, beat by beat
  task send_record(input [10:0] index);
    integer beat;
    reg [255:0] record;
    reg taken;
    begin
      record          = 256'h0;
      record[31:0]    = {5'h0, index, 16'h1234};
      record[239:216] = {8'h81, 5'h0, index};
      record[251:240] = BLOCK_TIME;
      beat = 0;
      while (beat < 8) begin
        @(negedge fabric_clk);
        #1;
        host.stream_beat(1'b1, record[32 * beat +: 32], index, beat == 7, taken);
        if (taken)
          beat = beat + 1;
      end
      @(negedge fabric_clk);
      #1;
      host.s_axis_tvalid = 1'b0;
      host.s_axis_tlast  = 1'b0;
    end
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  integer record;
  reg [8*256-1:0] scope_file;

  // Scope dump for the check script's search of clock gate cells
  initial begin
    if ($value$plusargs("scope_dump=%s", scope_file)) begin
      $dumpfile(scope_file);
      $dumpvars(0, dut);
      #0.001;
      $finish;
    end
  end

  initial begin
    if ($test$plusargs("no_scan_out"))
      check_scan = 1'b0;

    // Both resets applied and released
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    #13.1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("FOURSTATE checking from %0d ps", $rtoi($realtime * 1000.0));

    // Registers
    wait_status(32'h1 << CORE_RESET, 32'h0);
    checked_transfer(1'b0, REG_ID, 32'h0);
    ahb_write_ok(REG_BLOCK_TIME, {20'h0, BLOCK_TIME});
    ahb_write_ok(REG_BLOCK_STEP, 32'h5);

    // BIST defines every word of every macro before the first sweep
    ahb_write_ok(REG_COMMAND, 32'h2);
    wait_status((32'h1 << BIST_BUSY) | (32'h1 << BIST_DONE), 32'h1 << BIST_DONE);
    checked_transfer(1'b0, REG_BIST, 32'h0);

    // A few records into every bank, then a sweep with stalled lanes
    for (record = 0; record < 8; record = record + 1)
      send_record(512 * (record % 4) + 3 * record);
    wait_status(32'h1 << WB_EMPTY, 32'h1 << WB_EMPTY);
    lane_ready = 4'b0101;
    ahb_write_ok(REG_COMMAND, 32'h1);
    repeat (200) @(negedge core_clk);
    lane_ready = 4'hF;
    wait_status(32'h1 << SWEEP_BUSY, 32'h0);
    checked_transfer(1'b0, REG_DUE_COUNT, 32'h0);
    repeat (20) @(negedge core_clk);

    $display("FOURSTATE %0d pin checks, %0d clock gates watched", checks, gates_bound);
    if (checks == 0)
      $display("FOURSTATE ERROR no check was made");
    if (unknowns == 0 && checks > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
