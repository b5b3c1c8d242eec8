// ---------------------------------------------------------------------
// jpm_tb_internal.sv    testbench checks on the design's internal nets
// ---------------------------------------------------------------------

// Instantiated inside jpm_tb, so dut names the design. The checks start
// once both resets have reached the design, since a random start leaves
// every register undefined until then.
module jpm_tb_internal (jpm_tb_if bus);

  bit started = 1'b0;

  function void fail(string message);
    bus.internal_errors++;
    if (bus.internal_errors <= 20)
      $display("%0.1f ns ERROR internal: %s", $realtime, message);
  endfunction

  initial begin
    wait (!bus.core_rst_n && !bus.fabric_rst_n);
    #30;
    started = 1'b1;
  end

  // ===================================================================
  // Crossing synchronizers in a flush
  // ===================================================================

  // Checked in the middle of each cycle of the receiving clock, so that a
  // synchronizer stage that keeps its old value until the next edge after
  // the flush falls is seen.
  always @(negedge dut.fabric_root_clk) begin
    if (started && !dut.fabric_flush_n) begin
      if (dut.u_cdc.read_gray_sync != '0)
        fail($sformatf("crossing read pointer synchronizer holds %b in a fabric flush", dut.u_cdc.read_gray_sync));
      if (dut.u_cdc.release_gray_sync != '0)
        fail($sformatf("release count synchronizer holds %b in a fabric flush", dut.u_cdc.release_gray_sync));
    end
  end

  always @(negedge dut.core_root_clk) begin
    if (started && !dut.core_flush_n && dut.u_cdc.write_gray_sync != '0)
      fail($sformatf("crossing write pointer synchronizer holds %b in a core flush", dut.u_cdc.write_gray_sync));
  end

  // Fabric view of the core flush
  // A fabric reset must clear its capture stages at once, before the core
  // side has taken the reset into its own flush. Checked 1 ns after the
  // reset asserts, which is sooner than any core edge can bring the core
  // flush down.
  always @(negedge dut.fabric_rst_n) begin
    #1;
    if (started && !dut.fabric_rst_n
        && (dut.u_clock_ctrl.u_fabric_core_flush.stage1 || dut.u_clock_ctrl.u_fabric_core_flush.stage2))
      fail("fabric view of the core flush is not cleared by a fabric reset");
  end

  // ===================================================================
  // Fabric flush acknowledgement
  // ===================================================================

  // Read at the edge where the fabric flush ends, before it updates. The
  // core side must have acknowledged the flush and still be in its own.
  always @(posedge dut.fabric_root_clk) begin
    if (started && !dut.test_mode && !dut.fabric_flush_n && dut.u_clock_ctrl.u_fabric_flush.stage2) begin
      if (!dut.u_clock_ctrl.fabric_flush_ack)
        fail("fabric flush ends without the acknowledgement of the core side");
      if (dut.core_flush_n)
        fail("fabric flush ends with the core side out of its flush");
    end
  end

  // ===================================================================
  // Core status synchronizers in a core reset
  // ===================================================================

  // From the first fabric edge after core_rst_n falls until the core side
  // has acknowledged the flush that it began, the core status reset and
  // the busy synchronizers behind it hold 0 through every fabric cycle.
  bit core_status_held = 1'b0;

  always @(posedge dut.fabric_root_clk)
    core_status_held <= !dut.test_mode && !dut.u_clock_ctrl.core_status_async_n;

  always @(negedge dut.fabric_root_clk) begin
    if (started && core_status_held) begin
      if (dut.fabric_core_status_n)
        fail("core status reset released in a fabric cycle after its input was low");
      if (dut.u_regs.sweep_running || dut.u_regs.bist_running)
        fail($sformatf("busy synchronizers hold sweep %b and BIST %b before the core side has acknowledged its reset",
                       dut.u_regs.sweep_running, dut.u_regs.bist_running));
    end
  end

  // ===================================================================
  // Scoreboard clock gate
  // ===================================================================

  // The gated clock may only run while the table holds an entry or an
  // allocation or close arrives. Read at the gated edge, before any
  // register of that edge updates.
  always @(posedge dut.scoreboard_clk) begin
    if (started && dut.core_flush_n && dut.u_scoreboard.tail == dut.u_scoreboard.head
        && !dut.u_scoreboard.alloc_valid && !dut.u_scoreboard.close_valid)
      fail("scoreboard clock runs with the table empty and no allocation or close");
  end

  // ===================================================================
  // Branch clocks in the idle window
  // ===================================================================

  // No sweep, write-back or bus traffic: every branch gate of the top
  // stays closed, so only the trunk toggles.
  int idle_edges = 0;

  always @(posedge dut.scoreboard_clk or posedge dut.drain_clk or posedge dut.mbist_clk
           or posedge dut.regs_clk or posedge dut.buffer_read_clk[0] or posedge dut.buffer_read_clk[1]
           or posedge dut.buffer_write_clk[0] or posedge dut.buffer_write_clk[1]
           or posedge dut.buffer_bist_write_clk[0] or posedge dut.buffer_bist_write_clk[1]
           or posedge dut.buffer_bist_read_clk[0] or posedge dut.buffer_bist_read_clk[1]) begin
    if (bus.idle_window) begin
      idle_edges++;
      if (idle_edges == 1)
        fail("a branch clock of the top runs in the idle window");
    end
  end

endmodule
