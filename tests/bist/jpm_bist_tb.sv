// ---------------------------------------------------------------------
// jpm_bist_tb.sv    memory BIST of all 18 macros over AHB-Lite
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_bist_tb;

  import jpm_bist_pkg::*;

  // Probes go into every instance of the two macro types, so they are
  // found in the flattened netlists of both levels.
  bind RM_IHPSG13_1P_512x64_c2_bm_bist jpm_bist_probe_1p u_bist_probe (
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist jpm_bist_probe_2p u_bist_probe (
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_REN (B_BIST_REN)
  );

  // ===================================================================
  // Settings
  // ===================================================================

  parameter  real         CORE_PERIOD     = 8.695;
  localparam real         FABRIC_PERIOD   = 20.0;
  localparam real         WATCHDOG_NS     = 1.0e6;
  localparam int          BIST_CYCLES     = 11 * WORDS;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_COMMAND     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;

  localparam logic [31:0] BIST_START      = 32'h0000_0002;

  localparam int BIST_BUSY  = 1;
  localparam int BIST_DONE  = 2;
  localparam int BIST_FAIL  = 3;
  localparam int CORE_RESET = 6;

  // ===================================================================
  // Clocks and design
  // ===================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;

  wire          s_axis_tready;
  wire  [3:0]   lane_valid;
  wire  [7:0]   scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The fabric clock starts late, so its edges walk across the core's
  initial begin
    #3.7;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  jpm_host_if host (fabric_clk);

  jpm_top dut (
    .fa0_data      (),
    .fa0_valid     (lane_valid[0]),
    .fa0_ready     (1'b1),
    .fa1_data      (),
    .fa1_valid     (lane_valid[1]),
    .fa1_ready     (1'b1),
    .fa2_data      (),
    .fa2_valid     (lane_valid[2]),
    .fa2_ready     (1'b1),
    .fa3_data      (),
    .fa3_valid     (lane_valid[3]),
    .fa3_ready     (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tdest  (11'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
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
  // Failures
  // ===================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BIST ERROR %s", message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", $realtime));
    $display("BIST FAIL");
    $finish;
  end

  // ===================================================================
  // AHB-Lite
  // ===================================================================

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    host.ahb_transfer(1'b0, address, 32'h0);
    value = host.ahb_read_data;
    if (host.ahb_error)
      fail($sformatf("AHB read of %h answered ERROR", address));
  endtask

  // ===================================================================
  // Bank engines
  // ===================================================================

  // Each engine's own flags at the bank's ports
  logic [3:0] bank_done;
  logic [3:0] bank_fail [4];

  always @(negedge core_clk) begin
    bank_done    = {dut.u_bank3.bist_done, dut.u_bank2.bist_done, dut.u_bank1.bist_done, dut.u_bank0.bist_done};
    bank_fail[0] = dut.u_bank0.bist_fail;
    bank_fail[1] = dut.u_bank1.bist_fail;
    bank_fail[2] = dut.u_bank2.bist_fail;
    bank_fail[3] = dut.u_bank3.bist_fail;
  end

  // ===================================================================
  // Run
  // ===================================================================

  logic [31:0] status;
  logic [31:0] result;
  logic [31:0] expected_id = 'x;
  real         started;
  int          cycles;
  int          passed;

  // A macro passes when its bit of BIST_RESULT is 0, its bank engine's
  // flag agrees, and its BIST port saw the whole March C-.
  function automatic bit macro_verdict(int macro);
    bit    pass;
    string line;
    pass = 1'b1;
    line = $sformatf("result %0d", result[macro]);
    if (result[macro] !== 1'b0)
      pass = 1'b0;
    if (macro < 16) begin
      line = {line, $sformatf(" engine done %0d fail %0d", bank_done[macro / 4], bank_fail[macro / 4][macro % 4])};
      if (bank_done[macro / 4] !== 1'b1 || bank_fail[macro / 4][macro % 4] !== 1'b0)
        pass = 1'b0;
    end
    line = {line, $sformatf(" writes %0d reads %0d", bist_writes[macro], bist_reads[macro])};
    if (probe_path[macro] == "" || bist_writes[macro] != MARCH_OPS || bist_reads[macro] != MARCH_OPS)
      pass = 1'b0;
    if (macro >= 16) begin
      line = {line, $sformatf(" port_b_reads %0d", port_b_reads[macro])};
      if (port_b_reads[macro] < WORDS)
        pass = 1'b0;
    end
    $display("BIST MACRO %s %s %s", macro_name(macro), pass ? "PASS" : "FAIL", line);
    return pass;
  endfunction

  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id))
      fail("the ID value +expected_id is not given");

    // Reset, fabric released first
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;

    ahb_read(REG_STATUS, status);
    while (status[CORE_RESET]) begin
      repeat (4) @(negedge fabric_clk);
      ahb_read(REG_STATUS, status);
    end
    ahb_read(REG_ID, status);
    if (status !== expected_id)
      fail($sformatf("ID reads %h, not %h", status, expected_id));
    foreach (probe_errors[index])
      fail(probe_errors[index]);
    if (probe_count != MACROS)
      fail($sformatf("%0d macros found in the netlists, not %0d", probe_count, MACROS));

    // Start
    host.ahb_transfer(1'b1, REG_COMMAND, BIST_START);
    started = $realtime;
    if (host.ahb_error)
      fail("BIST_START answered ERROR");
    ahb_read(REG_STATUS, status);
    if (!status[BIST_BUSY])
      fail($sformatf("STATUS %h right after BIST_START, without BIST_BUSY", status));

    // Wait for the end
    while (status[BIST_BUSY] && $realtime - started < 4.0 * BIST_CYCLES * CORE_PERIOD) begin
      repeat (16) @(negedge fabric_clk);
      ahb_read(REG_STATUS, status);
    end
    cycles = $rtoi(($realtime - started) / CORE_PERIOD);
    if (status[BIST_BUSY])
      fail($sformatf("BIST still busy after %0d core cycles", cycles));
    if (!status[BIST_DONE])
      fail($sformatf("STATUS %h at the end, without BIST_DONE", status));
    ahb_read(REG_BIST_RESULT, result);
    if (result[31:18] !== '0)
      fail($sformatf("BIST_RESULT %h sets bits above 17", result));
    if (status[BIST_FAIL] !== (result[17:0] != '0))
      fail($sformatf("STATUS.BIST_FAIL %0d disagrees with BIST_RESULT %h", status[BIST_FAIL], result));

    // Verdict of each macro
    passed = 0;
    for (int macro = 0; macro < MACROS; macro++)
      passed += int'(macro_verdict(macro));
    $display("FIGURE bist_cycles %0d", cycles);
    $display("FIGURE bist_result 0x%05h", result[17:0]);
    $display("FIGURE bist_macros_passed %0d", passed);
    if (errors == 0 && passed == MACROS)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  end

endmodule
