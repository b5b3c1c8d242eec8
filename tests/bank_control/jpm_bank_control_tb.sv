// ---------------------------------------------------------------------
// jpm_bank_control_tb.sv    bank reset, busy and clock gates
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_bank_control_tb;

  // ===================================================================
  // Settings
  // ===================================================================

  parameter  real         CORE_PERIOD  = 8.0;
  localparam real         WATCHDOG_NS  = 1.0e6;
  localparam int          BANK_DEPTH   = 512;
  localparam int          IDLE_CYCLES  = 40;
  localparam int          RESET_CYCLES = 4;
  localparam int          GATES        = 9;
  localparam int          BIST_CYCLES  = 11 * BANK_DEPTH;
  localparam int          WRITES       = 32;
  localparam logic [11:0] BLOCK_TIME   = 12'd320;
  localparam logic [3:0]  BLOCK_STEP   = 4'd6;

  // The reset of the first sweep follows this read, well inside the
  // sweep, so that the address registers hold a nonzero address
  localparam int          RESET_READ   = 20;

  // The lane takes one particle in this many cycles in the last
  // sweep, so that the predictor drains while the lane still holds the
  // last particles
  localparam int          LANE_GAP     = 24;

  // ===================================================================
  // Clock and design
  // ===================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         fa_ready   = 1'b1;
  logic         ctl_start  = 1'b0;
  logic         bist_start = 1'b0;
  logic         wb_valid   = 1'b0;
  logic [8:0]   wb_addr    = 9'd0;
  logic [255:0] wb_data    = '0;
  logic         in_reset   = 1'b0;
  logic         quiet      = 1'b0;

  wire  [167:0] fa_data;
  wire          fa_valid;
  wire          wb_done;
  wire          sb_req;
  wire  [8:0]   sb_addr;
  wire          ctl_busy;
  wire          ctl_overdue;
  wire          ctl_due;
  wire          bist_done;
  wire  [3:0]   bist_fail;
  wire  [1:0]   scan_out;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  jpm_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fa_data     (fa_data),
    .fa_valid    (fa_valid),
    .fa_ready    (fa_ready),
    .wb_data     (wb_data),
    .wb_addr     (wb_addr),
    .wb_valid    (wb_valid),
    .wb_done     (wb_done),
    .sb_req      (sb_req),
    .sb_addr     (sb_addr),
    .sb_hold     (1'b0),
    .ctl_time    (BLOCK_TIME),
    .ctl_step    (BLOCK_STEP),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy),
    .ctl_overdue (ctl_overdue),
    .ctl_due     (ctl_due),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // ===================================================================
  // Gated clocks
  // ===================================================================

  // Every clock gate of the bank. The lane gate opens while reset is
  // asserted, so that the lane register sees an edge in reset.
  int gate_errors [GATES];
  int gate_edges  [GATES];

  jpm_bank_gate_watch #(.NAME("u_ctrl.u_sram_gate")) u_watch_sram (
    .clk (clk), .gated_clk (dut.sram_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[0]), .edges (gate_edges[0]));
  jpm_bank_gate_watch #(.NAME("u_ctrl.u_write_gate")) u_watch_write (
    .clk (clk), .gated_clk (dut.u_ctrl.write_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[1]), .edges (gate_edges[1]));
  jpm_bank_gate_watch #(.NAME("u_ctrl.u_sweep_gate")) u_watch_sweep (
    .clk (clk), .gated_clk (dut.u_ctrl.sweep_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[2]), .edges (gate_edges[2]));
  jpm_bank_gate_watch #(.NAME("u_read_gate")) u_watch_read (
    .clk (clk), .gated_clk (dut.read_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[3]), .edges (gate_edges[3]));
  jpm_bank_gate_watch #(.NAME("u_predictor.u_pipe_gate")) u_watch_pipe (
    .clk (clk), .gated_clk (dut.u_predictor.pipe_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[4]), .edges (gate_edges[4]));
  jpm_bank_gate_watch #(.NAME("u_predictor.u_record_gate")) u_watch_record (
    .clk (clk), .gated_clk (dut.u_predictor.record_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[5]), .edges (gate_edges[5]));
  jpm_bank_gate_watch #(.NAME("u_lane.u_lane_gate"), .OPEN_IN_RESET(1'b1)) u_watch_lane (
    .clk (clk), .gated_clk (dut.u_lane.lane_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[6]), .edges (gate_edges[6]));
  jpm_bank_gate_watch #(.NAME("u_bist.u_engine_gate")) u_watch_engine (
    .clk (clk), .gated_clk (dut.u_bist.engine_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[7]), .edges (gate_edges[7]));
  jpm_bank_gate_watch #(.NAME("u_bist.u_macro_gate")) u_watch_macro (
    .clk (clk), .gated_clk (dut.bist_clk), .in_reset (in_reset), .quiet (quiet),
    .errors (gate_errors[8]), .edges (gate_edges[8]));

  // ===================================================================
  // Errors
  // ===================================================================

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BANK ERROR %s at %0.1f ns", message, $realtime);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $finish;
  end

  // ===================================================================
  // Pins
  // ===================================================================

  // Sampled at the falling edge, where the pins are stable for the
  // rising edge that follows
  int  delivered    = 0;
  int  held_alone   = 0;
  int  busy_errors  = 0;
  bit  lane_slow    = 1'b0;
  bit  lane_stop    = 1'b0;
  int  lane_tick    = 0;
  int  written      = 0;

  always @(negedge clk) begin
    lane_tick++;
    fa_ready = !lane_stop && (!lane_slow || lane_tick % LANE_GAP == 0);
    if (rst_n && fa_valid && fa_ready)
      delivered++;
    if (rst_n && wb_done)
      written++;
    if (rst_n && fa_valid && !dut.predictor_busy && !dut.sweeping)
      held_alone++;
    if (rst_n && fa_valid && !ctl_busy) begin
      busy_errors++;
      if (busy_errors == 1)
        fail("ctl_busy is 0 with a particle in the lane output register");
    end
  end

  // ===================================================================
  // Steps
  // ===================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Records at the write port, one every two cycles
  task automatic write_records(int count);
    written = 0;
    for (int address = 0; address < count; address++) begin
      @(negedge clk);
      wb_valid = 1'b1;
      wb_addr  = 9'(address);
      wb_data  = {4'd2, 12'd300, 16'(address + 1), 224'(address) << 8};
      @(negedge clk);
      wb_valid = 1'b0;
    end
    cycles(3);
    if (written != count)
      fail($sformatf("%0d wb_done pulses for %0d writes", written, count));
  endtask

  task automatic start_sweep();
    @(negedge clk);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    @(negedge clk);
    if (!ctl_busy)
      fail("ctl_busy is 0 in the cycle after ctl_start");
  endtask

  // Released at a falling edge, and the bank leaves reset at the rising
  // edge after it. The lane gate opens once more at that edge.
  task automatic release_reset();
    rst_n    = 1'b1;
    in_reset = 1'b0;
    @(posedge clk);
    @(negedge clk);
  endtask

  // Asserted a quarter cycle after a rising edge. The bank's registers
  // are reset at once, so the pins are checked before the next edge and
  // then in every cycle of the reset.
  task automatic reset_in_sweep(string when);
    bit reported = 1'b0;
    @(posedge clk);
    #(CORE_PERIOD / 4.0);
    rst_n    = 1'b0;
    in_reset = 1'b1;
    #(CORE_PERIOD / 8.0);
    repeat (RESET_CYCLES + 1) begin
      if (!reported && (sb_req || sb_addr != 9'd0 || ctl_busy || fa_valid)) begin
        fail($sformatf("rst_n asserted %s: sb_req %b sb_addr %h ctl_busy %b fa_valid %b while rst_n is low, not 0",
                       when, sb_req, sb_addr, ctl_busy, fa_valid));
        reported = 1'b1;
      end
      @(negedge clk);
    end
    release_reset();
  endtask

  // Every pin low and no gated clock edge. The address registers keep
  // the last address of a sweep, and are cleared only by a reset.
  task automatic idle(string when, bit after_reset);
    bit reported = 1'b0;
    quiet = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (!reported && (sb_req || (after_reset && sb_addr != 9'd0) || ctl_busy || fa_valid || wb_done || ctl_due || ctl_overdue)) begin
        fail($sformatf("%s: sb_req %b sb_addr %h ctl_busy %b fa_valid %b wb_done %b ctl_due %b ctl_overdue %b, not 0",
                       when, sb_req, sb_addr, ctl_busy, fa_valid, wb_done, ctl_due, ctl_overdue));
        reported = 1'b1;
      end
    end
    quiet = 1'b0;
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  int  reads      = 0;
  bit  after_read = 1'b0;
  bit  lane_held  = 1'b0;
  int  gates_used = 0;

  initial begin
    in_reset = 1'b1;
    cycles(5);
    release_reset();
    idle("after the first reset", 1'b1);
    write_records(WRITES);
    idle("after the writes", 1'b1);

    // Reset in the cycle after a read of the first sweep
    start_sweep();
    while (reads < RESET_READ) begin
      @(negedge clk);
      if (dut.sram_men && dut.sram_ren)
        reads++;
    end
    fork
      begin
        @(posedge clk);
        #(CORE_PERIOD / 8.0);
        after_read = dut.u_ctrl.read_pending && dut.u_ctrl.slot_pending && sb_req && sb_addr != 9'd0;
      end
      reset_in_sweep($sformatf("after read %0d", RESET_READ));
    join
    idle("after the reset in the first sweep", 1'b1);

    // Reset with a particle held at a stopped lane
    lane_stop = 1'b1;
    start_sweep();
    cycles(60);
    lane_held = fa_valid;
    reset_in_sweep("with the lane stopped");
    lane_stop = 1'b0;
    idle("after the reset at the stopped lane", 1'b1);

    // Whole sweep into a slow lane
    delivered = 0;
    lane_slow = 1'b1;
    start_sweep();
    while (ctl_busy)
      @(negedge clk);
    lane_slow = 1'b0;
    fa_ready  = 1'b1;
    if (delivered != BANK_DEPTH)
      fail($sformatf("slow lane sweep: ctl_busy fell with %0d of %0d particles delivered", delivered, BANK_DEPTH));
    idle("after the slow lane sweep", 1'b0);

    // Memory BIST, which opens the BIST port's gates
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    for (int cycle = 0; cycle < 2 * BIST_CYCLES && !bist_done; cycle++)
      @(negedge clk);
    if (!bist_done || bist_fail != 4'b0000)
      fail($sformatf("memory BIST: bist_done %b bist_fail %b, not 1 and 0000", bist_done, bist_fail));
    idle("after memory BIST", 1'b0);

    // Verdict
    for (int gate = 0; gate < GATES; gate++) begin
      errors += gate_errors[gate];
      if (gate_edges[gate] > 0)
        gates_used++;
    end
    if (!after_read)
      fail("the first sweep's reset did not follow a read with a request pending");
    if (!lane_held)
      fail("the lane did not hold a particle when its sweep was reset");
    if (held_alone == 0)
      fail("the lane output register never held a particle with the predictor empty");
    $display("FIGURE bank_gates_watched %0d", GATES);
    $display("FIGURE bank_gates_used %0d", gates_used);
    $display("FIGURE bank_particles %0d", delivered);
    $display("FIGURE bank_held_alone_cycles %0d", held_alone);
    if (errors == 0)
      $display("BANK PASS");
    else
      $display("BANK FAIL %0d errors", errors);
    $finish;
  end

endmodule
