// ---------------------------------------------------------------------
// jpm_tb_env.sv    testbench drivers, models, checks and tests
// ---------------------------------------------------------------------

package jpm_tb_env;

  import jpm_tb_ref::*;

  // ===================================================================
  // Registers and sizes
  // ===================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_COMMAND      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] REG_BLOCK_TIME   = 12'h010;
  localparam logic [11:0] REG_BLOCK_STEP   = 12'h014;
  localparam logic [11:0] REG_DUE_COUNT    = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT  = 12'h01C;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h4A50_4D01;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0080;

  localparam int SWEEP_BUSY = 0;
  localparam int BIST_BUSY  = 1;
  localparam int BIST_DONE  = 2;
  localparam int BIST_FAIL  = 3;
  localparam int OVERDUE    = 4;
  localparam int VOID       = 5;
  localparam int CORE_RESET = 6;
  localparam int WB_EMPTY   = 7;

  localparam int PARTICLES     = 2048;
  localparam int BANK_DEPTH    = 512;
  localparam int VERSIONS      = 16;
  localparam int CONTENT_KEPT  = 8;
  localparam int MAX_TRANSFERS = 8;
  localparam int SB_DEPTH      = 96;

  localparam int SWEEP_READS_CYCLES = 3 * BANK_DEPTH;
  localparam int BIST_CYCLES        = 11 * BANK_DEPTH;

  localparam real FABRIC_PERIOD = 20.0;

  typedef struct packed {
    logic [10:0]  dest;
    logic [255:0] record;
    logic [7:0]   beats;
    logic [7:0]   last_beat;
    logic [7:0]   gap_percent;
    logic [7:0]   pause_beat;
    logic [15:0]  pause_cycles;
  } packet_t;

  localparam int NO_BEAT = 255;

  // Traffic that a core reset and a fabric reset close behind it meet
  localparam int BOTH_IDLE  = 0;
  localparam int BOTH_BURST = 1;
  localparam int BOTH_SWEEP = 2;
  localparam int BOTH_START = 3;
  localparam int BOTH_AFTER = 4;

  class jpm_tb_bench;

    virtual jpm_tb_if bus;

    function new(virtual jpm_tb_if ports);
      bus = ports;
    endfunction

    // ===================================================================
    // Verdict
    // ===================================================================

    int      error_count    = 0;
    real     watchdog_limit = 4.0e6;

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("%0.1f ns ERROR %s", $realtime, message);
      if (error_count == 200)
        finish_run();
    endfunction

    function void finish_run();
      error_count += bus.internal_errors;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endfunction

    function void note(string message);
      $display("%0.1f ns %s", $realtime, message);
    endfunction

    task watchdog();
      real limit;
      if ($value$plusargs("watchdog_ns=%f", limit))
        watchdog_limit = limit;
      #10;
      while ($realtime < watchdog_limit)
        #1000;
      fail($sformatf("watchdog: the test did not end within %0.0f ns", watchdog_limit));
      finish_run();
    endtask

    // ===================================================================
    // Random numbers
    // ===================================================================

    // Own generator, so that a run's stimulus is the same from every
    // start state of the simulator
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    // ===================================================================
    // Records
    // ===================================================================

    function logic [5:0] random_exponent();
      int pick;
      pick = random_below(16);
      if (pick == 0)
        return 6'd0;
      if (pick == 1)
        return 6'd63;
      return 6'(random32());
    endfunction

    // Record whose dt at the block time is within its step, so not overdue
    function logic [255:0] random_record(logic [11:0] block_time);
      logic [255:0] record;
      logic [3:0]   level;
      logic [11:0]  dt;
      record = '0;
      for (int axis = 0; axis < 3; axis++) begin
        record[axis * 72 +: 32] = random32();
        record[axis * 72 + 32 +: 16] = {random32() % 2 == 1, random_exponent(), 9'(random32())};
        record[axis * 72 + 48 +: 14] = {random32() % 2 == 1, random_exponent(), 7'(random32())};
        record[axis * 72 + 62 +: 10] = {random32() % 2 == 1, random_exponent(), 3'(random32())};
      end
      record[MASS_LSB +: 24] = 24'(random32());
      level = 4'(random_below(11));
      dt    = 12'(random_below((1 << level) + 1));
      if (random_below(8) == 0)
        dt = 12'(1 << level);
      record[TIME_LSB +: 12]  = block_time - dt;
      record[LEVEL_LSB +: 4]  = level;
      return record;
    endfunction

    function logic [255:0] record_with(logic [255:0] record, logic [3:0] level, logic [11:0] last_time);
      record[TIME_LSB +: 12] = last_time;
      record[LEVEL_LSB +: 4] = level;
      return record;
    endfunction

    function int particle_index(int bank, int address);
      return bank * BANK_DEPTH + address;
    endfunction

    // ===================================================================
    // Bank content model
    // ===================================================================

    // Each particle holds one of content_value[0..count-1]; a count of 0
    // means unknown (never written since start or BIST).
    logic [255:0] content_value [PARTICLES][CONTENT_KEPT];
    int           content_count [PARTICLES];

    // Good records accepted and not yet known to be written
    int           pending_index  [$];
    logic [255:0] pending_record [$];
    real          pending_first  [$];
    real          pending_last   [$];

    function void content_forget_all();
      for (int index = 0; index < PARTICLES; index++)
        content_count[index] = 0;
    endfunction

    function void content_set(int index, logic [255:0] record);
      content_value[index][0] = record;
      content_count[index]    = 1;
    endfunction

    function void content_add_possible(int index, logic [255:0] record);
      if (content_count[index] == 0)
        return;
      for (int version = 0; version < content_count[index]; version++)
        if (content_value[index][version] == record)
          return;
      if (content_count[index] == CONTENT_KEPT) begin
        content_count[index] = 0;
        return;
      end
      content_value[index][content_count[index]] = record;
      content_count[index]++;
    endfunction

    // Every record accepted before the STATUS read that showed WB_EMPTY
    // has been written.
    function void pending_confirm(real read_time);
      while (pending_index.size() > 0 && pending_last[0] < read_time) begin
        content_set(pending_index[0], pending_record[0]);
        void'(pending_index.pop_front());
        void'(pending_record.pop_front());
        void'(pending_first.pop_front());
        void'(pending_last.pop_front());
      end
    endfunction

    // A reset may have lost any record not yet written. It also flushes
    // the scoreboard, so table positions are counted again from there.
    function void pending_flush();
      int flushed [$];
      allocations = 0;
      for (int entry = 0; entry < pending_index.size(); entry++) begin
        content_add_possible(pending_index[entry], pending_record[entry]);
        flushed.push_back(pending_index[entry]);
      end
      pending_index.delete();
      pending_record.delete();
      pending_first.delete();
      pending_last.delete();

      // A running sweep may now read the old version of a lost record
      if (sweep_running)
        foreach (flushed[entry])
          sweep_rebuild(flushed[entry]);
    endfunction

    // ===================================================================
    // Sweep model
    // ===================================================================

    logic [167:0] allowed_particle [PARTICLES][VERSIONS];
    bit           allowed_due      [PARTICLES][VERSIONS];
    bit           allowed_overdue  [PARTICLES][VERSIONS];
    int           allowed_count    [PARTICLES];
    bit           allowed_any      [PARTICLES];
    bit           particle_seen    [PARTICLES];
    logic [167:0] particle_value   [PARTICLES];

    bit           sweep_running = 1'b0;
    logic [11:0]  sweep_time;
    logic [3:0]   sweep_step;
    real          sweep_start_time;
    int           sweep_number;
    int           lane_count     [4];
    int           lane_next      [4];
    real          lane_last_time [4];
    int           sweep_due_known;
    int           sweep_unknown;
    int           sweep_overdue_known;
    int           sweep_known;
    int           expect_known = 0;
    bit           outside_reported;

    function void allowed_add(int index, logic [255:0] record);
      logic [167:0] particle;
      if (allowed_any[index])
        return;
      particle = predict(record, sweep_time);
      for (int version = 0; version < allowed_count[index]; version++)
        if (allowed_particle[index][version] == particle)
          return;
      if (allowed_count[index] == VERSIONS) begin
        allowed_any[index] = 1'b1;
        return;
      end
      allowed_particle[index][allowed_count[index]] = particle;
      allowed_due[index][allowed_count[index]]      = is_due(record, sweep_step);
      allowed_overdue[index][allowed_count[index]]  = is_overdue(record, sweep_time);
      allowed_count[index]++;
    endfunction

    function void allowed_only(int index, logic [255:0] record);
      allowed_count[index] = 0;
      allowed_any[index]   = 1'b0;
      allowed_add(index, record);
    endfunction

    // Versions a read of index may return, from the content model, the
    // records pending, and a record still arriving
    function void sweep_rebuild(int index);
      allowed_count[index] = 0;
      allowed_any[index]   = content_count[index] == 0;
      for (int version = 0; version < content_count[index]; version++)
        allowed_add(index, content_value[index][version]);
      for (int entry = 0; entry < pending_index.size(); entry++) begin
        if (pending_index[entry] != index)
          continue;
        if (pending_first[entry] < sweep_start_time)
          allowed_only(index, pending_record[entry]);
        else
          allowed_add(index, pending_record[entry]);
      end
      if (ingest_in_record && int'(ingest_dest) == index && ingest_first_time < sweep_start_time) begin
        allowed_count[index] = 0;
        allowed_any[index]   = 1'b0;
      end
    endfunction

    function void sweep_begin(logic [11:0] block_time, logic [3:0] block_step, real start_time);
      sweep_time       = block_time;
      sweep_step       = block_step;
      sweep_start_time = start_time;
      sweep_number++;
      for (int index = 0; index < PARTICLES; index++) begin
        allowed_count[index] = 0;
        allowed_any[index]   = content_count[index] == 0;
        particle_seen[index] = 1'b0;
        for (int version = 0; version < content_count[index]; version++)
          allowed_add(index, content_value[index][version]);
      end
      for (int entry = 0; entry < pending_index.size(); entry++) begin
        if (pending_first[entry] < start_time)
          allowed_only(pending_index[entry], pending_record[entry]);
        else
          allowed_add(pending_index[entry], pending_record[entry]);
      end
      if (ingest_in_record && ingest_first_time < start_time) begin
        allowed_count[ingest_dest] = 0;
        allowed_any[ingest_dest]   = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_count[lane]      = 0;
        lane_next[lane]       = 0;
        lane_last_time[lane]  = start_time;
      end
      sweep_due_known     = 0;
      sweep_unknown   = 0;
      sweep_overdue_known = 0;
      outside_reported    = 1'b0;
      sweep_running       = 1'b1;
      sweep_known         = 0;
      for (int index = 0; index < PARTICLES; index++)
        if (!allowed_any[index])
          sweep_known++;
    endfunction

    function string lane_expectation(int index);
      if (allowed_any[index])
        return "unknown";
      if (allowed_count[index] == 0)
        return "nothing yet (its record is still arriving)";
      return $sformatf("%h (%0d versions)", allowed_particle[index][0], allowed_count[index]);
    endfunction

    function void lane_receive(int lane, logic [167:0] particle, real now);
      int base;
      int found;
      int version;
      int index;
      base    = lane * BANK_DEPTH;
      found   = -1;
      version = -1;
      if (!sweep_running) begin
        if (!outside_reported)
          fail($sformatf("lane %0d: particle %h accepted outside a sweep", lane, particle));
        outside_reported = 1'b1;
        return;
      end
      if (lane_count[lane] >= BANK_DEPTH) begin
        fail($sformatf("lane %0d: particle %h beyond the 512 of sweep %0d", lane, particle, sweep_number));
        return;
      end
      for (int address = lane_next[lane]; address < BANK_DEPTH && found < 0; address++) begin
        index = base + address;
        if (particle_seen[index] || allowed_any[index])
          continue;
        for (int candidate = 0; candidate < allowed_count[index]; candidate++)
          if (allowed_particle[index][candidate] == particle) begin
            found   = index;
            version = candidate;
            break;
          end
      end
      for (int address = lane_next[lane]; address < BANK_DEPTH && found < 0; address++) begin
        index = base + address;
        if (!particle_seen[index] && allowed_any[index])
          found = index;
      end
      if (found < 0) begin
        index = base + lane_next[lane];
        fail($sformatf("lane %0d sweep %0d: particle %h matches no expected record; lowest address still due is %0d, expected %s",
                       lane, sweep_number, particle, lane_next[lane], lane_expectation(index)));
        return;
      end
      particle_seen[found]  = 1'b1;
      particle_value[found] = particle;
      lane_count[lane]++;
      lane_last_time[lane] = now;
      while (lane_next[lane] < BANK_DEPTH && particle_seen[base + lane_next[lane]])
        lane_next[lane]++;
      if (version < 0) begin
        sweep_unknown++;
      end else begin
        if (allowed_due[found][version])
          sweep_due_known++;
        if (allowed_overdue[found][version])
          sweep_overdue_known++;
      end
    endfunction

    function int lanes_delivered();
      return lane_count[0] + lane_count[1] + lane_count[2] + lane_count[3];
    endfunction

    function real sweep_last_time();
      real last;
      last = lane_last_time[0];
      for (int lane = 1; lane < 4; lane++)
        if (lane_last_time[lane] > last)
          last = lane_last_time[lane];
      return last;
    endfunction

    function void sweep_check_complete(string context_name);
      int missing;
      for (int lane = 0; lane < 4; lane++) begin
        missing = 0;
        for (int address = 0; address < BANK_DEPTH; address++)
          if (!particle_seen[lane * BANK_DEPTH + address])
            missing++;
        if (missing != 0 || lane_count[lane] != BANK_DEPTH)
          fail($sformatf("%s: lane %0d delivered %0d particles, %0d addresses unmatched (first %0d, expected %s)",
                         context_name, lane, lane_count[lane], missing, lane_next[lane],
                         lane_expectation(lane * BANK_DEPTH + (lane_next[lane] < BANK_DEPTH ? lane_next[lane] : 0))));
      end
    endfunction

    // ===================================================================
    // Lane drivers and monitor
    // ===================================================================

    // Ready modes: 0 always, 1 random, 2 periodic, 3 held low
    int      ready_mode    [4];
    int      ready_percent [4];
    int      ready_period  [4];
    int      ready_low     [4];
    int      ready_offset  [4];
    longint  ready_tick = 0;
    bit      monitors_on = 1'b0;

    function void lanes_always_ready();
      for (int lane = 0; lane < 4; lane++)
        ready_mode[lane] = 0;
    endfunction

    function void lane_periodic(int lane, int period, int low, int offset);
      ready_mode[lane]   = 2;
      ready_period[lane] = period;
      ready_low[lane]    = low;
      ready_offset[lane] = offset;
    endfunction

    function void lane_random(int lane, int percent);
      ready_mode[lane]    = 1;
      ready_percent[lane] = percent;
    endfunction

    task ready_driver();
      forever begin
        @(negedge bus.core_clk);
        ready_tick++;
        for (int lane = 0; lane < 4; lane++) begin
          case (ready_mode[lane])
            1:       bus.lane_ready[lane] = random_below(100) < ready_percent[lane];
            2:       bus.lane_ready[lane] = ((ready_tick + longint'(ready_offset[lane])) % longint'(ready_period[lane])) >= longint'(ready_low[lane]);
            3:       bus.lane_ready[lane] = 1'b0;
            default: bus.lane_ready[lane] = 1'b1;
          endcase
        end
        -> bus.inputs_written;
      end
    endtask

    logic [3:0]   lane_hold_valid = 4'h0;
    logic [167:0] lane_hold_data [4];
    int           reset_core_edges = 0;
    bit           valid_in_reset_reported = 1'b0;

    longint       core_edges = 0;

    task lane_monitor();
      forever begin
        @(bus.core_edge);
        core_edges++;
        lane_sample();
      end
    endtask

    function void lane_sample();
      if (!bus.core_rst_n)
        reset_core_edges++;
      else
        reset_core_edges = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (monitors_on) begin
          if (reset_core_edges > 2 && bus.lane_valid[lane]) begin
            if (!valid_in_reset_reported)
              fail($sformatf("fa%0d_valid is 1 with the core side in reset", lane));
            valid_in_reset_reported = 1'b1;
          end else if (lane_hold_valid[lane] && bus.core_rst_n && reset_core_edges == 0
                       && (!bus.lane_valid[lane] || bus.lane_data[lane] != lane_hold_data[lane])) begin
            fail($sformatf("lane %0d withdrew or changed a particle before it was accepted", lane));
          end
          if (bus.lane_valid[lane] && bus.lane_ready[lane])
            lane_receive(lane, bus.lane_data[lane], $realtime);
          else if (bus.lane_valid[lane] && !sweep_running && reset_core_edges == 0) begin
            if (!outside_reported)
              fail($sformatf("fa%0d_valid is 1 outside a sweep", lane));
            outside_reported = 1'b1;
          end
        end
        lane_hold_valid[lane] = bus.lane_valid[lane] && !bus.lane_ready[lane];
        lane_hold_data[lane]  = bus.lane_data[lane];
      end
    endfunction

    // ===================================================================
    // Ingest model
    // ===================================================================

    bit           ingest_in_record  = 1'b0;
    bit           ingest_dropping   = 1'b0;
    int           ingest_beat       = 0;
    logic [10:0]  ingest_dest       = '0;
    logic [255:0] ingest_data       = '0;
    real          ingest_first_time = 0.0;
    int           good_records      = 0;
    int           void_records      = 0;
    int           dropped_beats     = 0;
    int           allocations       = 0;

    function void record_good(int index, logic [255:0] record, real first_time, real last_time);
      good_records++;
      pending_index.push_back(index);
      pending_record.push_back(record);
      pending_first.push_back(first_time);
      pending_last.push_back(last_time);
      if (sweep_running) begin
        if (first_time < sweep_start_time)
          allowed_only(index, record);
        else
          allowed_add(index, record);
      end
    endfunction

    function void record_void(int index, real first_time);
      void_records++;
      if (sweep_running && first_time < sweep_start_time)
        sweep_rebuild(index);
    endfunction

    // Framing of interface section 5.2, beat by accepted beat
    function void ingest_accept(logic [31:0] data, logic [10:0] dest, logic last, real now);
      if (ingest_dropping) begin
        dropped_beats++;
        if (last)
          ingest_dropping = 1'b0;
        return;
      end
      if (!ingest_in_record) begin
        allocations++;
        ingest_in_record  = 1'b1;
        ingest_beat       = 0;
        ingest_dest       = dest;
        ingest_first_time = now;
        ingest_data       = '0;
      end
      ingest_data[32 * ingest_beat +: 32] = data;
      if (last) begin
        ingest_in_record = 1'b0;
        if (ingest_beat == 7)
          record_good(int'(ingest_dest), ingest_data, ingest_first_time, now);
        else
          record_void(int'(ingest_dest), ingest_first_time);
      end else if (ingest_beat == 7) begin
        ingest_in_record = 1'b0;
        ingest_dropping  = 1'b1;
        record_void(int'(ingest_dest), ingest_first_time);
      end else begin
        ingest_beat++;
      end
    endfunction

    // ===================================================================
    // Stream master
    // ===================================================================

    packet_t packet_queue [$];
    bit      stream_active   = 1'b0;
    longint  beats_accepted  = 0;
    longint  stream_stalls   = 0;
    int      packets_dropped = 0;
    real     tready_edge_time  [4];
    bit      tready_edge_value [4];

    function void send_packet(int dest, logic [255:0] record, int beats, int last_beat, int gap_percent,
                                        int pause_beat, int pause_cycles);
      packet_t packet;
      packet.dest         = 11'(dest);
      packet.record       = record;
      packet.beats        = 8'(beats);
      packet.last_beat    = 8'(last_beat);
      packet.gap_percent  = 8'(gap_percent);
      packet.pause_beat   = 8'(pause_beat);
      packet.pause_cycles = 16'(pause_cycles);
      packet_queue.push_back(packet);
    endfunction

    function void send_record(int index, logic [255:0] record, int gap_percent);
      send_packet(index, record, 8, 7, gap_percent, NO_BEAT, 0);
    endfunction

    // Master state in members, for the reason given at the AHB engine
    packet_t stream_packet;
    int      stream_beat       = 0;
    int      stream_pause_left = 0;
    bit      stream_paused     = 1'b0;
    bit      stream_taken      = 1'b0;

    task stream_master();
      forever begin
        @(bus.fabric_edge);
        stream_sample();
        @(negedge bus.fabric_clk);
        #1;
        stream_drive();
        -> bus.inputs_written;
      end
    endtask

    function void stream_sample();
      stream_taken = bus.s_axis_tvalid && bus.s_axis_tready;
      if (stream_taken) begin
        ingest_accept(bus.s_axis_tdata, bus.s_axis_tdest, bus.s_axis_tlast, $realtime);
        beats_accepted++;
        stream_beat++;
        if (stream_beat >= int'(stream_packet.beats))
          stream_active = 1'b0;
      end else if (bus.s_axis_tvalid) begin
        stream_stalls++;
      end
    endfunction

    // TVALID stays up until its beat is taken; the host's master shares
    // the fabric reset and drops its packet in it.
    function void stream_drive();
      if (!bus.fabric_rst_n) begin
        if (stream_active)
          packets_dropped++;
        stream_active     = 1'b0;
        bus.s_axis_tvalid = 1'b0;
        return;
      end
      if (bus.s_axis_tvalid && !stream_taken)
        return;
      bus.s_axis_tvalid = 1'b0;
      bus.s_axis_tlast  = 1'b0;
      if (!stream_active && packet_queue.size() > 0) begin
        stream_packet     = packet_queue.pop_front();
        stream_beat       = 0;
        stream_paused     = 1'b0;
        stream_pause_left = 0;
        stream_active     = 1'b1;
      end
      if (!stream_active)
        return;
      if (stream_beat == int'(stream_packet.pause_beat) && !stream_paused) begin
        stream_paused     = 1'b1;
        stream_pause_left = int'(stream_packet.pause_cycles);
      end
      if (stream_pause_left > 0) begin
        stream_pause_left--;
        return;
      end
      if (random_below(100) < int'(stream_packet.gap_percent))
        return;
      bus.s_axis_tvalid = 1'b1;
      bus.s_axis_tdata  = stream_beat < 8 ? stream_packet.record[32 * stream_beat +: 32]
                                          : {8'hEE, 5'(stream_beat), stream_packet.dest, 8'h5A};
      bus.s_axis_tdest  = stream_beat == 0 ? stream_packet.dest : 11'(random32());
      bus.s_axis_tlast  = stream_beat == int'(stream_packet.last_beat);
    endfunction

    function bit stream_idle();
      return !stream_active && packet_queue.size() == 0 && !bus.s_axis_tvalid;
    endfunction

    // ===================================================================
    // Port checks on the fabric side
    // ===================================================================

    int      reset_fabric_edges    = 0;
    bit      tready_log_on         = 1'b0;
    real     tready_log_time  [$];
    bit      tready_log_value [$];
    bit      bist_watch            = 1'b0;
    real     bist_tready_high_time = 0.0;
    bit      bist_tready_high      = 1'b0;
    bit      reset_port_reported   = 1'b0;

    task fabric_monitor();
      forever begin
        @(bus.fabric_edge);
        fabric_sample();
      end
    endtask

    function void fabric_sample();
      if (!bus.core_rst_n)
        reset_fabric_edges++;
      else
        reset_fabric_edges = 0;
      if (monitors_on && !reset_port_reported) begin
        if (!bus.fabric_rst_n && bus.s_axis_tready) begin
          fail("s_axis_tready is 1 during fabric reset");
          reset_port_reported = 1'b1;
        end
        if (!bus.fabric_rst_n && (!bus.ahb_hreadyout || bus.ahb_hrdata != 32'h0)) begin
          fail($sformatf("during fabric reset ahb_hreadyout is %b and ahb_hrdata %h, not 1 and 0", bus.ahb_hreadyout, bus.ahb_hrdata));
          reset_port_reported = 1'b1;
        end
        if (reset_fabric_edges >= 4 && bus.s_axis_tready) begin
          fail($sformatf("s_axis_tready is 1 with core_rst_n low for %0d fabric edges", reset_fabric_edges));
          reset_port_reported = 1'b1;
        end
      end
      if (tready_log_on) begin
        tready_log_time.push_back($realtime);
        tready_log_value.push_back(bus.s_axis_tready);
      end
      if (bist_watch && bus.s_axis_tready && !bist_tready_high) begin
        bist_tready_high      = 1'b1;
        bist_tready_high_time = $realtime;
      end
      for (int slot = 3; slot > 0; slot--) begin
        tready_edge_time[slot]  = tready_edge_time[slot - 1];
        tready_edge_value[slot] = tready_edge_value[slot - 1];
      end
      tready_edge_time[0]  = $realtime;
      tready_edge_value[0] = bus.s_axis_tready;
    endfunction

    function int tready_at(real edge_time);
      for (int slot = 0; slot < 4; slot++)
        if (tready_edge_time[slot] > edge_time - 1.0 && tready_edge_time[slot] < edge_time + 1.0)
          return int'(tready_edge_value[slot]);
      return -1;
    endfunction

    // ===================================================================
    // AHB-Lite master
    // ===================================================================

    int          transfer_count = 0;
    bit          transfer_write   [MAX_TRANSFERS];
    logic [11:0] transfer_address [MAX_TRANSFERS];
    logic [31:0] transfer_wdata   [MAX_TRANSFERS];
    logic [1:0]  transfer_trans   [MAX_TRANSFERS];
    logic [2:0]  transfer_size    [MAX_TRANSFERS];
    bit          transfer_select  [MAX_TRANSFERS];
    logic [31:0] transfer_rdata   [MAX_TRANSFERS];
    bit          transfer_error   [MAX_TRANSFERS];
    real         transfer_address_time [MAX_TRANSFERS];
    real         transfer_done_time    [MAX_TRANSFERS];
    bit          ahb_in_use            = 1'b0;
    bit          release_fabric_first  = 1'b0;

    logic [11:0] reg_block_time = '0;
    logic [3:0]  reg_block_step = '0;

    task ahb_claim();
      while (ahb_in_use)
        @(bus.fabric_edge);
      ahb_in_use     = 1'b1;
      transfer_count = 0;
    endtask

    function void transfer_add(bit write, logic [11:0] address, logic [31:0] value);
      transfer_write[transfer_count]   = write;
      transfer_address[transfer_count] = address;
      transfer_wdata[transfer_count]   = value;
      transfer_trans[transfer_count]   = 2'b10;
      transfer_size[transfer_count]    = 3'b010;
      transfer_select[transfer_count]  = 1'b1;
      transfer_rdata[transfer_count]   = '0;
      transfer_error[transfer_count]   = 1'b0;
      transfer_count++;
    endfunction

    // Engine state; kept in members, since Verilator 5.046 can lose the
    // locals of a suspended task that leaves a loop early.
    int   ahb_next;
    int   ahb_data;
    bit   ahb_error_first [MAX_TRANSFERS];
    int   ahb_waits       [MAX_TRANSFERS];
    bit   ahb_done;
    int   ahb_wait_states = 0;

    function void ahb_drive();
      if (ahb_next < transfer_count) begin
        bus.ahb_hsel   = transfer_select[ahb_next];
        bus.ahb_haddr  = transfer_address[ahb_next];
        bus.ahb_htrans = transfer_trans[ahb_next];
        bus.ahb_hwrite = transfer_write[ahb_next];
        bus.ahb_hsize  = transfer_size[ahb_next];
      end else begin
        bus.ahb_hsel   = 1'b0;
        bus.ahb_haddr  = '0;
        bus.ahb_htrans = 2'b00;
        bus.ahb_hwrite = 1'b0;
        bus.ahb_hsize  = 3'b010;
      end
      bus.ahb_hwdata = (ahb_data >= 0 && transfer_write[ahb_data]) ? transfer_wdata[ahb_data] : 32'h0;
      -> bus.inputs_written;
    endfunction

    // One rising edge: the data phase ends, or waits, and the next
    // address phase is taken when HREADY is high
    function void ahb_sample();
      logic ready;
      logic response;
      ready    = bus.ahb_hreadyout;
      response = bus.ahb_hresp;
      if (ahb_data >= 0) begin
        if (ready) begin
          if (response && !ahb_error_first[ahb_data])
            fail($sformatf("AHB %h: ERROR response without its first cycle", transfer_address[ahb_data]));
          if (!response && ahb_error_first[ahb_data])
            fail($sformatf("AHB %h: ERROR response lost its second cycle", transfer_address[ahb_data]));
          transfer_rdata[ahb_data]     = bus.ahb_hrdata;
          transfer_error[ahb_data]     = response;
          transfer_done_time[ahb_data] = $realtime;
          ahb_data = -1;
        end else if (!response) begin
          // A COMMAND write may take exactly one wait state before its
          // response; every other transfer has none.
          ahb_wait_states++;
          ahb_waits[ahb_data]++;
          if (!(transfer_write[ahb_data] && transfer_address[ahb_data][11:2] == REG_COMMAND[11:2]))
            fail($sformatf("AHB %h: wait state on a transfer that allows none", transfer_address[ahb_data]));
          else if (ahb_waits[ahb_data] > 1)
            fail($sformatf("AHB %h: more than one wait state on a COMMAND write", transfer_address[ahb_data]));
          else if (ahb_error_first[ahb_data])
            fail($sformatf("AHB %h: wait state inside an ERROR response", transfer_address[ahb_data]));
        end else begin
          if (ahb_error_first[ahb_data])
            fail($sformatf("AHB %h: ERROR response longer than two cycles", transfer_address[ahb_data]));
          ahb_error_first[ahb_data] = 1'b1;
        end
      end else if (!ready && bus.fabric_rst_n) begin
        fail("AHB: ahb_hreadyout low with no transfer in its data phase");
      end
      if (ready && ahb_next < transfer_count) begin
        transfer_address_time[ahb_next] = $realtime;
        ahb_data = ahb_next;
        ahb_next++;
      end
      ahb_done = ahb_data < 0 && ahb_next >= transfer_count;
    endfunction

    // Runs the claimed transfers back to back: each address phase goes out
    // in the data phase of the one before, as a pipelined master does.
    task ahb_run();
      for (int slot = 0; slot < MAX_TRANSFERS; slot++) begin
        ahb_error_first[slot] = 1'b0;
        ahb_waits[slot]       = 0;
      end
      ahb_next = 0;
      ahb_data = -1;
      ahb_done = 1'b0;

      @(negedge bus.fabric_clk);
      if (release_fabric_first) begin
        bus.fabric_rst_n     = 1'b1;
        -> bus.inputs_written;
        release_fabric_first = 1'b0;
      end
      #1;
      ahb_drive();
      while (!ahb_done) begin
        @(bus.fabric_edge);
        ahb_sample();
        @(negedge bus.fabric_clk);
        #1;
        ahb_drive();
      end
      ahb_in_use = 1'b0;
    endtask

    task ahb_write(logic [11:0] address, logic [31:0] value, output bit error);
      ahb_claim();
      transfer_add(1'b1, address, value);
      ahb_run();
      error = transfer_error[0];
      if (!error && address == REG_BLOCK_TIME)
        reg_block_time = value[11:0];
      if (!error && address == REG_BLOCK_STEP)
        reg_block_step = value[3:0];
    endtask

    task ahb_write_ok(logic [11:0] address, logic [31:0] value);
      bit error;
      ahb_write(address, value, error);
      if (error)
        fail($sformatf("AHB write %h of %h answered ERROR", address, value));
    endtask

    task ahb_read(logic [11:0] address, output logic [31:0] value);
      ahb_claim();
      transfer_add(1'b0, address, '0);
      ahb_run();
      value = transfer_rdata[0];
      if (transfer_error[0])
        fail($sformatf("AHB read %h answered ERROR", address));
    endtask

    task ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      ahb_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    real status_time;

    task read_status(output logic [31:0] status);
      ahb_claim();
      transfer_add(1'b0, REG_STATUS, '0);
      ahb_run();
      status      = transfer_rdata[0];
      status_time = transfer_address_time[0];
      if (transfer_error[0])
        fail("AHB read of STATUS answered ERROR");
    endtask

    task fabric_cycles(int count);
      repeat (count) @(bus.fabric_edge);
    endtask

    task core_cycles(int count);
      repeat (count) @(bus.core_edge);
    endtask


    // ===================================================================
    // Commands
    // ===================================================================

    bit      overdue_known_clear = 1'b0;
    real     command_time;
    real     bist_started_time;

    // Writes COMMAND and, in the very next transfer, reads STATUS
    task command_and_status(logic [31:0] command, output bit error, output logic [31:0] status);
      ahb_claim();
      transfer_add(1'b1, REG_COMMAND, command);
      transfer_add(1'b0, REG_STATUS, '0);
      ahb_run();
      error        = transfer_error[0];
      status       = transfer_rdata[1];
      command_time = transfer_address_time[0];
    endtask

    // Starts a sweep if the design accepts the command; an accepted start
    // must read busy in the next transfer (review R4)
    task sweep_command(output bit accepted);
      bit          error;
      logic [31:0] status;
      command_and_status(32'h1, error, status);
      accepted = !error;
      if (accepted)
        sweep_begin(reg_block_time, reg_block_step, command_time);
      if (accepted && !status[SWEEP_BUSY])
        fail($sformatf("STATUS read right after an accepted SWEEP_START is %h, without SWEEP_BUSY", status));
    endtask

    task sweep_start_ok();
      bit accepted;
      sweep_command(accepted);
      if (!accepted)
        fail($sformatf("SWEEP_START refused (block time %0d, step %0d)", reg_block_time, reg_block_step));
    endtask

    task sweep_refused(string why);
      bit          error;
      logic [31:0] previous;
      logic [31:0] status;
      read_status(previous);
      command_and_status(32'h1, error, status);
      if (!error) begin
        fail($sformatf("SWEEP_START accepted %s", why));
        if (!previous[SWEEP_BUSY])
          sweep_begin(reg_block_time, reg_block_step, command_time);
      end else if (!previous[SWEEP_BUSY] && !previous[BIST_BUSY] && (status[SWEEP_BUSY] || status[BIST_BUSY])) begin
        fail($sformatf("a SWEEP_START refused %s changed STATUS from %h to %h", why, previous, status));
      end
    endtask

    task bist_refused(string why);
      bit          error;
      logic [31:0] previous;
      logic [31:0] status;
      read_status(previous);
      command_and_status(32'h2, error, status);
      if (!error)
        fail($sformatf("BIST_START accepted %s", why));
      else if (!previous[SWEEP_BUSY] && !previous[BIST_BUSY] && (status[SWEEP_BUSY] || status[BIST_BUSY]))
        fail($sformatf("a BIST_START refused %s changed STATUS from %h to %h", why, previous, status));
    endtask

    // Polls STATUS until the sweep has ended, then checks what it left
    task sweep_wait(int limit_cycles, bit check_registers);
      logic [31:0] status;
      bit          waiting;
      bit          timed_out;
      real         started;
      started   = $realtime;
      waiting   = 1'b1;
      timed_out = 1'b0;
      while (waiting) begin
        read_status(status);
        if (!status[SWEEP_BUSY]) begin
          waiting = 1'b0;
        end else if ($realtime - started > limit_cycles * bus.core_period) begin
          waiting   = 1'b0;
          timed_out = 1'b1;
        end else begin
          fabric_cycles(4);
        end
      end
      if (timed_out) begin
        fail($sformatf("sweep %0d still busy after %0d core cycles, %0d particles delivered",
                       sweep_number, limit_cycles, lanes_delivered()));
        sweep_running = 1'b0;
      end else begin
        sweep_end_checks(status, check_registers);
      end
    endtask

    task sweep_end_checks(logic [31:0] status, bit check_registers);
      logic [31:0] due_count;
      logic [31:0] cycles;
      real         seen;
      if (lanes_delivered() != 4 * BANK_DEPTH)
        fail($sformatf("SWEEP_BUSY fell with %0d of 2048 particles delivered in sweep %0d", lanes_delivered(), sweep_number));
      sweep_check_complete($sformatf("sweep %0d", sweep_number));
      sweep_running = 1'b0;
      note($sformatf("sweep %0d at block time %0d step %0d: %0d particles checked, %0d of unknown records passed",
                     sweep_number, sweep_time, sweep_step, sweep_known, sweep_unknown));
      if (sweep_known < expect_known)
        fail($sformatf("the bench knew only %0d records at the start of sweep %0d, %0d expected", sweep_known, sweep_number, expect_known));
      if (check_registers) begin
        ahb_read(REG_DUE_COUNT, due_count);
        if (due_count < 32'(sweep_due_known) || due_count > 32'(sweep_due_known + sweep_unknown))
          fail($sformatf("sweep %0d: DUE_COUNT is %0d, expected %0d to %0d", sweep_number, due_count,
                         sweep_due_known, sweep_due_known + sweep_unknown));
        if (sweep_overdue_known > 0 && !status[OVERDUE])
          fail($sformatf("sweep %0d sent %0d overdue particles, STATUS.OVERDUE is 0 once SWEEP_BUSY falls",
                         sweep_number, sweep_overdue_known));
        if (overdue_known_clear && sweep_unknown == 0 && sweep_overdue_known == 0 && status[OVERDUE])
          fail($sformatf("sweep %0d sent no overdue particle, STATUS.OVERDUE is 1", sweep_number));
        if (sweep_overdue_known > 0 || sweep_unknown > 0)
          overdue_known_clear = 1'b0;

        ahb_read(REG_SWEEP_CYCLES, cycles);
        seen = (sweep_last_time() - sweep_start_time) / bus.core_period;
        if (cycles < 32'(SWEEP_READS_CYCLES - 3) || real'(cycles) > seen + 4.0)
          fail($sformatf("sweep %0d: SWEEP_CYCLES is %0d, outside %0d to the %0.0f cycles seen at the lanes",
                         sweep_number, cycles, SWEEP_READS_CYCLES - 3, seen));
      end
    endtask

    task sweep_run();
      sweep_start_ok();
      sweep_wait(20000, 1'b1);
    endtask

    function int sweep_cycles_seen();
      return int'($ceil((sweep_last_time() - sweep_start_time) / bus.core_period));
    endfunction

    // ===================================================================
    // Write-back steps
    // ===================================================================

    task wait_beats(longint count);
      longint target;
      target = beats_accepted + count;
      while (beats_accepted < target)
        @(bus.fabric_edge);
    endtask

    task stream_wait(int limit_cycles);
      int waited;
      waited = 0;
      while (!stream_idle() && waited < limit_cycles) begin
        @(bus.fabric_edge);
        waited++;
      end
      if (!stream_idle())
        fail($sformatf("stream not drained in %0d fabric cycles, %0d packets left", limit_cycles, packet_queue.size()));
    endtask

    // WB_EMPTY confirms every record accepted before the read
    task wait_written(int limit_cycles);
      logic [31:0] status;
      bit          waiting;
      real         started;
      stream_wait(limit_cycles);
      started = $realtime;
      waiting = 1'b1;
      while (waiting) begin
        read_status(status);
        if (status[WB_EMPTY] || $realtime - started > limit_cycles * FABRIC_PERIOD)
          waiting = 1'b0;
        else
          fabric_cycles(4);
      end
      if (!status[WB_EMPTY]) begin
        fail($sformatf("WB_EMPTY not seen within %0d fabric cycles (STATUS %h)", limit_cycles, status));
      end else begin
        if (ingest_in_record || ingest_dropping)
          fail("STATUS.WB_EMPTY is 1 with a record still open at the ingest");
        pending_confirm(status_time);
      end
    endtask

    function void queue_bank_range(int first_address, int count, logic [11:0] block_time, int gap_percent);
      for (int address = first_address; address < first_address + count; address++)
        for (int bank = 0; bank < 4; bank++)
          send_record(particle_index(bank, address), random_record(block_time), gap_percent);
    endfunction

    task load_bank_range(int first_address, int count, logic [11:0] block_time, int gap_percent);
      queue_bank_range(first_address, count, block_time, gap_percent);
      wait_written(40 * count * 4 + 2000);
    endtask

    task set_block(logic [11:0] block_time, logic [3:0] block_step);
      ahb_write_ok(REG_BLOCK_TIME, 32'(block_time));
      ahb_write_ok(REG_BLOCK_STEP, 32'(block_step));
    endtask

    task clear_sticky();
      logic [31:0] status;
      ahb_write_ok(REG_STATUS_CLEAR, 32'h30);
      read_status(status);
      if (status[OVERDUE] || status[VOID])
        fail($sformatf("STATUS_CLEAR left OVERDUE or VOID set: STATUS %h", status));
      overdue_known_clear = 1'b1;
    endtask

    // ===================================================================
    // Resets
    // ===================================================================

    bit last_reset_mid_record = 1'b0;

    task wait_core_side(int limit_cycles);
      logic [31:0] status;
      real         started;
      started = $realtime;
      status  = 32'h40;
      while (status[CORE_RESET] && $realtime - started <= limit_cycles * FABRIC_PERIOD)
        read_status(status);
      if (status[CORE_RESET])
        fail($sformatf("STATUS.CORE_RESET still 1 %0d fabric cycles after core_rst_n rose", limit_cycles));
    endtask

    // Core reset alone, asserted and released between clock edges
    task core_reset_begin();
      #(0.31 * bus.core_period);
      bus.core_rst_n = 1'b0;
      -> bus.inputs_written;
      if (sweep_running) begin
        core_cycles(3);
        sweep_running = 1'b0;
      end
    endtask

    // Records not yet written may be lost; a record cut in the middle is,
    // and the ingest drops the rest of its packet.
    task core_reset_end();
      bus.core_rst_n = 1'b1;
      -> bus.inputs_written;
      pending_flush();
      last_reset_mid_record = ingest_in_record;
      if (ingest_in_record) begin
        ingest_in_record = 1'b0;
        ingest_dropping  = 1'b1;
      end
    endtask

    task core_reset_pulse(real width);
      core_reset_begin();
      #(width);
      core_reset_end();
    endtask

    // Port behaviour with bus.core_rst_n low, seen from the fabric side
    task check_in_core_reset();
      logic [31:0] status;
      bit          error;
      fabric_cycles(5);
      read_status(status);
      if (!status[CORE_RESET])
        fail($sformatf("STATUS.CORE_RESET is 0 during a core reset (STATUS %h)", status));
      ahb_write(REG_COMMAND, 32'h1, error);
      if (!error)
        fail("SWEEP_START accepted during a core reset");
      ahb_write(REG_COMMAND, 32'h2, error);
      if (!error)
        fail("BIST_START accepted during a core reset");
    endtask

    // Fabric reset alone, asserted at a falling edge. The write-back path
    // is flushed at once, since no beat is accepted while it lasts.
    task fabric_reset_assert();
      @(negedge bus.fabric_clk);
      fabric_reset_apply();
    endtask

    function void fabric_reset_apply();
      bit cut;
      bus.fabric_rst_n = 1'b0;
      -> bus.inputs_written;
      pending_flush();
      cut                 = ingest_in_record;
      ingest_in_record    = 1'b0;
      ingest_dropping     = 1'b0;
      reg_block_time      = '0;
      reg_block_step      = '0;
      overdue_known_clear = 1'b1;
      if (cut && sweep_running)
        sweep_rebuild(int'(ingest_dest));
    endfunction

    task fabric_reset_release();
      @(negedge bus.fabric_clk);
      bus.fabric_rst_n = 1'b1;
      -> bus.inputs_written;
    endtask

    // After a reset has cut a command: busy clears and no lane is valid
    task wait_idle_status(int limit_cycles);
      logic [31:0] status;
      real         started;
      started = $realtime;
      read_status(status);
      while ((status[SWEEP_BUSY] || status[BIST_BUSY]) && $realtime - started <= limit_cycles * FABRIC_PERIOD) begin
        fabric_cycles(4);
        read_status(status);
      end
      if (status[SWEEP_BUSY] || status[BIST_BUSY])
        fail($sformatf("STATUS %h still busy after a cut command", status));
    endtask

    task lanes_quiet(int count);
      bit seen;
      seen = 1'b0;
      repeat (count) begin
        @(bus.core_edge);
        if (bus.lane_valid != 4'h0)
          seen = 1'b1;
      end
      if (seen)
        fail("lane valid with no sweep running");
    endtask

    // ===================================================================
    // Start of every test
    // ===================================================================

    // Both resets start released and fall a quarter core period in,
    // before the first edge of any clock. A reset held low from time zero
    // makes no event, so a register whose clock gate stays closed through
    // the reset would keep its random start value in simulation.
    task bring_up();
      logic [31:0] status;
      #(bus.core_period / 4.0);
      bus.core_rst_n   = 1'b0;
      -> bus.inputs_written;
      bus.fabric_rst_n = 1'b0;
      -> bus.inputs_written;
      fabric_cycles(6);
      monitors_on = 1'b1;
      @(negedge bus.fabric_clk);
      bus.fabric_rst_n = 1'b1;
      -> bus.inputs_written;
      #7.3;
      bus.core_rst_n = 1'b1;
      -> bus.inputs_written;
      wait_core_side(40);
      ahb_expect(REG_ID, ID_VALUE, "identification");
      read_status(status);
      if (status != STATUS_RESET)
        fail($sformatf("STATUS after reset is %h, expected %h", status, STATUS_RESET));
      content_forget_all();
      overdue_known_clear = 1'b1;
    endtask

    // ===================================================================
    // Test: sustained workload
    // ===================================================================

    task test_workload();
      logic [11:0] block_time;
      logic [3:0]  block_step;
      real         peak_start;
      real         peak_end;
      real         idle_start;
      real         idle_end;
      int          cycles;

      block_time = 12'd1032;
      block_step = 4'd3;
      bring_up();
      load_bank_range(0, BANK_DEPTH, block_time, 0);
      set_block(block_time, block_step);
      expect_known = PARTICLES;

      // Corrections of the block at full rate through the whole sweep
      for (int entry = 0; entry < 104; entry++)
        send_record(particle_index(entry % 4, 8 + entry / 4), random_record(block_time), 0);
      wait_beats(12);
      sweep_start_ok();
      peak_start = sweep_start_time;
      sweep_wait(4000, 1'b1);
      peak_end = sweep_last_time();
      cycles   = sweep_cycles_seen();
      if (!stream_active)
        fail("the stream ended before the sweep, so the peak window is not at full rate");
      $display("FIGURE sweep_cycles %0d", cycles);
      $display("FIGURE peak_start_ns %0.1f", peak_start);
      $display("FIGURE peak_end_ns %0.1f", peak_end);
      if (cycles > 1600)
        note($sformatf("the sweep took %0d core cycles, over the goal of 1600", cycles));
      wait_written(4000);

      // Idle: clocks only
      fabric_cycles(10);
      idle_start = $realtime;
      bus.idle_window = 1'b1;
      #3000;
      bus.idle_window = 1'b0;
      idle_end = $realtime;
      if (bus.lane_valid != 4'h0 || !stream_idle())
        fail("traffic during the idle window");
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);

      // The corrected records are all in place
      sweep_run();
    endtask

    // ===================================================================
    // Test: predictor vectors
    // ===================================================================

    logic [447:0] vector_memory [512];

    task test_vectors();
      logic [11:0]  block_time;
      logic [3:0]   block_step;
      logic [255:0] record;
      logic [167:0] expected;
      logic [167:0] predicted;
      int           disagreements;
      bit           bad_file;
      string        vector_file;

      if ($value$plusargs("vectors=%s", vector_file) == 0)
        vector_file = "tests/cases/predict_vectors.hex";
      for (int entry = 0; entry < 512; entry++)
        vector_memory[entry] = '1;
      $readmemh(vector_file, vector_memory);
      bad_file = 1'b0;
      for (int entry = 0; entry < 512; entry++)
        if (vector_memory[entry][447:444] != 4'h0 || vector_memory[entry][431:428] != 4'h0
            || vector_memory[entry][447:424] != vector_memory[0][447:424])
          bad_file = 1'b1;
      block_time = vector_memory[0][443:432];
      block_step = vector_memory[0][427:424];
      if (bad_file || block_step > 4'd10 || (block_time & ((12'd1 << block_step) - 12'd1)) != 12'd0) begin
        fail($sformatf("%s is missing, short, or without one legal block time and step", vector_file));
        return;
      end

      disagreements = 0;
      for (int entry = 0; entry < 512; entry++) begin
        record    = vector_memory[entry][423:168];
        expected  = vector_memory[entry][167:0];
        predicted = predict(record, block_time);
        if (predicted != expected) begin
          disagreements++;
          if (disagreements <= 5)
            fail($sformatf("vector %0d: the bench's reference gives %h, the vector file %h", entry, predicted, expected));
        end
      end

      bring_up();
      for (int entry = 0; entry < 512; entry++)
        send_record(4 * entry, vector_memory[entry][423:168], 0);
      wait_written(6000);
      set_block(block_time, block_step);
      expect_known = 512;
      sweep_start_ok();

      // Compared with the file itself, bit for bit
      for (int entry = 0; entry < 512; entry++) begin
        allowed_count[4 * entry]       = 1;
        allowed_any[4 * entry]         = 1'b0;
        allowed_particle[4 * entry][0] = vector_memory[entry][167:0];
      end
      sweep_wait(4000, 1'b0);
      note($sformatf("512 vectors at block time %0d and step %0d, %0d disagree with the reference", block_time, block_step, disagreements));
    endtask

    // ===================================================================
    // Test: memory BIST
    // ===================================================================

    // Starts BIST with a STATUS read in the next transfer. A first beat
    // may be queued just after the address phase goes out, so that it is
    // presented in the data phase of the write, where it must wait.
    task bist_start_checked(bit beat_in_write_cycle);
      bit          error;
      logic [31:0] status;
      longint      beats_before;
      ahb_claim();
      transfer_add(1'b1, REG_COMMAND, 32'h2);
      transfer_add(1'b0, REG_STATUS, '0);
      bist_tready_high = 1'b0;
      bist_watch       = 1'b0;
      beats_before     = beats_accepted;
      fork
        ahb_run();
        if (beat_in_write_cycle) begin
          @(negedge bus.fabric_clk);
          #1.5;
          send_packet(particle_index(1, 500), random_record(reg_block_time), 8, 7, 0, NO_BEAT, 0);
        end
      join
      error             = transfer_error[0];
      status            = transfer_rdata[1];
      bist_started_time = transfer_done_time[0];
      if (error) begin
        fail($sformatf("BIST_START refused with STATUS %h", status));
      end else begin
        bist_watch = 1'b1;
        content_forget_all();
        if (!status[BIST_BUSY] || status[BIST_DONE])
          fail($sformatf("STATUS read right after BIST_START is %h; BIST_BUSY must be 1 and BIST_DONE 0", status));
        if (tready_at(bist_started_time + FABRIC_PERIOD) != 0)
          fail("s_axis_tready is not low in the cycle after the BIST_START write");
        if (beat_in_write_cycle && (tready_at(bist_started_time) != 0 || beats_accepted != beats_before))
          fail("a first beat presented in the data phase of the BIST_START write was accepted");
      end
    endtask

    // TREADY stays low while STATUS shows BIST_BUSY
    int bist_cycles;

    task bist_wait(bit expect_done);
      logic [31:0] status;
      logic [31:0] result;
      bit          waiting;
      waiting = 1'b1;
      while (waiting) begin
        read_status(status);
        if (bist_tready_high && status[BIST_BUSY] && bist_tready_high_time < status_time - 2 * FABRIC_PERIOD) begin
          fail($sformatf("s_axis_tready rose at %0.1f ns while STATUS still shows BIST_BUSY", bist_tready_high_time));
          bist_tready_high_time = $realtime + 1.0e9;
        end
        if (!status[BIST_BUSY]) begin
          waiting = 1'b0;
        end else if ($realtime - bist_started_time > 4.0 * BIST_CYCLES * bus.core_period) begin
          fail("BIST still busy after four times its expected time");
          waiting = 1'b0;
        end else begin
          fabric_cycles(16);
        end
      end
      bist_watch  = 1'b0;
      bist_cycles = int'((status_time - bist_started_time) / bus.core_period);
      ahb_read(REG_BIST_RESULT, result);
      if (expect_done) begin
        if (!status[BIST_DONE] || status[BIST_FAIL] || result != 32'h0)
          fail($sformatf("BIST ended with STATUS %h and BIST_RESULT %h; expected BIST_DONE and no fail", status, result));
        if (bist_cycles < BIST_CYCLES / 2 || bist_cycles > 3 * BIST_CYCLES)
          fail($sformatf("BIST took about %0d core cycles, far from 11 x 512", bist_cycles));
      end
    endtask

    task test_bist();
      logic [31:0] status;
      real         nominal_period;
      bit          error;

      bring_up();
      ahb_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reset");
      set_block(12'd64, 4'd2);

      // Refused mid-record, while streaming and with records in flight (R9)
      send_packet(particle_index(0, 3), random_record(12'd64), 8, 7, 0, 4, 60);
      queue_bank_range(4, 6, 12'd64, 0);
      wait_beats(4);
      fabric_cycles(4);
      bist_refused("mid-record");
      read_status(status);
      if (status[WB_EMPTY])
        fail($sformatf("STATUS.WB_EMPTY is 1 in the middle of a record (STATUS %h)", status));
      wait_beats(40);
      bist_refused("while streaming");
      stream_wait(2000);

      // The core clock is slowed tenfold, so that records stay in flight
      nominal_period  = bus.core_period;
      bus.core_period  = 10.0 * nominal_period;
      queue_bank_range(16, 4, 12'd64, 0);
      stream_wait(2000);
      bist_refused("with records in flight");
      read_status(status);
      if (status[WB_EMPTY])
        fail("records were not in flight with the core slowed, so the refusal was not tested");
      bus.core_period = nominal_period;
      wait_written(4000);

      sweep_start_ok();
      core_cycles(200);
      bist_refused("while a sweep runs");
      sweep_wait(4000, 1'b1);

      // First run, with a beat waiting from the data phase of the write
      bist_start_checked(1'b1);
      fabric_cycles(20);
      sweep_refused("while BIST runs");
      bist_refused("while BIST runs");
      bist_wait(1'b1);
      $display("FIGURE bist_cycles %0d", bist_cycles);
      wait_written(2000);

      // Second run is cut by a core reset: stopped and not done
      bist_start_checked(1'b0);
      core_cycles(1500);
      core_reset_pulse(60.0);
      wait_core_side(40);
      bist_wait(1'b0);
      read_status(status);
      if (status[BIST_DONE] || status[BIST_BUSY])
        fail($sformatf("after a core reset in BIST, STATUS is %h; BIST_BUSY and BIST_DONE must be 0", status));

      // Third run completes, then a sweep on records written since
      bist_start_checked(1'b0);
      bist_wait(1'b1);
      load_bank_range(0, 96, 12'd64, 10);
      expect_known = 4 * 96;
      sweep_run();

      ahb_write(REG_COMMAND, 32'h3, error);
      if (!error)
        fail("a COMMAND write with both start bits was accepted");
      read_status(status);
      if (status[SWEEP_BUSY] || status[BIST_BUSY] || !status[BIST_DONE])
        fail($sformatf("a refused double command left STATUS %h", status));
    endtask

    // ===================================================================
    // Test: core reset alone
    // ===================================================================

    // A COMMAND write with bus.core_rst_n falling at offset ns after the edge
    // that samples its address phase, so the command meets the reset in
    // the crossing (second review case 4).
    task command_with_core_reset(real offset);
      bit error;
      fork
        ahb_write(REG_COMMAND, 32'h1, error);
        begin
          @(negedge bus.fabric_clk);
          @(bus.fabric_edge);
          #(offset);
          bus.core_rst_n = 1'b0;
          -> bus.inputs_written;
        end
      join
      if (!error)
        sweep_begin(reg_block_time, reg_block_step, transfer_address_time[0]);
      core_cycles(3);
      sweep_running = 1'b0;
      #40;
      core_reset_end();
    endtask

    task test_reset_core();
      logic [31:0] status;
      bit          accepted;
      int          dropped_before;

      bring_up();
      set_block(12'd2048, 4'd4);
      load_bank_range(0, 128, 12'd2048, 0);
      expect_known = 4 * 128;

      // Sticky VOID and the register file survive a core reset
      send_packet(particle_index(3, 400), random_record(12'd2048), 3, 2, 0, NO_BEAT, 0);
      stream_wait(200);

      // Mid-record: the record is lost, the rest of its packet dropped,
      // and the host sends the burst again (review R2)
      queue_bank_range(0, 24, 12'd2048, 0);
      wait_beats(8 * 13 + 3);
      core_reset_begin();
      check_in_core_reset();
      core_reset_end();
      if (!last_reset_mid_record)
        fail("the core reset did not land in the middle of a record");
      wait_core_side(40);
      read_status(status);
      if (!status[VOID])
        fail($sformatf("STATUS.VOID lost by a core reset (STATUS %h)", status));
      ahb_expect(REG_BLOCK_TIME, 32'd2048, "BLOCK_TIME after a core reset");
      ahb_expect(REG_BLOCK_STEP, 32'd4, "BLOCK_STEP after a core reset");
      stream_wait(4000);
      queue_bank_range(0, 24, 12'd2048, 0);
      wait_written(4000);
      sweep_run();

      // Between records, with the next record waiting at TREADY (case 1)
      dropped_before = dropped_beats;
      core_reset_begin();
      fabric_cycles(5);
      send_record(particle_index(2, 7), random_record(12'd2048), 0);
      send_record(particle_index(0, 9), random_record(12'd2048), 0);
      #80;
      core_reset_end();
      if (last_reset_mid_record)
        fail("the core reset meant to fall between records fell inside one");
      wait_written(2000);
      if (dropped_beats != dropped_before)
        fail("beats dropped after a core reset between records");

      // Mid-sweep with write-back traffic
      queue_bank_range(64, 40, 12'd2048, 20);
      sweep_start_ok();
      core_cycles(700);
      if (lanes_delivered() == 0)
        fail("no particle delivered before the mid-sweep reset");
      core_reset_begin();
      fabric_cycles(5);
      read_status(status);
      if (!status[CORE_RESET])
        fail($sformatf("STATUS.CORE_RESET is 0 with core_rst_n low (STATUS %h)", status));
      core_reset_end();
      wait_core_side(40);
      read_status(status);
      if (status[SWEEP_BUSY])
        fail($sformatf("SWEEP_BUSY still 1 after a core reset stopped the sweep (STATUS %h)", status));
      lanes_quiet(50);
      stream_wait(6000);
      queue_bank_range(64, 40, 12'd2048, 0);
      wait_written(4000);
      sweep_run();

      // Command in flight, from the data phase to a few cycles later (case 4)
      for (int step = 0; step < 8; step++) begin
        command_with_core_reset(2.0 + 7.3 * step);
        wait_core_side(40);
        wait_idle_status(200);
        lanes_quiet(20);
      end
      sweep_run();

      // First command after the release (review R3): refused only while
      // the fabric side can still see the reset
      for (int delay = 0; delay < 6; delay++) begin
        core_reset_pulse(50.0 + 3.1 * delay);
        fabric_cycles(delay);
        sweep_command(accepted);
        note($sformatf("SWEEP_START %0d fabric cycles after core_rst_n rose: %0s", delay, accepted ? "accepted" : "refused"));
        if (!accepted && delay >= 4)
          fail($sformatf("SWEEP_START refused %0d fabric cycles after core_rst_n rose", delay));
        if (accepted) begin
          core_cycles(60);
          if (lanes_delivered() == 0)
            fail($sformatf("SWEEP_START %0d fabric cycles after the core reset answered OKAY, but no sweep ran", delay));
          sweep_wait(4000, 1'b1);
        end else begin
          wait_core_side(40);
          sweep_run();
        end
      end

      // The stream's first beat once TREADY rises is taken
      core_reset_begin();
      fabric_cycles(5);
      send_record(particle_index(1, 11), random_record(12'd2048), 0);
      #70;
      core_reset_end();
      wait_written(2000);
      sweep_run();

      reset_points(1'b0, 12'd2048, 4'd4);

      // Pulses that no core edge sees, and pulses inside the handshake
      short_core_pulses();
      core_reset_in_handshake();
      sweep_run();
    endtask

    // Each reset alone at twelve points of a burst, every other time with
    // the core clock slowed tenfold, so that the crossing's pointers and
    // credits hold different values when it arrives. The burst is sent
    // again after each reset and must then be written whole, with every
    // credit back.
    task reset_points(bit fabric, logic [11:0] block_time, logic [3:0] block_step);
      real nominal_period;
      int  first_address;

      nominal_period = bus.core_period;
      for (int point = 0; point < 12; point++) begin
        first_address = 200 + 6 * point;
        if (point % 2 == 1)
          bus.core_period = 10.0 * nominal_period;
        queue_bank_range(first_address, 6, block_time, 0);
        wait_beats(5 + 15 * point);
        if (fabric) begin
          fabric_reset_assert();
          fabric_cycles(1 + point % 3);
          fabric_reset_release();
        end else begin
          core_reset_pulse(3.0 + 11.0 * point);
        end
        bus.core_period = nominal_period;
        wait_core_side(40);
        stream_wait(6000);
        queue_bank_range(first_address, 6, block_time, 0);
        wait_written(4000);
      end
      expect_known = 4 * 200;
      set_block(block_time, block_step);
      sweep_run();
    endtask

    // ===================================================================
    // Test: fabric reset alone
    // ===================================================================

    task test_reset_fabric();
      logic [31:0] status;
      bit          error;

      bring_up();
      set_block(12'd1536, 4'd9);
      load_bank_range(0, 128, 12'd1536, 0);
      expect_known = 4 * 128;

      // Mid-record. The first access after the release is a write, and
      // the first beat is the start of a resend.
      send_packet(particle_index(0, 200), random_record(12'd1536), 2, 1, 0, NO_BEAT, 0);
      queue_bank_range(0, 24, 12'd1536, 0);
      wait_beats(8 * 11 + 5);
      fabric_reset_assert();
      fabric_cycles(3);
      queue_bank_range(0, 24, 12'd2000, 0);
      ahb_claim();
      transfer_add(1'b1, REG_BLOCK_TIME, 32'd2000);
      transfer_add(1'b0, REG_BLOCK_TIME, '0);
      transfer_add(1'b0, REG_ID, '0);
      transfer_add(1'b0, REG_STATUS, '0);
      transfer_add(1'b0, REG_BLOCK_STEP, '0);
      transfer_add(1'b0, REG_DUE_COUNT, '0);
      release_fabric_first = 1'b1;
      ahb_run();
      reg_block_time = 12'd2000;
      if (transfer_error[0] || transfer_rdata[1] != 32'd2000)
        fail($sformatf("the write in the first cycle after the fabric reset was lost: BLOCK_TIME reads %h", transfer_rdata[1]));
      if (transfer_rdata[2] != ID_VALUE)
        fail($sformatf("ID reads %h right after the fabric reset", transfer_rdata[2]));
      if (transfer_rdata[3][VOID] || transfer_rdata[4] != 32'h0 || transfer_rdata[5] != 32'h0)
        fail($sformatf("after a fabric reset STATUS is %h, BLOCK_STEP %h, DUE_COUNT %h; sticky bits and registers must clear",
                       transfer_rdata[3], transfer_rdata[4], transfer_rdata[5]));
      stream_wait(6000);
      queue_bank_range(0, 24, 12'd2000, 0);
      wait_written(4000);
      set_block(12'd2000, 4'd4);
      sweep_run();

      // Mid-sweep: the sweep runs to its end
      queue_bank_range(40, 24, 12'd2000, 10);
      sweep_start_ok();
      core_cycles(500);
      fabric_reset_assert();
      fabric_cycles(2);
      fabric_reset_release();
      read_status(status);
      if (!status[SWEEP_BUSY] && lanes_delivered() < 4 * BANK_DEPTH)
        fail($sformatf("after a fabric reset mid-sweep, STATUS %h does not show the running sweep", status));
      sweep_refused("while a sweep runs on after a fabric reset");
      sweep_wait(4000, 1'b0);
      stream_wait(4000);
      queue_bank_range(40, 24, 12'd2000, 0);
      wait_written(4000);
      set_block(12'd2000, 4'd4);
      sweep_run();

      // Command in flight: it runs whole or not at all, then the next one
      // is accepted
      for (int delay = 0; delay < 4; delay++) begin
        ahb_write(REG_COMMAND, 32'h1, error);
        if (error)
          fail("SWEEP_START refused before the fabric reset");
        sweep_begin(reg_block_time, reg_block_step, transfer_address_time[0]);
        fabric_cycles(delay);
        fabric_reset_assert();
        fabric_cycles(2);
        fabric_reset_release();
        core_cycles(40);
        wait_idle_status(4000);
        if (lanes_delivered() != 0)
          sweep_check_complete($sformatf("sweep %0d cut by a fabric reset", sweep_number));
        sweep_running = 1'b0;
        lanes_quiet(20);
        set_block(12'd2000, 4'd4);
      end
      sweep_run();

      reset_points(1'b1, 12'd2000, 4'd4);

      // Write-back state of the core side met by a fabric reset
      fabric_reset_full_buffer();
      fabric_reset_crossing();
      fabric_reset_after_write();

      // BIST runs on through a fabric reset, TREADY held low
      bist_start_checked(1'b0);
      core_cycles(800);
      fabric_reset_assert();
      fabric_cycles(2);
      bist_watch       = 1'b1;
      bist_tready_high = 1'b0;
      fabric_reset_release();
      read_status(status);
      if (!status[BIST_BUSY])
        fail($sformatf("BIST_BUSY is 0 after a fabric reset while BIST runs on (STATUS %h)", status));
      bist_wait(1'b0);
      ahb_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT of a run cut by a fabric reset");
      set_block(12'd2000, 4'd4);
      load_bank_range(0, 64, 12'd2000, 0);
      expect_known = 4 * 64;
      sweep_run();
    endtask

    // ===================================================================
    // Test: framing
    // ===================================================================

    task test_framing();
      logic [31:0] status;

      bring_up();
      set_block(12'd3000, 4'd3);
      load_bank_range(0, 64, 12'd3000, 0);
      expect_known = 4 * 64;
      read_status(status);
      if (status[VOID])
        fail("STATUS.VOID set with no void record");

      // Early TLAST on beats 1 to 7, each followed at once by a good record
      for (int last = 0; last < 7; last++) begin
        send_packet(particle_index(last % 4, 10 + last), random_record(12'd3000), last + 1, last, 0, NO_BEAT, 0);
        send_record(particle_index((last + 1) % 4, 20 + last), random_record(12'd3000), 0);
      end

      // No TLAST on beat 8: dropped up to the next TLAST
      for (int extra = 1; extra < 10; extra += 4) begin
        send_packet(particle_index(1, 30 + extra), random_record(12'd3000), 8 + extra, 7 + extra, 0, NO_BEAT, 0);
        send_record(particle_index(2, 30 + extra), random_record(12'd3000), 0);
      end

      // Void records of a particle between two good ones
      send_record(particle_index(3, 40), random_record(12'd3000), 0);
      send_packet(particle_index(3, 40), random_record(12'd3000), 5, 4, 0, NO_BEAT, 0);
      send_packet(particle_index(3, 40), random_record(12'd3000), 9, 8, 30, NO_BEAT, 0);
      send_record(particle_index(3, 41), random_record(12'd3000), 30);
      wait_written(4000);
      if (void_records != 12)
        fail($sformatf("the framing model counted %0d void records where 12 were sent", void_records));
      read_status(status);
      if (!status[VOID])
        fail($sformatf("STATUS.VOID not set after void records (STATUS %h)", status));

      // The sticky bit clears only with a 1 in its own position
      ahb_write_ok(REG_STATUS_CLEAR, 32'hFFFF_FFDF);
      read_status(status);
      if (!status[VOID])
        fail("STATUS_CLEAR cleared VOID with a 0 in bit 5");
      ahb_write_ok(REG_STATUS_CLEAR, 32'h20);
      read_status(status);
      if (status[VOID])
        fail("STATUS_CLEAR did not clear VOID");
      sweep_run();

      // A void record during a sweep holds its particle only until drained
      send_packet(particle_index(0, 5), random_record(12'd3000), 3, 2, 0, NO_BEAT, 0);
      queue_bank_range(50, 8, 12'd3000, 40);
      sweep_start_ok();
      sweep_wait(6000, 1'b1);
      wait_written(4000);

      // Resend after a core reset mid-record (review R2)
      queue_bank_range(0, 12, 12'd3000, 0);
      wait_beats(8 * 9 + 4);
      core_reset_pulse(90.0);
      if (!last_reset_mid_record)
        fail("the core reset did not land in the middle of a record");
      wait_core_side(40);
      stream_wait(4000);
      queue_bank_range(0, 12, 12'd3000, 0);
      wait_written(4000);

      // Resend after a fabric reset mid-record, from the first cycle
      queue_bank_range(12, 12, 12'd3000, 0);
      wait_beats(8 * 7 + 6);
      fabric_reset_assert();
      fabric_cycles(2);
      queue_bank_range(12, 12, 12'd3000, 0);
      fabric_reset_release();
      wait_written(4000);
      set_block(12'd3000, 4'd3);
      sweep_run();
    endtask

    // ===================================================================
    // Test: status and registers
    // ===================================================================

    task test_status();
      bit          error;

      bring_up();

      // Reset values, widths and ignored bits
      ahb_expect(REG_BLOCK_TIME, 32'h0, "BLOCK_TIME reset");
      ahb_expect(REG_BLOCK_STEP, 32'h0, "BLOCK_STEP reset");
      ahb_expect(REG_DUE_COUNT, 32'h0, "DUE_COUNT reset");
      ahb_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT reset");
      ahb_expect(REG_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES reset");
      ahb_write_ok(REG_BLOCK_TIME, 32'hFFFF_FFFF);
      ahb_expect(REG_BLOCK_TIME, 32'h0000_0FFF, "BLOCK_TIME width");
      ahb_write_ok(REG_BLOCK_STEP, 32'hFFFF_FFF5);
      ahb_expect(REG_BLOCK_STEP, 32'h0000_0005, "BLOCK_STEP width");
      ahb_write_ok(REG_BLOCK_TIME | 12'h003, 32'h0000_0123);
      ahb_expect(REG_BLOCK_TIME | 12'h002, 32'h0000_0123, "HADDR[1:0] ignored");
      ahb_write_ok(REG_ID, 32'h0);
      ahb_expect(REG_ID, ID_VALUE, "write to ID ignored");
      ahb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
      ahb_expect(REG_STATUS, STATUS_RESET, "write to STATUS ignored");
      ahb_write_ok(12'h100, 32'hFFFF_FFFF);
      ahb_expect(12'h100, 32'h0, "unmapped address");
      ahb_expect(12'hFFC, 32'h0, "unmapped address");
      ahb_expect(REG_BLOCK_TIME, 32'h0000_0123, "BLOCK_TIME after unmapped writes");

      // No transfer without HSEL, or with HTRANS idle or busy
      ahb_claim();
      transfer_add(1'b1, REG_BLOCK_TIME, 32'h0000_0456);
      transfer_select[0] = 1'b0;
      transfer_add(1'b1, REG_BLOCK_TIME, 32'h0000_0457);
      transfer_trans[1] = 2'b00;
      transfer_add(1'b1, REG_BLOCK_TIME, 32'h0000_0458);
      transfer_trans[2] = 2'b01;
      transfer_add(1'b1, REG_BLOCK_STEP, 32'h0000_0002);
      transfer_size[3] = 3'b000;
      transfer_add(1'b0, REG_BLOCK_TIME, '0);
      transfer_add(1'b0, REG_BLOCK_STEP, '0);
      ahb_run();
      if (transfer_rdata[4] != 32'h123 || transfer_rdata[5] != 32'h2)
        fail($sformatf("idle, busy or unselected transfers wrote: BLOCK_TIME %h, BLOCK_STEP %h", transfer_rdata[4], transfer_rdata[5]));
      reg_block_time = 12'h123;
      reg_block_step = 4'd2;

      // Refusals of interface section 7.4
      set_block(12'd6, 4'd2);
      sweep_refused("with the block time not a multiple of 2^S");
      set_block(12'd2048, 4'd11);
      sweep_refused("with the block step above 10");
      set_block(12'd2047, 4'd0);
      ahb_write(REG_COMMAND, 32'h3, error);
      if (!error)
        fail("COMMAND with both start bits accepted");
      lanes_quiet(80);

      load_bank_range(0, 160, 12'd2047, 0);
      expect_known = 4 * 160;
      set_block(12'd2048, 4'd10);
      sweep_run();
      set_block(12'd1984, 4'd6);
      sweep_run();

      // BIST refused with a record open
      send_packet(particle_index(2, 2), random_record(12'd1984), 8, 7, 0, 2, 40);
      wait_beats(2);
      fabric_cycles(2);
      bist_refused("with a record open");
      wait_written(1000);

      // Refused while busy; BLOCK_TIME and BLOCK_STEP written mid-sweep
      sweep_start_ok();
      sweep_refused("while a sweep runs");
      bist_refused("while a sweep runs");
      ahb_write_ok(REG_BLOCK_TIME, 32'd1024);
      ahb_write_ok(REG_BLOCK_STEP, 32'd10);
      ahb_expect(REG_BLOCK_TIME, 32'd1024, "BLOCK_TIME written mid-sweep");
      sweep_wait(4000, 1'b1);
      sweep_run();

      // DUE_COUNT and OVERDUE with every record known
      load_bank_range(160, 352, 12'd1024, 0);
      expect_known = PARTICLES;
      clear_sticky();
      set_block(12'd1024, 4'd5);
      sweep_run();

      // Test mode, then every record still in place
      test_mode_capture();
      set_block(12'd1024, 4'd5);
      sweep_run();

      // BIST then STATUS in the next transfer (review R4)
      bist_start_checked(1'b0);
      sweep_refused("while BIST runs");
      bist_wait(1'b1);

      // Then a sweep start behind a full crossing
      expect_known = 12;
      command_into_full_crossing();
    endtask

    // ===================================================================
    // Test mode with scan_en low
    // ===================================================================

    // Both roots switch while the core, fabric and test clocks are all
    // low, so the switch itself makes no clock edge.
    task test_mode_switch(bit on);
      if (!on)
        @(negedge bus.test_clk);
      @(negedge bus.fabric_clk);
      if (bus.core_clk)
        @(negedge bus.core_clk);
      bus.test_mode     = on;
      bus.test_clock_on = on;
      -> bus.inputs_written;
    endtask

    // With test_mode high the test clock drives every flip-flop of both
    // domains. Void records are drained and released by the core side
    // alone, without a bank write, and more are sent than there are
    // credits, so the stream ends and WB_EMPTY returns only if the core
    // side runs on the test clock.
    task test_mode_capture();
      logic [31:0] status;
      int          beats;

      wait_written(2000);
      clear_sticky();
      test_mode_switch(1'b1);

      ahb_write_ok(REG_BLOCK_TIME, 32'h0000_0ABC);
      ahb_expect(REG_BLOCK_TIME, 32'h0000_0ABC, "BLOCK_TIME in test mode");
      read_status(status);
      if (!status[WB_EMPTY] || status[CORE_RESET] || status[SWEEP_BUSY] || status[BIST_BUSY])
        fail($sformatf("STATUS is %h on entering test mode, expected WB_EMPTY and no busy or reset bit", status));

      for (int record = 0; record < SB_DEPTH + 24; record++) begin
        beats = 1 + record % 7;
        send_packet(particle_index(record % 4, random_below(BANK_DEPTH)), random_record(12'h0ABC),
                    beats, beats - 1, 0, NO_BEAT, 0);
      end
      stream_wait(8000);
      wait_written(2000);
      read_status(status);
      if (!status[VOID] || status[CORE_RESET] || status[SWEEP_BUSY] || status[BIST_BUSY])
        fail($sformatf("STATUS is %h after void records in test mode, expected VOID and no busy or reset bit", status));
      if (!bus.s_axis_tready)
        fail("s_axis_tready is low in test mode with the write-back path empty");

      test_mode_switch(1'b0);
      clear_sticky();
    endtask

    // ===================================================================
    // Test: lane stalls
    // ===================================================================

    task test_stalls();
      logic [31:0] status;

      bring_up();
      set_block(12'd768, 4'd8);
      load_bank_range(0, 192, 12'd768, 0);
      expect_known = 4 * 192;

      // Ready low at each phase of the three-cycle rhythm (review R5)
      lane_periodic(0, 3, 1, 0);
      lane_periodic(1, 3, 1, 1);
      lane_periodic(2, 3, 1, 2);
      lane_periodic(3, 2, 1, 0);
      sweep_start_ok();
      sweep_wait(20000, 1'b1);

      lane_periodic(0, 4, 1, 0);
      lane_periodic(1, 5, 2, 3);
      lane_periodic(2, 7, 3, 1);
      lane_random(3, 50);
      queue_bank_range(0, 16, 12'd768, 0);
      sweep_start_ok();
      sweep_wait(20000, 1'b1);
      wait_written(4000);

      lane_random(0, 20);
      lane_random(1, 85);
      lane_periodic(2, 3, 2, 1);
      lane_periodic(3, 6, 4, 2);
      sweep_start_ok();
      sweep_wait(30000, 1'b1);

      // A long stall in the middle of the sweep
      lanes_always_ready();
      sweep_start_ok();
      core_cycles(600);
      for (int lane = 0; lane < 4; lane++)
        ready_mode[lane] = 3;
      core_cycles(400);
      lanes_always_ready();
      sweep_wait(6000, 1'b1);

      // Stall at the end; a start before the lanes drain is refused (case 3)
      sweep_start_ok();
      while (lanes_delivered() < 4 * BANK_DEPTH - 12)
        @(bus.core_edge);
      for (int lane = 0; lane < 4; lane++)
        ready_mode[lane] = 3;
      core_cycles(80);
      read_status(status);
      if (!status[SWEEP_BUSY])
        fail($sformatf("SWEEP_BUSY is 0 with particles held at stalled lanes (STATUS %h)", status));
      sweep_refused("while the lanes hold the last particles");
      bist_refused("while the lanes hold the last particles");
      core_cycles(200);
      lane_periodic(0, 5, 4, 0);
      lane_periodic(1, 7, 5, 0);
      lane_periodic(2, 3, 2, 0);
      lane_periodic(3, 9, 8, 0);
      sweep_wait(6000, 1'b1);
      lanes_always_ready();
    endtask

    // ===================================================================
    // Test: the stream chases the sweep (review R6)
    // ===================================================================

    task test_chase();
      int cycles;

      bring_up();
      set_block(12'd512, 4'd9);
      load_bank_range(0, BANK_DEPTH, 12'd512, 0);
      expect_known = PARTICLES;

      // Bank 0 in ascending index, the sweep started behind the stream
      for (int address = 0; address < BANK_DEPTH; address++)
        send_record(particle_index(0, address), random_record(12'd512), 0);
      wait_beats(8 * 200);
      sweep_start_ok();
      sweep_wait(6000, 1'b1);
      cycles = sweep_cycles_seen();
      $display("FIGURE chase_cycles %0d", cycles);
      if (cycles > 1800)
        fail($sformatf("the chased sweep took %0d core cycles, over the bound of 1800", cycles));

      stream_wait(12000);
      wait_written(4000);
      sweep_run();

      // Every table position held for every bank, then the retry list
      // emptied in the tail of a sweep
      for (int round = 0; round < 12 && !scoreboard_covered(); round++)
        scoreboard_round();
      if (!scoreboard_covered())
        fail("the scoreboard rounds left some table position unchecked for some bank");
      tail_holds();
      held_mid_sweep();
      sweep_run();
    endtask

    // ===================================================================
    // Scoreboard positions and the retry list
    // ===================================================================

    // Banks that have had a pending record at each table position when
    // they read its address
    bit position_checked [SB_DEPTH][4];

    function bit scoreboard_covered();
      for (int position = 0; position < SB_DEPTH; position++)
        for (int bank = 0; bank < 4; bank++)
          if (!position_checked[position][bank])
            return 1'b0;
      return 1'b1;
    endfunction

    // A sweep started with the scoreboard nearly full. The core clock is
    // slowed tenfold while the records arrive, so that they queue behind
    // the drain. The last 48 records are for the first addresses of each
    // bank and are still pending when the banks read those addresses, so
    // every read is held until its record is written and returns the new
    // version. Their banks are picked so that each table position meets
    // every bank over the rounds.
    task scoreboard_round();
      localparam int FILLERS = 24;
      localparam int CHECKED = 48;
      real nominal_period;
      int  position;
      int  bank;
      int  next_address [4];
      int  round_position [CHECKED];
      int  round_bank     [CHECKED];

      nominal_period  = bus.core_period;
      bus.core_period = 10.0 * nominal_period;
      for (int filler = 0; filler < FILLERS; filler++)
        send_record(particle_index(filler % 4, 256 + filler / 4), random_record(12'd512), 0);

      next_address = '{0, 0, 0, 0};
      for (int entry = 0; entry < CHECKED; entry++) begin
        position = (allocations + FILLERS + entry) % SB_DEPTH;
        bank     = position % 4;
        for (int step = 3; step >= 0; step--)
          if (!position_checked[position][(position + step) % 4])
            bank = (position + step) % 4;
        round_position[entry] = position;
        round_bank[entry]     = bank;
        send_record(particle_index(bank, next_address[bank]), random_record(12'd512), 0);
        next_address[bank]++;
      end
      stream_wait(8000);

      sweep_start_ok();
      bus.core_period = nominal_period;
      sweep_wait(8000, 1'b1);
      wait_written(4000);
      for (int entry = 0; entry < CHECKED; entry++)
        position_checked[round_position[entry]][round_bank[entry]] = 1'b1;
    endtask

    // The lanes are stalled just before the end of a sweep while records
    // for the last six addresses of every bank queue behind others. Each
    // bank then issues its last address with all six held, and the retry
    // list goes from full to empty one entry at a time as the records are
    // written, out of address order. Every particle must still leave
    // exactly once.
    task tail_holds();
      int  tail_order [6] = '{509, 506, 511, 508, 510, 507};
      int  fewest;
      real nominal_period;

      sweep_start_ok();
      fewest = 0;
      while (fewest < BANK_DEPTH - 42) begin
        @(bus.core_edge);
        fewest = lane_count[0];
        for (int lane = 1; lane < 4; lane++)
          if (lane_count[lane] < fewest)
            fewest = lane_count[lane];
      end
      for (int lane = 0; lane < 4; lane++)
        ready_mode[lane] = 3;

      nominal_period  = bus.core_period;
      bus.core_period = 10.0 * nominal_period;
      for (int filler = 0; filler < 40; filler++)
        send_record(particle_index(filler % 4, 100 + filler / 4), random_record(12'd512), 0);
      for (int entry = 0; entry < 6; entry++)
        for (int bank = 0; bank < 4; bank++)
          send_record(particle_index(bank, tail_order[entry]), random_record(12'd512), 0);
      stream_wait(8000);
      bus.core_period = nominal_period;
      lanes_always_ready();
      sweep_wait(6000, 1'b1);
      wait_written(4000);
    endtask

    // ===================================================================
    // Test: buffers (reviews R1 and R11)
    // ===================================================================

    task test_buffers();
      longint stalls_before;
      real    nominal_period;
      int     address;

      bring_up();
      set_block(12'd256, 4'd8);

      // The drained buffer returns at every beat phase of a later record
      address = 0;
      for (int gap = 0; gap < 16; gap++) begin
        send_record(particle_index(gap % 4, address), random_record(12'd256), 0);
        address++;
        send_packet(particle_index((gap + 1) % 4, address), random_record(12'd256), 8, 7, 0, 0, gap);
        address++;
        for (int tail = 0; tail < 5; tail++) begin
          send_record(particle_index((gap + tail) % 4, address), random_record(12'd256), 0);
          address++;
        end
        wait_written(2000);
      end

      // Core slowed tenfold: both buffers fill while credits are free
      stalls_before  = stream_stalls;
      nominal_period = bus.core_period;
      bus.core_period    = 100.0;
      queue_bank_range(112, 40, 12'd256, 0);
      fabric_cycles(1500);
      if (stream_stalls == stalls_before)
        fail("the stream was never held with the core slowed, so the buffers never filled");
      note($sformatf("stream held for %0d fabric cycles with the core slowed", stream_stalls - stalls_before));
      bus.core_period = nominal_period;
      wait_written(8000);

      // Random gaps, then a sweep over all of it
      queue_bank_range(152, 20, 12'd256, 15);
      wait_written(4000);
      expect_known = address + 4 * 60;
      sweep_run();
    endtask

    // ===================================================================
    // Test: overdue (review R10)
    // ===================================================================

    // One sweep with the record of one particle replaced
    task overdue_case(int index, logic [3:0] level, logic [11:0] last_time, logic [3:0] block_step);
      logic [255:0] kept;
      kept = content_value[index][0];
      send_record(index, record_with(random_record(12'd0), level, last_time), 0);
      wait_written(1000);
      clear_sticky();
      set_block(12'd0, block_step);
      sweep_run();
      if (sweep_overdue_known != (is_overdue(record_with(kept, level, last_time), 12'd0) ? 1 : 0))
        fail($sformatf("the overdue case at level %0d, time %0d did not send exactly one overdue particle", level, last_time));
      send_record(index, kept, 0);
      wait_written(1000);
    endtask

    task test_overdue();
      bring_up();

      // Every record last updated before the wrap to block time 0
      load_bank_range(0, BANK_DEPTH, 12'd0, 0);
      expect_known = PARTICLES;
      send_record(particle_index(1, 100), record_with(random_record(12'd0), 4'd10, 12'd3072), 0);
      send_record(particle_index(2, 100), record_with(random_record(12'd0), 4'd0, 12'd4095), 0);
      send_record(particle_index(3, 100), record_with(random_record(12'd0), 4'd3, 12'd0), 0);
      wait_written(1000);
      clear_sticky();
      set_block(12'd0, 4'd10);
      sweep_run();
      if (sweep_overdue_known != 0)
        fail("the model found an overdue particle in a set built without one");

      // Level 10 missing its update across the wrap, one tick past 2^10,
      // and levels above 10
      overdue_case(particle_index(0, 17), 4'd10, 12'd2048, 4'd3);
      overdue_case(particle_index(1, 18), 4'd10, 12'd3071, 4'd0);
      overdue_case(particle_index(2, 19), 4'd11, 12'd0, 4'd10);
      overdue_case(particle_index(3, 20), 4'd15, 12'd4095, 4'd7);
    endtask

    // ===================================================================
    // Protocol model cases: holds in the middle of a sweep
    // ===================================================================

    // Five addresses of one bank are held at once while the sweep still
    // has new addresses ahead. The lanes are stalled first, so the bank's
    // read position is known to within the record path, and the records
    // are queued behind forty others, so all five are still pending when
    // the bank reaches them. The retry list takes four, so the bank must
    // stop issuing new addresses until a held one is written.
    task held_mid_sweep();
      localparam int HELD_BANK = 2;
      int  held_order [5] = '{4, 1, 3, 0, 2};
      int  first;
      real nominal_period;

      sweep_start_ok();
      while (lane_count[HELD_BANK] < 250)
        @(bus.core_edge);
      for (int lane = 0; lane < 4; lane++)
        ready_mode[lane] = 3;
      core_cycles(30);
      first = lane_count[HELD_BANK] + 20;

      nominal_period  = bus.core_period;
      bus.core_period = 10.0 * nominal_period;
      for (int filler = 0; filler < 40; filler++)
        send_record(particle_index(filler % 4, 100 + filler / 4), random_record(12'd512), 0);
      for (int entry = 0; entry < 5; entry++)
        send_record(particle_index(HELD_BANK, first + held_order[entry]), random_record(12'd512), 0);
      stream_wait(8000);
      bus.core_period = nominal_period;
      lanes_always_ready();

      // Nothing past the held five is read while they wait
      core_cycles(150);
      if (lane_count[HELD_BANK] > first)
        fail($sformatf("lane %0d delivered %0d particles while addresses %0d to %0d were held; at most %0d expected",
                       HELD_BANK, lane_count[HELD_BANK], first, first + 4, first));
      sweep_wait(6000, 1'b1);
      wait_written(4000);
    endtask

    // ===================================================================
    // Protocol model cases: a command behind a full crossing
    // ===================================================================

    // Right after a BIST run, with the core clock slowed so far that the
    // crossing fills with allocations and closes, a SWEEP_START must be
    // accepted and read busy in the next transfer. The twelve records
    // whose first beats came before the write must then be seen in their
    // new version.
    task command_into_full_crossing();
      real    nominal_period;
      longint stalls_before;

      nominal_period  = bus.core_period;
      bus.core_period = 400.0;
      stalls_before   = stream_stalls;
      for (int entry = 0; entry < 12; entry++)
        send_record(particle_index(entry % 4, entry), random_record(reg_block_time), 0);
      for (int entry = 0; entry < 24; entry++) begin
        send_packet(particle_index(entry % 4, 40 + entry), random_record(reg_block_time), 1, 0, 0, NO_BEAT, 0);
        send_packet(particle_index((entry + 1) % 4, 80 + entry), random_record(reg_block_time), 3, 2, 0, NO_BEAT, 0);
      end
      wait_beats(8 * 12 + 6);
      if (stream_stalls < stalls_before + 100)
        fail($sformatf("the stream was held for only %0d fabric cycles, so the crossing was not full", stream_stalls - stalls_before));
      sweep_start_ok();
      if (stream_idle())
        fail("the stream ended before the SWEEP_START, so the crossing was not full");
      bus.core_period = nominal_period;
      sweep_wait(8000, 1'b1);
      wait_written(4000);
      sweep_run();
    endtask

    // ===================================================================
    // Protocol model cases: fabric resets on the write-back path
    // ===================================================================

    // Resends the records of the given particles and checks that the
    // path takes them and writes them whole
    task resend_and_confirm(int indices [$], logic [11:0] block_time);
      foreach (indices[entry])
        send_record(indices[entry], random_record(block_time), 0);
      wait_written(6000);
    endtask

    // The core side holds a full buffer and drains it slowly when the
    // fabric resets. A core clock of 60 ns reads the crossing faster than
    // records arrive but drains them more slowly, so each buffer handed
    // over holds more records than the last until one is full and the
    // credits run out. A core clock of 1 us then makes the core side
    // take longer to enter its flush than the fabric side takes to pass
    // through its own. The first sweep after each reset may see each
    // record old or new, never a mix; after the resend, the new one.
    task fabric_reset_full_buffer();
      real    nominal_period;
      real    slow_period [2] = '{60.0, 1000.0};
      int     records     [2] = '{200, 40};
      int     held;
      int     waited;
      int     sent [$];

      nominal_period = bus.core_period;
      for (int round = 0; round < 2; round++) begin
        sent.delete();
        bus.core_period = slow_period[round];
        for (int entry = 0; entry < records[round]; entry++) begin
          sent.push_back(particle_index(entry % 4, 30 + entry / 4));
          send_record(sent[entry], random_record(12'd2000), 0);
        end
        held   = 0;
        waited = 0;
        while (held < 40 && waited < 20000) begin
          @(bus.fabric_edge);
          held = bus.s_axis_tvalid && !bus.s_axis_tready ? held + 1 : 0;
          waited++;
        end
        if (held < 40)
          fail($sformatf("the stream was never held with the core clock at %0.0f ns", slow_period[round]));
        core_cycles(3);
        fabric_reset_assert();
        fabric_cycles(2);
        fabric_reset_release();
        core_cycles(4);
        bus.core_period = nominal_period;
        path_recovers($sformatf("fabric reset while the core drains a full buffer at %0.0f ns", slow_period[round]));
        set_block(12'd2000, 4'd4);
        sweep_run();
        resend_and_confirm(sent, 12'd2000);
      end
      sweep_run();
    endtask

    // After any reset: CORE_RESET clears, STATUS returns to WB_EMPTY with
    // no busy bit, and TREADY is high again with the stream idle
    task path_recovers(string what);
      logic [31:0] status;
      real         started;
      wait_core_side(80);
      stream_wait(6000);
      started = $realtime;
      read_status(status);
      while ((!status[WB_EMPTY] || status[SWEEP_BUSY] || status[BIST_BUSY]) && $realtime - started < 4000 * FABRIC_PERIOD) begin
        fabric_cycles(4);
        read_status(status);
      end
      if (!status[WB_EMPTY] || status[SWEEP_BUSY] || status[BIST_BUSY] || status[CORE_RESET])
        fail($sformatf("%s: STATUS is %h 80 us later, expected WB_EMPTY and no busy bit", what, status));
      else
        pending_confirm(status_time);
      fabric_cycles(2);
      if (!bus.s_axis_tready)
        fail($sformatf("%s: s_axis_tready is still low with the path empty", what));
    endtask

    // Allocations, closes and a sweep start wait in the crossing, with the
    // core clock slowed, when the fabric resets 0 to 3 cycles after the
    // write. The sweep runs whole or not at all, and the path recovers.
    task fabric_reset_crossing();
      real    nominal_period;
      longint stalls_before;
      bit     accepted;
      int     sent [$];

      for (int delay = 0; delay < 4; delay++) begin
        sent.delete();
        set_block(12'd2000, 4'd4);
        nominal_period  = bus.core_period;
        bus.core_period = 400.0;
        stalls_before   = stream_stalls;
        for (int entry = 0; entry < 16; entry++) begin
          sent.push_back(particle_index((entry + delay) % 4, 60 + entry));
          send_record(sent[entry], random_record(12'd2000), 0);
          send_packet(particle_index(entry % 4, 90 + entry), random_record(12'd2000), 2, 1, 0, NO_BEAT, 0);
        end
        while (stream_stalls < stalls_before + 8)
          @(bus.fabric_edge);
        sweep_command(accepted);
        if (!accepted)
          fail("SWEEP_START refused with allocations in the crossing");
        fabric_cycles(delay);
        fabric_reset_assert();
        bus.core_period = nominal_period;
        fabric_cycles(2);
        fabric_reset_release();
        wait_core_side(80);
        wait_idle_status(4000);
        if (lanes_delivered() != 0)
          sweep_check_complete($sformatf("sweep %0d behind a full crossing cut by a fabric reset", sweep_number));
        sweep_running = 1'b0;
        path_recovers($sformatf("fabric reset %0d cycles after a SWEEP_START behind a full crossing", delay));
        set_block(12'd2000, 4'd4);
        sweep_run();
        resend_and_confirm(sent, 12'd2000);
      end
      sweep_run();
    endtask

    // A sweep is held on a particle whose record has just arrived, and the
    // fabric resets at one of twenty points from the record's last beat
    // on, so some reset meets its bank write in flight. The particle is
    // one of the last five addresses of its bank and the record pauses
    // until the bank has no new address left, so the held read is retried
    // in every free slot while the write and the flush meet. The sweep
    // may see the old or the new record, but the next sweep, with no
    // resend in between, must see the same one: a read that returned the
    // old record while the new one was being written is stale.
    task fabric_reset_after_write();
      localparam int POINTS = 20;
      int           cut_index [POINTS];
      logic [167:0] cut_value [POINTS];

      load_bank_range(BANK_DEPTH - 5, 5, 12'd2000, 0);
      set_block(12'd2000, 4'd4);
      for (int point = 0; point < POINTS; point++) begin
        cut_index[point] = particle_index(point % 4, BANK_DEPTH - 1 - point / 4);
        send_packet(cut_index[point], random_record(12'd2000), 8, 7, 0, 4, 690);
        wait_beats(4);
        sweep_start_ok();
        wait_beats(4);
        @(negedge bus.fabric_clk);
        #(12.0 * point);
        fabric_reset_apply();
        fabric_cycles(2);
        fabric_reset_release();
        wait_core_side(80);
        sweep_wait(4000, 1'b0);
        if (point > 0)
          same_as_before(cut_index[point - 1], cut_value[point - 1], 12.0 * (point - 1));
        cut_value[point] = particle_value[cut_index[point]];
        path_recovers($sformatf("fabric reset %0.1f ns after a record's last beat", 12.0 * point));
        set_block(12'd2000, 4'd4);
      end
      sweep_run();
      same_as_before(cut_index[POINTS - 1], cut_value[POINTS - 1], 12.0 * (POINTS - 1));
    endtask

    function void same_as_before(int index, logic [167:0] earlier, real offset);
      if (particle_value[index] != earlier)
        fail($sformatf("fabric reset %0.1f ns after the last beat: the sweep it met read %h for particle %0d, the next sweep %h with no record sent in between",
                       offset, earlier, index, particle_value[index]));
    endfunction

    // ===================================================================
    // Protocol model cases: core resets
    // ===================================================================

    // Core reset pulses that begin and end between two core edges, each at
    // its own phase. The fabric side must see every one: TREADY falls and
    // STATUS shows CORE_RESET in one of the next eight transfers.
    task short_core_pulses();
      real         width;
      real         phase;
      bit          tready_fell;
      bit          reset_shown;
      int          sent [$];

      for (int pulse = 0; pulse < 8; pulse++) begin
        width = 0.4 + 0.9 * pulse;
        phase = 0.3 + (bus.core_period - width - 0.6) * real'(pulse % 3) / 2.0;

        // Idle stream, so TREADY is high before the pulse
        fabric_cycles(4);
        if (!bus.s_axis_tready)
          fail("s_axis_tready low with the write-back path idle");
        ahb_claim();
        for (int transfer = 0; transfer < MAX_TRANSFERS; transfer++)
          transfer_add(1'b0, REG_STATUS, '0);
        tready_fell = 1'b0;
        fork
          ahb_run();
          begin
            @(posedge bus.core_clk);
            #(phase);
            bus.core_rst_n = 1'b0;
            -> bus.inputs_written;
            #(width);
            core_reset_end();
          end
          repeat (MAX_TRANSFERS + 1) begin
            @(bus.fabric_edge);
            if (!bus.s_axis_tready)
              tready_fell = 1'b1;
          end
        join
        reset_shown = 1'b0;
        for (int transfer = 0; transfer < MAX_TRANSFERS; transfer++)
          if (transfer_rdata[transfer][CORE_RESET])
            reset_shown = 1'b1;
        if (!tready_fell)
          fail($sformatf("core_rst_n pulse of %0.1f ns: s_axis_tready never fell", width));
        if (!reset_shown)
          fail($sformatf("core_rst_n pulse of %0.1f ns: STATUS.CORE_RESET not seen in %0d reads", width, MAX_TRANSFERS));

        // Then traffic, which must be taken and written whole
        path_recovers($sformatf("core_rst_n pulse of %0.1f ns", width));
        sent.delete();
        for (int entry = 0; entry < 8; entry++)
          sent.push_back(particle_index(entry % 4, 40 + 2 * pulse + entry / 4));
        resend_and_confirm(sent, 12'd2048);
      end

      // One pulse in the middle of a record and a sweep: the sweep stops,
      // the rest of the packet is dropped, and the resend is written
      sent.delete();
      for (int entry = 0; entry < 8; entry++)
        sent.push_back(particle_index(entry % 4, 60 + entry));
      sweep_start_ok();
      core_cycles(300);
      foreach (sent[entry])
        send_record(sent[entry], random_record(12'd2048), 0);
      wait_beats(8 * 3 + 5);
      @(posedge bus.core_clk);
      #(0.5);
      bus.core_rst_n = 1'b0;
      -> bus.inputs_written;
      #(2.0);
      core_reset_end();
      if (!last_reset_mid_record)
        fail("the short core reset pulse did not land in the middle of a record");
      core_cycles(4);
      sweep_running = 1'b0;
      wait_core_side(80);
      wait_idle_status(200);
      lanes_quiet(40);
      path_recovers("short core_rst_n pulse in the middle of a record and a sweep");
      resend_and_confirm(sent, 12'd2048);
      sweep_run();
    endtask

    // A core reset pulse at every point of the flush handshake that
    // follows a fabric reset, from before the fabric reset ends to after
    // TREADY has returned. The handshake length is measured first. After
    // each pair the path must recover, take and write a burst, and accept
    // a sweep.
    task core_reset_in_handshake();
      localparam int POINTS = 36;
      real handshake;
      real offset;
      real width;
      real started;
      int  sent [$];

      // Fabric reset alone: time from its release to TREADY
      fabric_reset_assert();
      fabric_cycles(2);
      fabric_reset_release();
      started = $realtime;
      while (!bus.s_axis_tready && $realtime - started < 2000.0)
        @(bus.fabric_edge);
      handshake = $realtime - started;
      note($sformatf("s_axis_tready returns %0.1f ns after the fabric reset ends", handshake));
      if (!bus.s_axis_tready)
        fail("s_axis_tready not back 2 us after a fabric reset");
      set_block(12'd2048, 4'd4);

      for (int point = 0; point < POINTS; point++) begin
        offset = -30.0 + (handshake + 70.0) * real'(point) / real'(POINTS - 1);
        width  = point % 3 == 0 ? 3.0 : (point % 3 == 1 ? 14.0 : 45.0);
        sent.delete();
        for (int entry = 0; entry < 4; entry++)
          sent.push_back(particle_index(entry, 110 + point % 12));
        foreach (sent[entry])
          send_record(sent[entry], random_record(12'd2048), 0);
        wait_beats(12);

        fork
          begin
            fabric_reset_assert();
            fabric_cycles(2);
            fabric_reset_release();
          end
          begin
            @(negedge bus.fabric_clk);
            #(2.0 * FABRIC_PERIOD + offset);
            bus.core_rst_n = 1'b0;
            -> bus.inputs_written;
            #(width);
            core_reset_end();
          end
        join
        path_recovers($sformatf("core_rst_n pulse of %0.0f ns at %0.1f ns after a fabric reset ends", width, offset));
        resend_and_confirm(sent, 12'd2048);
        set_block(12'd2048, 4'd4);
        if (point % 3 == 2)
          sweep_run();
      end
    endtask

    // ===================================================================
    // Test: the first cycles after a reset
    // ===================================================================

    // Two records since the last flush leave the crossing's pointers at
    // 4 and the release count at 2, so no synchronizer of the crossing is
    // at its reset value when the next flush begins.
    task records_since_flush();
      send_record(particle_index(1, 300), random_record(reg_block_time), 0);
      send_record(particle_index(2, 301), random_record(reg_block_time), 0);
      wait_written(2000);
    endtask

    // Fabric reset alone of width cycles. The first transfer after the
    // release reads STATUS, and delay cycles later a STATUS read, a
    // SWEEP_START and a STATUS read follow back to back. CORE_RESET must
    // read 1 in the first cycle, fall once and stay clear, and the start
    // must be refused only while it is set. Returns whether it was taken.
    task fabric_reset_first_cycles(int width, int delay, output bit accepted);
      logic [31:0] first;
      logic [31:0] status_before;
      logic [31:0] status_after;
      bit          error;

      records_since_flush();
      fabric_reset_assert();
      fabric_cycles(width - 1);
      ahb_claim();
      transfer_add(1'b0, REG_STATUS, '0);
      release_fabric_first = 1'b1;
      ahb_run();
      first = transfer_rdata[0];
      fabric_cycles(delay);
      ahb_claim();
      transfer_add(1'b0, REG_STATUS, '0);
      transfer_add(1'b1, REG_COMMAND, 32'h1);
      transfer_add(1'b0, REG_STATUS, '0);
      ahb_run();
      status_before = transfer_rdata[0];
      error         = transfer_error[1];
      status_after  = transfer_rdata[2];
      accepted      = !error;

      if (first != 32'h0000_00C0)
        fail($sformatf("STATUS in the first cycle after a fabric reset of %0d cycles is %h, expected 000000c0", width, first));
      if (!status_before[CORE_RESET] && status_after[CORE_RESET])
        fail($sformatf("CORE_RESET set again %0d cycles after a fabric reset: STATUS %h, then %h", delay, status_before, status_after));
      if (error && !status_before[CORE_RESET])
        fail($sformatf("SWEEP_START refused %0d cycles after a fabric reset, with STATUS %h just before", delay, status_before));
      if (!error && (status_after[CORE_RESET] || !status_after[SWEEP_BUSY]))
        fail($sformatf("SWEEP_START accepted %0d cycles after a fabric reset, then STATUS %h", delay, status_after));

      if (accepted) begin
        sweep_begin(reg_block_time, reg_block_step, transfer_address_time[1]);
        sweep_wait(4000, 1'b1);
      end
      path_recovers($sformatf("fabric reset of %0d cycles, start %0d cycles after it", width, delay));
    endtask

    task test_flush();
      bit accepted;
      int refused;
      int taken;

      bring_up();
      load_bank_range(0, 64, 12'd0, 0);
      expect_known = 4 * 64;

      // Fabric reset alone, at every cycle of CORE_RESET's fall
      for (int width = 1; width <= 3; width++) begin
        refused = 0;
        taken   = 0;
        for (int delay = 0; delay < 14; delay++) begin
          fabric_reset_first_cycles(width, delay, accepted);
          if (accepted)
            taken++;
          else
            refused++;
        end
        note($sformatf("fabric reset of %0d cycles: SWEEP_START refused at %0d and accepted at %0d of 14 delays", width, refused, taken));
        if (refused == 0 || taken == 0)
          fail($sformatf("the starts after a fabric reset of %0d cycles did not meet both values of CORE_RESET", width));
      end

      // Core reset alone with the crossing's pointers away from 0
      for (int pulse = 0; pulse < 3; pulse++) begin
        records_since_flush();
        core_reset_pulse(5.0 + 40.0 * pulse);
        path_recovers($sformatf("core reset of %0.0f ns", 5.0 + 40.0 * pulse));
      end

      // Idle window, every branch clock stopped
      fabric_cycles(10);
      bus.idle_window = 1'b1;
      #2000;
      bus.idle_window = 1'b0;
      if (bus.lane_valid != 4'h0 || !stream_idle())
        fail("traffic during the idle window");
      sweep_run();
    endtask

    // ===================================================================
    // Test: fabric reset with a slow core clock
    // ===================================================================

    // With the core clock at 1 us the core side enters its flush long
    // after a fabric reset of one to three cycles has ended (Dalkeith-JPM
    // design plan, section 6.4). It needs two to three core cycles to act
    // on the reset, so STATUS must show CORE_RESET in each of the first
    // eight cycles after the release.
    task slow_core_status();
      real nominal_period;
      int  shown;

      nominal_period = bus.core_period;
      for (int width = 1; width <= 3; width++) begin
        bus.core_period = 1000.0;
        core_cycles(1);
        fabric_reset_assert();
        fabric_cycles(width - 1);
        ahb_claim();
        for (int transfer = 0; transfer < MAX_TRANSFERS; transfer++)
          transfer_add(1'b0, REG_STATUS, '0);
        release_fabric_first = 1'b1;
        ahb_run();
        shown = 0;
        for (int transfer = 0; transfer < MAX_TRANSFERS; transfer++)
          if (transfer_rdata[transfer][CORE_RESET])
            shown++;
        if (shown != MAX_TRANSFERS)
          fail($sformatf("core clock at 1 us: STATUS shows CORE_RESET in only %0d of the first %0d cycles after a fabric reset of %0d cycles (last read %h)",
                         shown, MAX_TRANSFERS, width, transfer_rdata[MAX_TRANSFERS - 1]));
        core_cycles(6);
        bus.core_period = nominal_period;
        path_recovers($sformatf("fabric reset of %0d cycles with the core clock at 1 us", width));
      end
    endtask

    // Two fabric resets in a row with the core clock at 1 us, the second
    // at one of twelve points of the first one's handshake. The core side
    // leaves its flush only after it has seen the fabric side in flush,
    // and the second flush can be shorter than a core cycle. A design
    // that hangs is freed by a core reset, so that the next point runs.
    task slow_core_two_resets();
      real nominal_period;
      int  hung;
      bit  back;

      nominal_period = bus.core_period;
      hung           = 0;
      for (int point = 0; point < 12; point++) begin
        bus.core_period = 1000.0;
        core_cycles(1);
        fabric_reset_assert();
        fabric_reset_release();
        #(100.0 * point);
        fabric_reset_assert();
        fabric_reset_release();
        core_cycles(6);
        bus.core_period = nominal_period;
        core_side_back(200, back);
        if (!back) begin
          hung++;
          core_reset_pulse(20.0);
        end
        path_recovers($sformatf("two fabric resets %0.0f ns apart with the core clock at 1 us", 100.0 * point));
      end
      if (hung > 0)
        fail($sformatf("two fabric resets in a row with the core clock at 1 us: CORE_RESET stayed set at %0d of 12 points", hung));
    endtask

    task core_side_back(int limit_cycles, output bit back);
      logic [31:0] status;
      real         started;
      started = $realtime;
      read_status(status);
      while (status[CORE_RESET] && $realtime - started <= limit_cycles * FABRIC_PERIOD)
        read_status(status);
      back = !status[CORE_RESET];
    endtask

    // One reset alone, asserted 5 ns before a core edge with the core
    // clock at 1 us. The core side enters its flush at that edge, before
    // the fabric side has entered its own, and the fabric side's whole
    // flush can then pass between two core edges. Four records must then
    // be taken and written. A design that hangs is freed by a second core
    // reset, so that the next case runs.
    task slow_core_missed_flush();
      real nominal_period;
      int  sent [$];

      nominal_period = bus.core_period;
      for (int kind = 0; kind < 2; kind++) begin
        bus.core_period = 1000.0;
        @(posedge bus.core_clk);
        #(bus.core_period - 5.0);
        if (kind == 0) begin
          fabric_reset_apply();
          fabric_reset_release();
        end else begin
          bus.core_rst_n = 1'b0;
          -> bus.inputs_written;
          #3.0;
          core_reset_end();
        end
        core_cycles(3);
        bus.core_period = nominal_period;
        path_recovers($sformatf("%0s reset 5 ns before a core edge with the core clock at 1 us", kind == 0 ? "fabric" : "core"));
        sent.delete();
        for (int entry = 0; entry < 4; entry++)
          sent.push_back(particle_index(entry, 320 + kind));
        resend_and_confirm(sent, reg_block_time);
        core_reset_pulse(20.0);
        path_recovers("core reset after a slow core case");
      end
    endtask

    // A sweep start is accepted with the core clock at 1 us, and a fabric
    // reset of one cycle follows at one of 30 points. The first start may
    // run or not, but a start accepted four cycles after the release must
    // run, which DUE_COUNT shows: the first start has block step 10, at
    // which every record is due, and the second block step 0. The lanes
    // are not checked here, since either start may be the one that runs.
    task slow_core_second_start(int level_zero);
      real         nominal_period;
      logic [31:0] status;
      logic [31:0] due_count;
      bit          error;

      nominal_period = bus.core_period;
      monitors_on    = 1'b0;
      for (int point = 0; point < 30; point++) begin
        set_block(12'd1024, 4'd10);
        bus.core_period = 1000.0;
        core_cycles(1);
        #(103.0 * point);
        ahb_write(REG_COMMAND, 32'h1, error);
        if (error)
          fail("SWEEP_START refused with the design idle");
        #(100.0 * point);
        fabric_reset_assert();
        fabric_reset_release();
        fabric_cycles(4);
        command_and_status(32'h1, error, status);
        core_cycles(6);
        bus.core_period = nominal_period;
        wait_core_side(200);
        wait_idle_status(8000);
        if (!error) begin
          ahb_read(REG_DUE_COUNT, due_count);
          if (due_count != 32'(level_zero))
            fail($sformatf("point %0d: SWEEP_START accepted 4 cycles after a fabric reset (STATUS %h) did not run: DUE_COUNT %0d, expected %0d",
                           point, status, due_count, level_zero));
        end
        path_recovers($sformatf("point %0d of a fabric reset after a SWEEP_START with the core clock at 1 us", point));
      end
      monitors_on = 1'b1;
    endtask

    task test_flush_slow();
      int level_zero;

      bring_up();
      load_bank_range(0, BANK_DEPTH, 12'd1024, 0);
      level_zero = 0;
      for (int index = 0; index < PARTICLES; index++)
        if (content_value[index][0][LEVEL_LSB +: 4] == 4'd0)
          level_zero++;
      slow_core_status();
      slow_core_missed_flush();
      slow_core_two_resets();
      slow_core_second_start(level_zero);
    endtask

    // ===================================================================
    // Test: a fabric reset close behind a core reset
    // ===================================================================

    // STATUS reads in order, with the edges that sampled their address
    // phases
    logic [31:0] status_log      [$];
    real         status_log_time [$];
    real         slow_restore_period = 0.0;
    longint      slow_restore_edge   = 0;

    function void status_log_add();
      for (int transfer = 0; transfer < transfer_count; transfer++)
        if (!transfer_write[transfer] && transfer_address[transfer] == REG_STATUS) begin
          status_log.push_back(transfer_rdata[transfer]);
          status_log_time.push_back(transfer_address_time[transfer]);
        end
    endfunction

    // STATUS in every fabric cycle, in runs of eight transfers
    task status_reads(int count);
      int left;
      int batch;
      left = count;
      while (left > 0) begin
        batch = left < MAX_TRANSFERS ? left : MAX_TRANSFERS;
        ahb_claim();
        for (int transfer = 0; transfer < batch; transfer++)
          transfer_add(1'b0, REG_STATUS, '0);
        ahb_run();
        status_log_add();
        left = left - batch;
      end
    endtask

    // A slowed core clock is set back after a number of its own edges
    function void slow_restore_check();
      if (slow_restore_period > 0.0 && core_edges >= slow_restore_edge) begin
        bus.core_period     = slow_restore_period;
        slow_restore_period = 0.0;
      end
    endfunction

    task status_until_clear(real limit_ns, output bit cleared);
      real started;
      started = $realtime;
      cleared = 1'b0;
      while (!cleared && $realtime - started < limit_ns) begin
        status_reads(MAX_TRANSFERS);
        slow_restore_check();
        cleared = !status_log[status_log.size() - 1][CORE_RESET];
      end
      if (cleared)
        status_reads(MAX_TRANSFERS);
    endtask

    // From the release of a fabric reset, CORE_RESET reads 1 in the first
    // cycle, falls once and stays clear, and while it is set every other
    // bit but WB_EMPTY reads 0. The exception is SWEEP_BUSY of a sweep
    // that runs on through the fabric reset, which must show again before
    // CORE_RESET clears. TREADY must be low at every edge up to a cycle
    // before the address phase of the last read that shows CORE_RESET,
    // the cycle allowing for the read's own data phase.
    function void status_log_check(string what, real released, bit sweep_through);
      real last_set;
      bit  fell;
      bit  again_reported;
      bit  bits_reported;
      bit  tready_reported;

      last_set        = released;
      fell            = 1'b0;
      again_reported  = 1'b0;
      bits_reported   = 1'b0;
      tready_reported = 1'b0;
      if (status_log.size() == 0 || !status_log[0][CORE_RESET])
        fail($sformatf("%s: STATUS in the first cycle after the fabric reset is %h, without CORE_RESET",
                       what, status_log.size() == 0 ? 32'h0 : status_log[0]));
      for (int entry = 0; entry < status_log.size(); entry++) begin
        if (status_log[entry][CORE_RESET]) begin
          if (fell && !again_reported) begin
            fail($sformatf("%s: CORE_RESET set again at %0.1f ns after it had cleared", what, status_log_time[entry]));
            again_reported = 1'b1;
          end
          if ((status_log[entry][5:1] != 5'h0 || (status_log[entry][SWEEP_BUSY] && !sweep_through)) && !bits_reported) begin
            fail($sformatf("%s: STATUS reads %h at %0.1f ns; while CORE_RESET is set after a fabric reset only WB_EMPTY, or the busy bit of a sweep that ran on, may be set beside it",
                           what, status_log[entry], status_log_time[entry]));
            bits_reported = 1'b1;
          end
          last_set = status_log_time[entry];
        end else begin
          fell = 1'b1;
        end
      end
      for (int entry = 0; entry < tready_log_time.size(); entry++)
        if (tready_log_value[entry] && tready_log_time[entry] > released - 1.0
            && tready_log_time[entry] < last_set - FABRIC_PERIOD + 1.0 && !tready_reported) begin
          fail($sformatf("%s: s_axis_tready is 1 at %0.1f ns, and STATUS reads CORE_RESET until %0.1f ns",
                         what, tready_log_time[entry], last_set));
          tready_reported = 1'b1;
        end
    endfunction

    // Fabric reset of at least fabric_width cycles. The first transfer
    // after it reads STATUS, and start_cycle reads later a SWEEP_START and
    // a STATUS read follow. An accepted start enters the sweep model at
    // once, since its particles can arrive before the next transfer.
    bit          late_accepted;
    int          late_taken   = 0;
    int          late_refused = 0;
    int          late_cycle;
    int          late_first = 1000000;
    int          late_last  = 0;
    int          early_whole = 0;
    int          early_lost  = 0;
    real         late_released;

    task fabric_reset_then_start(int fabric_width, int start_cycle, string what);
      tready_log_time.delete();
      tready_log_value.delete();
      tready_log_on = 1'b1;
      late_accepted = 1'b0;
      fabric_reset_apply();
      fabric_cycles(fabric_width);
      ahb_claim();
      for (int transfer = 0; transfer <= start_cycle; transfer++)
        transfer_add(1'b0, REG_STATUS, '0);
      transfer_add(1'b1, REG_COMMAND, 32'h1);
      transfer_add(1'b0, REG_STATUS, '0);
      release_fabric_first = 1'b1;
      ahb_run();
      late_released = transfer_address_time[0];
      late_start_result(start_cycle + 1, what);
    endtask

    // Then STATUS, SWEEP_START and STATUS again until a start is accepted,
    // so that one is written within a few cycles of CORE_RESET's fall.
    // The probe ends without a start when a sweep from before the fabric
    // reset shows busy, or after limit_ns.
    task start_at_fall(real limit_ns, string what);
      bit ended;
      ended = late_accepted;
      while (!ended) begin
        ahb_claim();
        transfer_add(1'b0, REG_STATUS, '0);
        transfer_add(1'b1, REG_COMMAND, 32'h1);
        transfer_add(1'b0, REG_STATUS, '0);
        ahb_run();
        late_start_result(1, what);
        slow_restore_check();
        ended = late_accepted || (!transfer_rdata[0][CORE_RESET] && transfer_rdata[0][SWEEP_BUSY])
                || $realtime - late_released > limit_ns;
      end
      if (late_accepted) begin
        late_taken++;
        late_first = late_cycle < late_first ? late_cycle : late_first;
        late_last  = late_cycle > late_last ? late_cycle : late_last;
      end else begin
        late_refused++;
      end
    endtask

    // The start at transfer command of the last claim: refused only while
    // CORE_RESET or a busy bit is set, and if accepted, busy at once
    task late_start_result(int command, string what);
      logic [31:0] previous;
      logic [31:0] next;
      status_log_add();
      previous = transfer_rdata[command - 1];
      next     = transfer_rdata[command + 1];
      if (!transfer_error[command]) begin
        late_accepted = 1'b1;
        late_cycle    = int'((transfer_address_time[command] - late_released) / FABRIC_PERIOD) + 1;
        if (sweep_running && lanes_delivered() > 0)
          fail($sformatf("%s: SWEEP_START accepted %0d cycles after the fabric reset while the sweep started before it runs",
                         what, late_cycle));
        sweep_begin(reg_block_time, reg_block_step, transfer_address_time[command]);
        if (next[CORE_RESET] || !next[SWEEP_BUSY])
          fail($sformatf("%s: SWEEP_START accepted %0d cycles after the fabric reset, then STATUS %h", what, late_cycle, next));
      end else if (!previous[CORE_RESET] && !previous[SWEEP_BUSY]) begin
        fail($sformatf("%s: SWEEP_START refused %0.0f ns after the fabric reset, with STATUS %h just before",
                       what, transfer_address_time[command] - late_released, previous));
      end
    endtask

    // One core reset and one fabric reset. The core reset pulse of width
    // ns meets the traffic of kind, and the fabric reset is asserted
    // offset ns after it ends (before, if negative). For BOTH_AFTER the
    // fabric reset follows, by offset ns, the address phase of a start
    // accepted once CORE_RESET has cleared after the core reset. The core
    // clock runs at period ns from the core reset to six of its edges
    // after the fabric reset. A start accepted after the resets must run
    // whole; one accepted before them is stopped by the core reset, or,
    // for BOTH_AFTER, runs whole or not at all and shows busy as soon as
    // CORE_RESET has cleared.
    task both_resets(int kind, real period, real width, real offset, int fabric_width, int start_cycle, string what);
      real         nominal_period;
      bit          stop_sweep;
      bit          accepted;
      bit          cleared;
      bit          back;
      bit          error;
      bit          sweep_through;
      int          stopped_number;
      int          first_clear;
      int          voids;
      int          sent [$];
      logic [31:0] value;

      nominal_period = bus.core_period;
      set_block(12'd2048, 4'd4);
      status_log.delete();
      status_log_time.delete();

      // Traffic before the resets
      if (kind == BOTH_BURST) begin
        for (int entry = 0; entry < 4; entry++) begin
          sent.push_back(particle_index(entry, 140 + random_below(20)));
          send_record(sent[entry], random_record(12'd2048), 0);
        end
        wait_beats(11 + random_below(12));
      end
      if (kind == BOTH_SWEEP) begin
        sweep_start_ok();
        core_cycles(100 + random_below(300));
      end
      if (kind == BOTH_START) begin
        ahb_write(REG_COMMAND, 32'h1, error);
        if (error)
          fail($sformatf("%s: SWEEP_START refused with the design idle", what));
        else
          sweep_begin(reg_block_time, reg_block_step, transfer_address_time[0]);
        #(real'(random_below(20)));
      end
      bus.core_period = period;

      // Off the fabric edges, so that no reset changes in an edge's time step
      #(0.37);

      // The two resets
      if (kind == BOTH_AFTER) begin
        core_reset_pulse(width);
        core_side_back(400, back);
        if (!back)
          fail($sformatf("%s: CORE_RESET still set 8 us after a core reset alone", what));
        sweep_command(accepted);
        if (!accepted)
          fail($sformatf("%s: SWEEP_START refused once CORE_RESET had cleared after the core reset", what));
        if ($realtime < command_time + offset)
          #(command_time + offset - $realtime);
        sweep_through = sweep_running;
        voids         = void_records;
        fabric_reset_then_start(fabric_width, start_cycle, what);
      end else begin
        sweep_through  = 1'b0;
        voids          = void_records;
        stop_sweep     = sweep_running;
        stopped_number = sweep_number;
        fork
          begin
            bus.core_rst_n = 1'b0;
            -> bus.inputs_written;
            #(width);
            core_reset_end();
          end
          begin
            #(width + offset);
            fabric_reset_then_start(fabric_width, start_cycle, what);
          end
          if (stop_sweep) begin
            core_cycles(4);
            if (sweep_number == stopped_number)
              sweep_running = 1'b0;
          end
        join
      end
      if (period != nominal_period) begin
        slow_restore_period = nominal_period;
        slow_restore_edge   = core_edges + 6;
      end

      // A start at CORE_RESET's fall, then CORE_RESET and TREADY from the
      // release
      start_at_fall(12.0 * period + 4000.0, what);
      status_until_clear(12.0 * period + 4000.0, cleared);
      if (!cleared)
        fail($sformatf("%s: CORE_RESET still set %0.0f ns after the fabric reset", what, $realtime - late_released));
      status_log_check(what, late_released, sweep_through && !late_accepted);
      if (sweep_through && late_accepted)
        early_lost++;
      tready_log_on = 1'b0;
      while (slow_restore_period > 0.0) begin
        @(bus.core_edge);
        slow_restore_check();
      end

      // The fabric reset cleared the register file, and no run has ended
      // since
      if (!(sweep_running && lanes_delivered() == 4 * BANK_DEPTH)) begin
        ahb_expect(REG_DUE_COUNT, 32'h0, $sformatf("%s: DUE_COUNT", what));
        ahb_expect(REG_SWEEP_CYCLES, 32'h0, $sformatf("%s: SWEEP_CYCLES", what));
        ahb_expect(REG_BIST_RESULT, 32'h0, $sformatf("%s: BIST_RESULT", what));
        value = status_log[status_log.size() - 1];
        if (value[OVERDUE] || value[BIST_DONE] || value[BIST_FAIL] || (value[VOID] && void_records == voids))
          fail($sformatf("%s: STATUS %h after the resets, with a sticky or BIST bit set", what, value));
      end

      // The start taken before the fabric reset shows busy as soon as
      // CORE_RESET has cleared, or never runs
      if (sweep_running && !late_accepted) begin
        first_clear = 0;
        while (first_clear < status_log.size() - 1 && status_log[first_clear][CORE_RESET])
          first_clear++;
        value = status_log[first_clear];
        if (!value[SWEEP_BUSY]) begin
          if (lanes_delivered() > 0)
            fail($sformatf("%s: STATUS %h at %0.1f ns, once CORE_RESET has cleared, while the sweep started before the fabric reset runs",
                           what, value, status_log_time[first_clear]));
          sweep_running = 1'b0;
          early_lost++;
        end else begin
          early_whole++;
        end
      end
      if (sweep_running)
        sweep_wait(6000, 1'b1);
      lanes_quiet(40);

      // Then the path takes traffic again
      path_recovers(what);
      if (kind == BOTH_BURST)
        resend_and_confirm(sent, 12'd2048);
    endtask

    function void late_clear();
      late_taken   = 0;
      late_refused = 0;
      late_first   = 1000000;
      late_last    = 0;
    endfunction

    function void late_note(string what, int points);
      if (late_taken == 0)
        note($sformatf("%s: no SWEEP_START accepted after the fabric reset at any of %0d points", what, points));
      else
        note($sformatf("%s: SWEEP_START accepted at %0d of %0d points, %0d to %0d cycles after the release",
                       what, late_taken, points, late_first, late_last));
    endfunction

    task test_flush_both();
      int  kinds [4] = '{BOTH_IDLE, BOTH_BURST, BOTH_SWEEP, BOTH_START};
      int  slow_kinds [8] = '{BOTH_IDLE, BOTH_BURST, BOTH_SWEEP, BOTH_AFTER, BOTH_IDLE, BOTH_BURST, BOTH_SWEEP, BOTH_AFTER};
      real slow_width [8] = '{20.0, 1500.0, 20.0, 20.0, 20.0, 20.0, 1500.0, 1500.0};
      real slow_offset [8] = '{200.0, -10.0, 1500.0, 100.0, 3000.0, 800.0, 2500.0, 2000.0};
      real handshake;
      real started;
      real width;
      real offset;

      bring_up();
      load_bank_range(0, 160, 12'd2048, 0);
      expect_known = 4 * 160;

      // Core reset alone: time from its end to TREADY
      core_reset_pulse(20.0);
      started = $realtime;
      while (bus.s_axis_tready && $realtime - started < 200.0)
        @(bus.fabric_edge);
      while (!bus.s_axis_tready && $realtime - started < 2000.0)
        @(bus.fabric_edge);
      handshake = $realtime - started;
      note($sformatf("s_axis_tready returns %0.1f ns after the core reset ends", handshake));
      if (!bus.s_axis_tready)
        fail("s_axis_tready not back 2 us after a core reset");
      path_recovers("core reset alone");

      // Fabric reset from inside the core reset to past TREADY's return
      late_clear();
      for (int point = 0; point < 40; point++) begin
        width  = point % 3 == 0 ? 3.0 : (point % 3 == 1 ? 17.0 : 52.0);
        offset = -0.8 * width + (handshake + 60.0 + 0.8 * width) * real'(point) / 39.0;
        both_resets(kinds[point % 4], bus.core_period, width, offset, 1 + (point / 3) % 3, point % 6,
                    $sformatf("point %0d, core reset of %0.0f ns, fabric reset %0.1f ns after its end", point, width, offset));
        if (point % 4 == 3)
          sweep_run();
      end
      late_note("fabric reset in the core flush", 40);

      // Fabric reset after a start taken between the two resets
      late_clear();
      for (int point = 0; point < 16; point++) begin
        offset = 45.3 + 25.0 * real'(point);
        width  = point % 2 == 0 ? 5.0 : 40.0;
        both_resets(BOTH_AFTER, bus.core_period, width, offset, 1 + point % 3, point % 6,
                    $sformatf("start after a core reset of %0.0f ns, fabric reset %0.1f ns after it", width, offset));
        if (point % 4 == 3)
          sweep_run();
      end
      late_note("fabric reset after a start", 16);

      // Core clock at 1 us
      late_clear();
      for (int point = 0; point < 8; point++) begin
        both_resets(slow_kinds[point], 1000.0, slow_width[point], slow_offset[point], 1 + point % 3, point % 6,
                    $sformatf("core clock at 1 us, core reset of %0.0f ns, fabric reset %0.0f ns after it",
                              slow_width[point], slow_offset[point]));
        if (point % 2 == 1)
          sweep_run();
      end
      late_note("core clock at 1 us", 8);
      note($sformatf("a sweep started between the two resets ran whole at %0d points and never at %0d", early_whole, early_lost));
    endtask

    // ===================================================================
    // Test: core reset in a sweep and in BIST, with a slow core clock
    // ===================================================================

    // A core reset pulse of width ns, phase ns after a core edge, stops a
    // running sweep or BIST, with the core clock at period ns from two
    // core edges before the pulse to about ten after. STATUS is read in
    // every cycle meanwhile. From the fifth fabric edge after core_rst_n
    // falls, the busy bit of the stopped run must read 0, since its
    // pending bit has cleared and the core's busy level is taken again
    // only after the flush. The stopped run must not be recorded:
    // BIST_DONE stays 0, and DUE_COUNT, SWEEP_CYCLES, BIST_RESULT and
    // STATUS.OVERDUE keep the values of the last completed runs.
    task core_reset_in_run(bit bist, real period, real phase, real width, string what);
      real         nominal_period;
      real         asserted;
      real         started;
      int          busy_bit;
      int          stopped_number;
      bit          busy_reported;
      bit          done_reported;
      int          reset_reads;
      real         idle_seen;
      logic [31:0] earlier [4];
      logic [31:0] later   [4];

      nominal_period = bus.core_period;
      busy_bit       = bist ? BIST_BUSY : SWEEP_BUSY;
      read_status(earlier[0]);
      ahb_read(REG_DUE_COUNT, earlier[1]);
      ahb_read(REG_SWEEP_CYCLES, earlier[2]);
      ahb_read(REG_BIST_RESULT, earlier[3]);

      // Every record is overdue at block time 3072, and step 0 gives a
      // due count far from the 2,048 of step 10
      if (bist) begin
        bist_start_checked(1'b0);
        core_cycles(800 + random_below(1200));
      end else begin
        set_block(12'd3072, 4'd0);
        sweep_start_ok();
        core_cycles(200 + random_below(600));
        if (lanes_delivered() == 0)
          fail($sformatf("%s: no particle delivered before the core reset", what));
      end

      bus.core_period = period;
      core_cycles(2);
      status_log.delete();
      status_log_time.delete();
      stopped_number = sweep_number;
      asserted       = 0.0;
      started        = $realtime;
      fork
        begin
          @(posedge bus.core_clk);
          #(phase);
          asserted       = $realtime;
          bus.core_rst_n = 1'b0;
          -> bus.inputs_written;
          #(width);
          core_reset_end();
        end
        begin
          @(posedge bus.core_clk);
          #(phase + 0.01);
          core_cycles(4);
          if (sweep_number == stopped_number)
            sweep_running = 1'b0;
        end
        while ($realtime - started < 11.0 * period + phase + width)
          status_reads(MAX_TRANSFERS);
      join
      bus.core_period = nominal_period;
      bist_watch      = 1'b0;

      // STATUS while the core side was in reset and in its flush
      reset_reads   = 0;
      idle_seen     = -1.0;
      busy_reported = 1'b0;
      done_reported = 1'b0;
      for (int entry = 0; entry < status_log.size(); entry++) begin
        if (status_log[entry][CORE_RESET])
          reset_reads++;
        if (idle_seen < 0.0 && status_log_time[entry] > asserted && !status_log[entry][busy_bit])
          idle_seen = status_log_time[entry] - asserted;
        if (status_log_time[entry] > asserted + 4.0 * FABRIC_PERIOD && status_log[entry][busy_bit] && !busy_reported) begin
          fail($sformatf("%s: STATUS %h at %0.1f ns, %0.0f ns after core_rst_n fell, shows the stopped %0s busy",
                         what, status_log[entry], status_log_time[entry], status_log_time[entry] - asserted, bist ? "BIST" : "sweep"));
          busy_reported = 1'b1;
        end
        if (((bist && status_log[entry][BIST_DONE]) || status_log[entry][OVERDUE] != earlier[0][OVERDUE]) && !done_reported) begin
          fail($sformatf("%s: STATUS %h at %0.1f ns records the stopped %0s (STATUS %h before it)",
                         what, status_log[entry], status_log_time[entry], bist ? "BIST" : "sweep", earlier[0]));
          done_reported = 1'b1;
        end
      end
      if (reset_reads == 0)
        fail($sformatf("%s: STATUS.CORE_RESET not seen in %0d reads", what, status_log.size()));
      note($sformatf("%s: busy bit clear in the read %0.1f ns after core_rst_n fell, CORE_RESET in %0d of %0d reads",
                     what, idle_seen, reset_reads, status_log.size()));

      // Nothing recorded once the core side is back
      wait_core_side(200);
      wait_idle_status(400);
      lanes_quiet(40);
      read_status(later[0]);
      ahb_read(REG_DUE_COUNT, later[1]);
      ahb_read(REG_SWEEP_CYCLES, later[2]);
      ahb_read(REG_BIST_RESULT, later[3]);
      if (later[0][BIST_DONE] != (bist ? 1'b0 : earlier[0][BIST_DONE]) || later[0][BIST_FAIL] != (bist ? 1'b0 : earlier[0][BIST_FAIL])
          || later[0][OVERDUE] != earlier[0][OVERDUE])
        fail($sformatf("%s: STATUS %h after the core reset, %h before the stopped %0s", what, later[0], earlier[0], bist ? "BIST" : "sweep"));
      if (later[1] != earlier[1] || later[2] != earlier[2] || later[3] != earlier[3])
        fail($sformatf("%s: the stopped %0s was recorded: DUE_COUNT %0d, SWEEP_CYCLES %0d, BIST_RESULT %h, against %0d, %0d, %h before it",
                       what, bist ? "BIST" : "sweep", later[1], later[2], later[3], earlier[1], earlier[2], earlier[3]));
      path_recovers(what);
    endtask

    // A core reset pulse alone with the core clock at 1 us, and a
    // SWEEP_START written again and again from its release until one is
    // accepted. CORE_RESET can clear before the core side has had an edge,
    // and a start accepted then must still run whole.
    task start_after_slow_core_reset(real phase, real width, string what);
      real nominal_period;

      nominal_period  = bus.core_period;
      bus.core_period = 1000.0;
      core_cycles(2);
      status_log.delete();
      status_log_time.delete();
      @(posedge bus.core_clk);
      #(phase);
      bus.core_rst_n = 1'b0;
      -> bus.inputs_written;
      #(width);
      core_reset_end();
      late_released = $realtime;
      late_accepted = 1'b0;
      late_clear();
      start_at_fall(20000.0, what);
      if (!late_accepted)
        fail($sformatf("%s: no SWEEP_START accepted in 20 us", what));
      else
        note($sformatf("%s: SWEEP_START accepted %0d fabric cycles after core_rst_n rose", what, late_cycle));
      core_cycles(6);
      bus.core_period = nominal_period;
      if (sweep_running)
        sweep_wait(8000, 1'b1);
      path_recovers(what);
    endtask

    task test_flush_core_slow();
      real sweep_period [6] = '{8.695, 1000.0, 1000.0, 1000.0, 1000.0, 1000.0};
      real sweep_phase  [6] = '{2.0, 5.0, 300.0, 700.0, 960.0, 400.0};
      real sweep_width  [6] = '{20.0, 20.0, 20.0, 150.0, 60.0, 2500.0};
      real bist_period  [5] = '{8.695, 1000.0, 1000.0, 1000.0, 1000.0};
      real bist_phase   [5] = '{2.0, 5.0, 500.0, 960.0, 400.0};
      real bist_width   [5] = '{20.0, 20.0, 20.0, 60.0, 2500.0};

      bring_up();
      load_bank_range(0, BANK_DEPTH, 12'd1024, 0);
      expect_known = PARTICLES;
      clear_sticky();

      // Sweeps stopped, each after a completed sweep at step 10
      for (int point = 0; point < 6; point++) begin
        set_block(12'd1024, 4'd10);
        sweep_run();
        ahb_expect(REG_DUE_COUNT, 32'd2048, "DUE_COUNT of a sweep at step 10");
        core_reset_in_run(1'b0, sweep_period[point], sweep_phase[point], sweep_width[point],
                          $sformatf("sweep, core clock at %0.3f ns, core reset of %0.0f ns at %0.0f ns after a core edge",
                                    sweep_period[point], sweep_width[point], sweep_phase[point]));
      end
      set_block(12'd1024, 4'd10);
      sweep_run();

      // A start once CORE_RESET has cleared, the core side still in reset
      for (int point = 0; point < 4; point++) begin
        set_block(12'd1024, 4'(3 * point));
        start_after_slow_core_reset(5.0 + 320.0 * real'(point), point == 3 ? 2500.0 : 20.0,
                                    $sformatf("start after a core reset of %0.0f ns at %0.0f ns after a core edge, core clock at 1 us",
                                              point == 3 ? 2500.0 : 20.0, 5.0 + 320.0 * real'(point)));
      end

      // BIST runs stopped, after one that completed
      bist_start_checked(1'b0);
      bist_wait(1'b1);
      for (int point = 0; point < 5; point++)
        core_reset_in_run(1'b1, bist_period[point], bist_phase[point], bist_width[point],
                          $sformatf("BIST, core clock at %0.3f ns, core reset of %0.0f ns at %0.0f ns after a core edge",
                                    bist_period[point], bist_width[point], bist_phase[point]));

      // A whole run and a sweep afterwards
      bist_start_checked(1'b0);
      bist_wait(1'b1);
      load_bank_range(0, 64, 12'd1024, 0);
      expect_known = 4 * 64;
      set_block(12'd1024, 4'd10);
      sweep_run();
    endtask

    // =================================================================
    // Main
    // =================================================================

    task run();
      string test_name;
      int    seed;

      random_state = 64'h9E37_79B9_7F4A_7C15;
      if ($value$plusargs("seed=%d", seed))
        random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      for (int lane = 0; lane < 4; lane++) begin
        ready_mode[lane]     = 0;
        lane_count[lane]     = 0;
        lane_next[lane]      = 0;
        lane_last_time[lane] = 0.0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        tready_edge_time[slot]  = -100.0;
        tready_edge_value[slot] = 1'b0;
      end
      content_forget_all();
      sweep_number = 0;

      fork
        watchdog();
        ready_driver();
        lane_monitor();
        stream_master();
        fabric_monitor();
      join_none

      if ($value$plusargs("test=%s", test_name) == 0)
        test_name = "workload";
      note($sformatf("test %s, core period %0.3f ns", test_name, bus.core_period));
      case (test_name)
        "workload":        test_workload();
        "vectors":         test_vectors();
        "bist":            test_bist();
        "reset_core":      test_reset_core();
        "reset_fabric":    test_reset_fabric();
        "framing":         test_framing();
        "status":          test_status();
        "stalls":          test_stalls();
        "chase":           test_chase();
        "buffers":         test_buffers();
        "overdue":         test_overdue();
        "flush":           test_flush();
        "flush_slow":      test_flush_slow();
        "flush_both":      test_flush_both();
        "flush_core_slow": test_flush_core_slow();
        default:           fail($sformatf("unknown test %s", test_name));
      endcase
      note($sformatf("%0d good and %0d void records accepted, %0d sweeps", good_records, void_records, sweep_number));
      if (ahb_wait_states > 0)
        note($sformatf("%0d AHB wait states in all", ahb_wait_states));
      finish_run();
    endtask

  endclass

endpackage
