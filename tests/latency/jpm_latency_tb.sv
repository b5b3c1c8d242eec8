// ---------------------------------------------------------------------
// jpm_latency_tb.sv    write-back and read-to-lane latency at macro pins
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_latency_tb;

  import jpm_latency_pkg::*;

  // Probes go into every instance of the two macro types, so they are
  // found under the RTL's wrappers and in a flattened netlist alike.
  bind RM_IHPSG13_1P_512x64_c2_bm_bist jpm_latency_probe_1p u_latency_probe (
    .A_CLK     (A_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BIST_EN (A_BIST_EN)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist jpm_latency_probe_2p u_latency_probe (
    .B_CLK     (B_CLK),
    .B_MEN     (B_MEN),
    .B_REN     (B_REN),
    .B_ADDR    (B_ADDR),
    .B_BIST_EN (B_BIST_EN)
  );

  // ===================================================================
  // Settings
  // ===================================================================

  parameter  real         CORE_PERIOD    = 8.695;
  localparam real         FABRIC_PERIOD  = 20.0;
  localparam real         WATCHDOG_NS    = 2.0e6;
  localparam logic [11:0] BLOCK_TIME     = 12'd704;
  localparam int          LOAD_RECORDS   = 2048;
  localparam int          CHASE_RECORDS  = 96;
  localparam int          CHASE_AHEAD    = 6;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_COMMAND    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_BLOCK_TIME = 12'h010;
  localparam logic [11:0] REG_BLOCK_STEP = 12'h014;

  localparam int SWEEP_BUSY = 0;
  localparam int CORE_RESET = 6;
  localparam int WB_EMPTY   = 7;

  // ===================================================================
  // Clocks and design
  // ===================================================================

  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic [3:0]   lane_ready    = 4'hF;

  wire  [167:0] lane_data [4];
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
    .fa0_data      (lane_data[0]),
    .fa0_valid     (lane_valid[0]),
    .fa0_ready     (lane_ready[0]),
    .fa1_data      (lane_data[1]),
    .fa1_valid     (lane_valid[1]),
    .fa1_ready     (lane_ready[1]),
    .fa2_data      (lane_data[2]),
    .fa2_valid     (lane_valid[2]),
    .fa2_ready     (lane_ready[2]),
    .fa3_data      (lane_data[3]),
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
  // Failures
  // ===================================================================

  string failures [$];

  function automatic void fail(string message);
    if (failures.size() < 20)
      $display("LATENCY ERROR %s", message);
    failures.push_back(message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("LATENCY ERROR watchdog at %0.0f ns", $realtime);
    $display("LATENCY FAIL");
    $finish;
  end

  // ===================================================================
  // Records
  // ===================================================================

  // Every particle has its own mass, which the predictor passes
  // unchanged, and its record's time equals the block time, so that
  // dt is 0 and each predicted position equals the stored one.
  function automatic logic [23:0] mass_of(int index);
    return 24'hC00005 | (24'(index) << 4);
  endfunction

  function automatic logic [31:0] position_of(int index, int version);
    return 32'h4000_0000 | (32'(index) << 8) | 32'(version);
  endfunction

  function automatic logic [255:0] make_record(int index, int version);
    logic [255:0] record;
    logic [31:0]  position;
    position         = position_of(index, version);
    record           = '0;
    record[31:0]     = position;
    record[103:72]   = ~position;
    record[175:144]  = position ^ 32'h5A5A_5A5A;
    record[239:216]  = mass_of(index);
    record[251:240]  = BLOCK_TIME;
    record[255:252]  = 4'd0;
    return record;
  endfunction

  // ===================================================================
  // Host stream
  // ===================================================================

  logic [10:0]  queue_index  [$];
  logic [255:0] queue_record [$];
  bit           queue_chase  [$];
  logic [10:0]  sent_index   [$];
  logic [255:0] sent_record  [$];
  logic [10:0]  stream_index;
  logic [255:0] stream_record;
  int           stream_beat = 0;
  bit           stream_busy = 1'b0;
  bit           beat_taken  = 1'b0;
  real          sweep_start = 0.0;

  function automatic void send(int index, int version);
    queue_index.push_back(11'(index));
    queue_record.push_back(make_record(index, version));
    queue_chase.push_back(1'b0);
  endfunction

  // A record whose address is chosen when its first beat goes out: the
  // address that the sweep will read CHASE_AHEAD reads later, so that
  // the read meets the record's live scoreboard entry.
  function automatic void send_chase(int bank);
    queue_index.push_back(11'(512 * bank));
    queue_record.push_back('0);
    queue_chase.push_back(1'b1);
  endfunction

  function automatic void chase_address();
    int address;
    address = $rtoi(($realtime - sweep_start) / (3.0 * CORE_PERIOD)) + CHASE_AHEAD;
    if (address > 511)
      address = 511;
    stream_index  = stream_index + 11'(address);
    stream_record = make_record(int'(stream_index), 1);
  endfunction

  // Inputs change just after a falling edge
  always begin
    @(negedge fabric_clk);
    #1;
    if (beat_taken) begin
      if (stream_beat == 0) begin
        sent_index.push_back(stream_index);
        sent_record.push_back(stream_record);
      end
      stream_beat++;
      if (stream_beat == 8)
        stream_busy = 1'b0;
    end
    if (!stream_busy && queue_index.size() > 0) begin
      stream_index  = queue_index.pop_front();
      stream_record = queue_record.pop_front();
      stream_beat   = 0;
      stream_busy   = 1'b1;
      if (queue_chase.pop_front())
        chase_address();
    end
    host.stream_beat(stream_busy, stream_busy ? stream_record[32 * stream_beat +: 32] : 32'h0,
                     stream_index, stream_busy && stream_beat == 7, beat_taken);
  end

  // ===================================================================
  // AHB-Lite
  // ===================================================================

  task automatic ahb_write_ok(input logic [11:0] address, input logic [31:0] value);
    host.ahb_transfer(1'b1, address, value);
    if (host.ahb_error)
      fail($sformatf("AHB write of %h to %h answered ERROR", value, address));
  endtask

  // Polls STATUS until the bits in mask read as wanted
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted);
    host.ahb_transfer(1'b0, REG_STATUS, 32'h0);
    while ((host.ahb_read_data & mask) != wanted) begin
      repeat (16) @(negedge fabric_clk);
      host.ahb_transfer(1'b0, REG_STATUS, 32'h0);
    end
  endtask

  // ===================================================================
  // Read to lane
  // ===================================================================

  real read_time    [4][512];
  bit  read_seen    [4][512];
  bit  delivered    [4][512];
  int  reads_taken  = 0;
  int  particles    = 0;
  int  lane_latency = -1;
  bit  prev_valid   [4];
  bit  prev_ready   [4];

  function automatic int cycles_between(real first, real last);
    return $rtoi((last - first) / CORE_PERIOD + 0.5);
  endfunction

  function automatic void take_reads();
    while (reads_taken < bank_reads.size()) begin
      bank_access_t access;
      access = bank_reads[reads_taken];
      reads_taken++;
      if (read_seen[access.bank][access.address])
        fail($sformatf("bank %0d reads address %0d twice in one sweep", access.bank, access.address));
      read_seen[access.bank][access.address] = 1'b1;
      read_time[access.bank][access.address] = access.time_ns;
    end
  endfunction

  function automatic void lane_load(int lane, logic [167:0] particle, real load_time);
    int          index;
    int          address;
    int          latency;
    logic [23:0] mass;
    mass    = particle[167:144];
    index   = int'(mass[14:4]);
    address = index % 512;
    particles++;
    if (mass != mass_of(index)) begin
      fail($sformatf("lane %0d: particle with unknown mass %h", lane, mass));
    end else if (index / 512 != lane) begin
      fail($sformatf("lane %0d: particle %0d belongs to bank %0d", lane, index, index / 512));
    end else if (!read_seen[lane][address]) begin
      fail($sformatf("lane %0d: particle %0d arrived without a read of its address", lane, index));
    end else if (delivered[lane][address]) begin
      fail($sformatf("lane %0d: particle %0d arrived twice", lane, index));
    end else begin
      delivered[lane][address] = 1'b1;
      if (particle[31:0] != position_of(index, 0) && particle[31:0] != position_of(index, 1))
        fail($sformatf("lane %0d: particle %0d has position %h", lane, index, particle[31:0]));
      latency = cycles_between(read_time[lane][address], load_time);
      if (latency > lane_latency)
        lane_latency = latency;
    end
  endfunction

  // A lane register loads at a rising edge when it was empty or its
  // particle was taken there, so the value seen at the falling edge
  // after it is the new particle.
  always @(negedge core_clk) begin
    take_reads();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && (!prev_valid[lane] || prev_ready[lane]))
        lane_load(lane, lane_data[lane], $realtime - CORE_PERIOD / 2.0);
      prev_valid[lane] = lane_valid[lane];
      prev_ready[lane] = lane_ready[lane];
    end
  end

  // ===================================================================
  // Scoreboard holds
  // ===================================================================

  // Read slots whose check found a live entry, counted at the bank pins
  // to show that the run made reads meet writes
  int holds = 0;

  always @(negedge core_clk) begin
    holds += int'(dut.u_bank0.sb_hold);
    holds += int'(dut.u_bank1.sb_hold);
    holds += int'(dut.u_bank2.sb_hold);
    holds += int'(dut.u_bank3.sb_hold);
  end

  // ===================================================================
  // Buffer to bank
  // ===================================================================

  int buffer_latency = -1;

  // Records are drained and written in arrival order, and every record
  // here is good, so the nth last-word read and the nth bank write
  // belong to the nth record accepted. The write's address and data
  // confirm the pairing.
  function automatic void check_write_back();
    int records;
    records = sent_index.size();
    if (last_words.size() != records)
      fail($sformatf("%0d records accepted, %0d last-word reads", records, last_words.size()));
    if (bank_writes.size() != records)
      fail($sformatf("%0d records accepted, %0d bank writes", records, bank_writes.size()));
    for (int record = 0; record < records && record < last_words.size() && record < bank_writes.size(); record++) begin
      int latency;
      if (bank_writes[record].bank != int'(sent_index[record][10:9]) || bank_writes[record].address != sent_index[record][8:0])
        fail($sformatf("record %0d for particle %0d written to bank %0d address %0d", record, sent_index[record], bank_writes[record].bank, bank_writes[record].address));
      else if (bank_writes[record].record != sent_record[record])
        fail($sformatf("record %0d for particle %0d written with other data", record, sent_index[record]));
      latency = cycles_between(last_words[record].time_ns, bank_writes[record].time_ns);
      if (latency < 1)
        fail($sformatf("record %0d written before its last word was read", record));
      if (latency > buffer_latency)
        buffer_latency = latency;
    end
  endfunction

  // ===================================================================
  // Run
  // ===================================================================

  int          buffer_limit = -1;
  int          lane_limit   = -1;
  logic [31:0] expected_id  = 'x;

  initial begin
    if (!$value$plusargs("buffer_limit=%d", buffer_limit) || !$value$plusargs("lane_limit=%d", lane_limit))
      fail("the limits +buffer_limit and +lane_limit are not given");
    if (!$value$plusargs("expected_id=%h", expected_id))
      fail("the ID value +expected_id is not given");

    // Resets
    repeat (6) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    #13.1;
    core_rst_n = 1'b1;
    wait_status(32'h1 << CORE_RESET, 32'h0);
    host.ahb_transfer(1'b0, REG_ID, 32'h0);
    if (host.ahb_read_data != expected_id)
      fail($sformatf("ID reads %h, not %h", host.ahb_read_data, expected_id));
    if (probe_count != 18)
      fail($sformatf("%0d macro probes bound, 18 expected", probe_count));

    // Load every particle, the banks taken in turn
    ahb_write_ok(REG_BLOCK_TIME, 32'(BLOCK_TIME));
    ahb_write_ok(REG_BLOCK_STEP, 32'h0);
    for (int record = 0; record < LOAD_RECORDS; record++)
      send(512 * (record % 4) + record / 4, 0);
    wait (queue_index.size() == 0 && !stream_busy);
    wait_status(32'h1 << WB_EMPTY, 32'h1 << WB_EMPTY);

    // Sweep while new records chase its reads in every bank
    ahb_write_ok(REG_COMMAND, 32'h1);
    sweep_start = $realtime;
    for (int record = 0; record < CHASE_RECORDS; record++)
      send_chase(record % 4);
    wait (queue_index.size() == 0 && !stream_busy);
    wait_status((32'h1 << WB_EMPTY) | (32'h1 << SWEEP_BUSY), 32'h1 << WB_EMPTY);
    repeat (4) @(negedge core_clk);

    // Results
    for (int bank = 0; bank < 4; bank++) begin
      int missing;
      missing = 0;
      for (int address = 0; address < 512; address++)
        if (!read_seen[bank][address] || !delivered[bank][address])
          missing++;
      if (missing > 0)
        fail($sformatf("bank %0d: %0d particles not read and delivered", bank, missing));
    end
    foreach (probe_errors[item])
      fail(probe_errors[item]);
    for (int bank = 0; bank < 4; bank++)
      close_partial(bank);
    check_write_back();

    $display("LATENCY records %0d, particles %0d, read slots held %0d", sent_index.size(), particles, holds);
    $display("FIGURE latency_buffer_to_bank %0d", buffer_latency);
    $display("FIGURE latency_read_to_lane %0d", lane_latency);
    if (buffer_latency < 0 || buffer_latency > buffer_limit)
      fail($sformatf("buffer to bank %0d cycles, limit %0d", buffer_latency, buffer_limit));
    if (lane_latency < 0 || lane_latency > lane_limit)
      fail($sformatf("read to lane %0d cycles, limit %0d", lane_latency, lane_limit));
    if (failures.size() == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
