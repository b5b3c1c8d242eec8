diff -ruN a/model/jpm_ref.py b/model/jpm_ref.py
--- a/model/jpm_ref.py	2026-12-23 08:16:48.683902801 +0000
+++ b/model/jpm_ref.py	2026-12-23 08:32:27.681221443 +0000
@@ -309,7 +309,7 @@
 REG_BIST_RESULT  = 0x01C
 REG_SWEEP_CYCLES = 0x020
 
-ID_VALUE         = 0x4A504D02
+ID_VALUE         = 0x4A504D03
 
 COMMAND_SWEEP    = 1 << 0
 COMMAND_BIST     = 1 << 1
@@ -604,6 +604,8 @@
             # A credit wait in the cycle of the clear wins over it
             self.sticky &= ~(value & STATUS_STICKY)
             self._credit_wait()
+            if value & STATUS_BIST_DONE:
+                self.bist_done = False
         elif offset == REG_BLOCK_TIME:
             self.block_time = value & 0xFFF
         elif offset == REG_BLOCK_STEP:
@@ -799,8 +801,15 @@
     # Memory BIST
     # ------------------------------------------------------------------
 
-    def bist_finish(self, result: int = 0) -> None:
-        """Complete a running BIST with an 18-bit fail vector; every bank record becomes unknown."""
+    def bist_finish(self, result: int = 0, clear: int | None = None) -> None:
+        """Complete a running BIST with an 18-bit fail vector; every bank record becomes unknown.
+
+        clear is a STATUS_CLEAR value whose data phase ends at the edge
+        where the run ends. Its other bits clear as usual, and the end
+        wins over its bit 2.
+        """
+        if clear is not None:
+            self.ahb_write(REG_STATUS_CLEAR, clear)
         if not self.bist_running:
             return
         self.bist_running = False
diff -ruN a/model/test_jpm_ref.py b/model/test_jpm_ref.py
--- a/model/test_jpm_ref.py	2026-12-23 08:16:48.683947284 +0000
+++ b/model/test_jpm_ref.py	2026-12-23 08:32:27.681780380 +0000
@@ -800,6 +800,109 @@
         self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
 
 
+class BistDoneClearTest(WriteBackCase):
+
+    def finish_run(self, result=0):
+        model = self.model
+        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
+        model.cross()
+        model.bist_finish(result=result)
+
+    def clear(self, value):
+        self.assertEqual(self.model.ahb_write(ref.REG_STATUS_CLEAR, value), ref.OKAY)
+
+    def test_clear_after_passing_run(self):
+        self.finish_run()
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE)
+        self.clear(ref.STATUS_BIST_DONE)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
+        self.assertEqual(self.model.ahb_read(ref.REG_BIST_RESULT), 0)
+
+    def test_clear_after_failing_run_keeps_result(self):
+        self.finish_run(result=(1 << 17) | 1)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE | ref.STATUS_BIST_FAIL)
+        self.clear(ref.STATUS_BIST_DONE)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
+        self.assertEqual(self.model.ahb_read(ref.REG_BIST_RESULT), (1 << 17) | 1)
+
+    def test_write_of_zero_keeps_done(self):
+        self.finish_run()
+        for value in (0, 0xFFFF_FFFB, ref.STATUS_STICKY):
+            self.clear(value)
+            self.assertTrue(self.status() & ref.STATUS_BIST_DONE)
+
+    def test_all_ones_clears_done_with_the_others(self):
+        model = self.model
+        self.finish_run()
+        self.send(index(0, 1), 1, last_beat=2, beats=2)
+        self.settle()
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE | ref.STATUS_VOID)
+        self.clear(0xFFFF_FFDF)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_VOID)
+        self.clear(0xFFFF_FFFF)
+        self.assertEqual(model.ahb_read(ref.REG_STATUS), ref.STATUS_WB_EMPTY)
+
+    def test_clears_of_each_bit_leave_the_others(self):
+        model = self.model
+        self.finish_run()
+        model.sticky |= ref.STATUS_STICKY
+        everything = ref.STATUS_STICKY | ref.STATUS_BIST_DONE
+        self.assertEqual(self.status() & everything, everything)
+        left = everything
+        for bit in (ref.STATUS_OVERDUE, ref.STATUS_BIST_DONE, ref.STATUS_VOID, ref.STATUS_CREDIT_STALL):
+            self.clear(bit)
+            left &= ~bit
+            self.assertEqual(self.status() & everything, left)
+
+    def test_end_in_cycle_of_clear_sets_done(self):
+        model = self.model
+        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
+        model.cross()
+        model.sticky |= ref.STATUS_VOID
+        model.bist_finish(result=2, clear=ref.STATUS_BIST_DONE | ref.STATUS_VOID)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE | ref.STATUS_BIST_FAIL)
+        self.assertEqual(model.ahb_read(ref.REG_BIST_RESULT), 2)
+
+    def test_clear_during_run_then_end_sets_done(self):
+        model = self.model
+        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
+        self.clear(ref.STATUS_BIST_DONE)
+        model.cross()
+        self.clear(ref.STATUS_BIST_DONE)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
+        model.bist_finish()
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE)
+
+    def test_start_after_clear_accepted(self):
+        model = self.model
+        self.finish_run()
+        self.clear(ref.STATUS_BIST_DONE)
+        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
+        model.cross()
+        model.bist_finish()
+        self.assertEqual(self.start_sweep(), ref.OKAY)
+        model.cross()
+        self.assertTrue(model.run())
+        self.clear(ref.STATUS_BIST_DONE)
+        self.assertEqual(self.start_sweep(), ref.OKAY)
+
+    def test_start_clears_done_as_before(self):
+        model = self.model
+        self.finish_run(result=4)
+        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
+        self.assertEqual(model.ahb_read(ref.REG_BIST_RESULT), 4)
+
+    def test_kept_by_core_reset_cleared_by_fabric_reset(self):
+        model = self.model
+        self.finish_run()
+        model.core_reset()
+        self.assertTrue(self.status() & ref.STATUS_BIST_DONE)
+        model.fabric_reset()
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
+
+
 # ======================================================================
 # Requests that meet
 # ======================================================================
@@ -1049,13 +1152,13 @@
 
     def test_registers(self):
         model = self.model
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D03)
         self.assertEqual(model.ahb_read(ref.REG_STATUS), 0x80)
         self.assertEqual(model.ahb_read(0x400), 0)
         self.assertEqual(model.ahb_write(ref.REG_BLOCK_TIME, 0xFFFF_F123), ref.OKAY)
         self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME + 3), 0x123)
         self.assertEqual(model.ahb_write(ref.REG_ID, 0), ref.OKAY)
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D03)
 
 
 class ResetTest(WriteBackCase):
@@ -1135,7 +1238,7 @@
         self.assertEqual(model.ahb_read(ref.REG_ID), 0)
         self.assertFalse(model.send_beat(0, 0, False))
         model.fabric_reset_release()
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D03)
         self.assertTrue(model.send_beat(0, 0, False))
 
     def test_first_access_after_core_reset(self):
diff -ruN a/tb/jpm_tb_env.sv b/tb/jpm_tb_env.sv
--- a/tb/jpm_tb_env.sv	2026-12-23 08:16:48.683455393 +0000
+++ b/tb/jpm_tb_env.sv	2026-12-23 08:51:38.116809422 +0000
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_BIST_RESULT  = 12'h01C;
   localparam logic [11:0] REG_SWEEP_CYCLES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4A50_4D02;
+  localparam logic [31:0] ID_VALUE     = 32'h4A50_4D03;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0080;
 
   localparam int SWEEP_BUSY   = 0;
@@ -38,6 +38,7 @@
   localparam int VERSIONS      = 16;
   localparam int CONTENT_KEPT  = 8;
   localparam int MAX_TRANSFERS = 8;
+  localparam int BIST_WINDOW   = 128;
   localparam int SB_DEPTH      = 96;
 
   localparam int SWEEP_READS_CYCLES = 3 * BANK_DEPTH;
@@ -45,6 +46,9 @@
 
   localparam real FABRIC_PERIOD = 20.0;
 
+  // Core period while locked to the fabric clock's phase
+  localparam real LOCKED_PERIOD = 10.0;
+
   typedef struct packed {
     logic [10:0]  dest;
     logic [255:0] record;
@@ -687,6 +691,113 @@
     endfunction
 
     // ===================================================================
+    // BIST_DONE judgement
+    // ===================================================================
+
+    // Every STATUS read is judged on BIST_DONE from the bench's own
+    // transfers: an accepted BIST_START, a STATUS_CLEAR with bit 2 and a
+    // fabric reset clear it, the end of a run sets it at the edge where
+    // BIST_BUSY falls, and nothing else moves it. The bench sees that end
+    // only as the first read without BIST_BUSY. Where a clear or a reset
+    // lies between the last read with BIST_BUSY and that read, either
+    // value is allowed, and the value read is then held. The bist run
+    // checks the clear at the exact edge of the end. No macro fails in
+    // this bench, so BIST_FAIL must read 0.
+    bit      done_known      = 1'b1;
+    bit      done_value      = 1'b0;
+    string   done_cause      = "the reset at the start of the run";
+    real     done_cause_time = 0.0;
+    bit      done_run_open   = 1'b0;
+    bit      done_run_cut    = 1'b0;
+    real     done_busy_seen  = -1.0;
+    real     done_disturbed  = -1.0;
+    bit      done_reported   = 1'b0;
+    bit      done_fail_seen  = 1'b0;
+    int      done_judged     = 0;
+    int      done_either     = 0;
+
+    function void done_set(bit known, bit value, string cause, real now);
+      done_known      = known;
+      done_value      = value;
+      done_cause      = cause;
+      done_cause_time = now;
+    endfunction
+
+    // Accepted BIST_START, completed at this edge
+    function void done_start(real now);
+      done_set(1'b1, 1'b0, "the accepted BIST_START", now);
+      done_run_open  = 1'b1;
+      done_run_cut   = 1'b0;
+      done_busy_seen = now;
+      done_disturbed = -1.0;
+    endfunction
+
+    // STATUS_CLEAR with bit 2, its data phase ending at this edge. While a
+    // run is open the clear may meet its end, which is judged once the end
+    // is seen.
+    function void done_clear(real now);
+      if (done_run_open)
+        done_disturbed = now;
+      else
+        done_set(1'b1, 1'b0, "the STATUS_CLEAR of bit 2", now);
+    endfunction
+
+    // A run that goes on through a fabric reset is recorded only if it
+    // ends after the release
+    function void done_fabric_reset(real now);
+      done_set(1'b1, 1'b0, "the fabric reset", now);
+      if (done_run_open)
+        done_disturbed = now;
+    endfunction
+
+    // A core reset stops an open run, unless it has just ended. The run
+    // still reads busy for a few cycles.
+    function void done_core_reset();
+      if (done_run_open)
+        done_run_cut = 1'b1;
+    endfunction
+
+    function void done_judge(logic [31:0] value, real address_time);
+      if (value[BIST_FAIL] && !done_fail_seen) begin
+        fail($sformatf("STATUS reads %h at %0.1f ns: BIST_FAIL is set, but no macro can fail in this bench",
+                       value, address_time));
+        done_fail_seen = 1'b1;
+      end
+
+      if (value[BIST_BUSY]) begin
+        if (value[BIST_DONE] && !done_reported) begin
+          fail($sformatf("STATUS reads %h at %0.1f ns: BIST_DONE is set beside BIST_BUSY", value, address_time));
+          done_reported = 1'b1;
+        end
+        if (done_run_open)
+          done_busy_seen = address_time;
+        return;
+      end
+
+      // End of the run seen
+      if (done_run_open) begin
+        done_run_open = 1'b0;
+        if (done_run_cut || done_disturbed > done_busy_seen + 0.5) begin
+          done_set(1'b0, 1'b0, "", address_time);
+          done_either++;
+        end else begin
+          done_set(1'b1, 1'b1, "the end of the BIST run seen in the read", address_time);
+        end
+      end
+
+      if (!done_known) begin
+        done_set(1'b1, value[BIST_DONE], "the STATUS read", address_time);
+        return;
+      end
+      done_judged++;
+      if (value[BIST_DONE] !== done_value && !done_reported) begin
+        fail($sformatf("STATUS reads %h at %0.1f ns: BIST_DONE is %b, but %s at %0.1f ns left it %b and nothing has moved it since",
+                       value, address_time, value[BIST_DONE], done_cause, done_cause_time, done_value));
+        done_reported = 1'b1;
+      end
+    endfunction
+
+    // ===================================================================
     // Stream master
     // ===================================================================
 
@@ -861,17 +972,19 @@
     // AHB-Lite master
     // ===================================================================
 
+    // Room for the window of back-to-back STATUS reads that finds the end
+    // of a BIST run. Other transfers go in runs of eight at most.
     int          transfer_count = 0;
-    bit          transfer_write   [MAX_TRANSFERS];
-    logic [11:0] transfer_address [MAX_TRANSFERS];
-    logic [31:0] transfer_wdata   [MAX_TRANSFERS];
-    logic [1:0]  transfer_trans   [MAX_TRANSFERS];
-    logic [2:0]  transfer_size    [MAX_TRANSFERS];
-    bit          transfer_select  [MAX_TRANSFERS];
-    logic [31:0] transfer_rdata   [MAX_TRANSFERS];
-    bit          transfer_error   [MAX_TRANSFERS];
-    real         transfer_address_time [MAX_TRANSFERS];
-    real         transfer_done_time    [MAX_TRANSFERS];
+    bit          transfer_write   [BIST_WINDOW];
+    logic [11:0] transfer_address [BIST_WINDOW];
+    logic [31:0] transfer_wdata   [BIST_WINDOW];
+    logic [1:0]  transfer_trans   [BIST_WINDOW];
+    logic [2:0]  transfer_size    [BIST_WINDOW];
+    bit          transfer_select  [BIST_WINDOW];
+    logic [31:0] transfer_rdata   [BIST_WINDOW];
+    bit          transfer_error   [BIST_WINDOW];
+    real         transfer_address_time [BIST_WINDOW];
+    real         transfer_done_time    [BIST_WINDOW];
     bit          ahb_in_use            = 1'b0;
     bit          release_fabric_first  = 1'b0;
 
@@ -901,8 +1014,8 @@
     // locals of a suspended task that leaves a loop early.
     int   ahb_next;
     int   ahb_data;
-    bit   ahb_error_first [MAX_TRANSFERS];
-    int   ahb_waits       [MAX_TRANSFERS];
+    bit   ahb_error_first [BIST_WINDOW];
+    int   ahb_waits       [BIST_WINDOW];
     bit   ahb_done;
     int   ahb_wait_states = 0;
 
@@ -941,6 +1054,7 @@
           transfer_error[ahb_data]     = response;
           transfer_done_time[ahb_data] = $realtime;
           credit_transfer(ahb_data);
+          done_transfer(ahb_data);
           ahb_data = -1;
         end else if (!response) begin
           // A COMMAND write may take exactly one wait state before its
@@ -980,10 +1094,23 @@
         credit_restart($realtime);
     endfunction
 
+    // Accepted BIST starts, clears of bit 2 and STATUS reads, for the
+    // BIST_DONE judgement
+    function void done_transfer(int slot);
+      if (!transfer_select[slot] || !transfer_trans[slot][1] || transfer_error[slot] || !bus.fabric_rst_n)
+        return;
+      if (!transfer_write[slot] && transfer_address[slot][11:2] == REG_STATUS[11:2])
+        done_judge(transfer_rdata[slot], transfer_address_time[slot]);
+      if (transfer_write[slot] && transfer_address[slot][11:2] == REG_COMMAND[11:2] && transfer_wdata[slot][1])
+        done_start($realtime);
+      if (transfer_write[slot] && transfer_address[slot][11:2] == REG_STATUS_CLEAR[11:2] && transfer_wdata[slot][BIST_DONE])
+        done_clear($realtime);
+    endfunction
+
     // Runs the claimed transfers back to back: each address phase goes out
     // in the data phase of the one before, as a pipelined master does.
     task ahb_run();
-      for (int slot = 0; slot < MAX_TRANSFERS; slot++) begin
+      for (int slot = 0; slot < BIST_WINDOW; slot++) begin
         ahb_error_first[slot] = 1'b0;
         ahb_waits[slot]       = 0;
       end
@@ -1350,6 +1477,7 @@
       pending_flush();
       credit_taken = 0;
       credit_restart($realtime);
+      done_fabric_reset($realtime);
       cut                 = ingest_in_record;
       ingest_in_record    = 1'b0;
       ingest_dropping     = 1'b0;
@@ -1380,6 +1508,15 @@
         fail($sformatf("STATUS %h still busy after a cut command", status));
     endtask
 
+    // Core resets, from whichever test applies them
+    task reset_watch();
+      forever begin
+        @(bus.inputs_written);
+        if (!bus.core_rst_n)
+          done_core_reset();
+      end
+    endtask
+
     task lanes_quiet(int count);
       bit seen;
       seen = 1'b0;
@@ -1556,7 +1693,7 @@
     // Starts BIST with a STATUS read in the next transfer. A first beat
     // may be queued just after the address phase goes out, so that it is
     // presented in the data phase of the write, where it must wait.
-    task bist_start_checked(bit beat_in_write_cycle);
+    task bist_start_checked(bit beat_in_write_cycle, string when = "");
       bit          error;
       logic [31:0] status;
       longint      beats_before;
@@ -1578,7 +1715,7 @@
       status            = transfer_rdata[1];
       bist_started_time = transfer_done_time[0];
       if (error) begin
-        fail($sformatf("BIST_START refused with STATUS %h", status));
+        fail($sformatf("BIST_START refused%s with STATUS %h", when, status));
       end else begin
         bist_watch = 1'b1;
         content_forget_all();
@@ -1629,6 +1766,7 @@
       logic [31:0] status;
       real         nominal_period;
       bit          error;
+      int          first_cycles;
 
       bring_up();
       ahb_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reset");
@@ -1671,6 +1809,7 @@
       bist_refused("while BIST runs");
       bist_wait(1'b1);
       $display("FIGURE bist_cycles %0d", bist_cycles);
+      first_cycles = bist_cycles;
       wait_written(2000);
 
       // Second run is cut by a core reset: stopped and not done
@@ -1683,8 +1822,15 @@
       if (status[BIST_DONE] || status[BIST_BUSY])
         fail($sformatf("after a core reset in BIST, STATUS is %h; BIST_BUSY and BIST_DONE must be 0", status));
 
-      // Third run completes, then a sweep on records written since
-      bist_start_checked(1'b0);
+      // End of a run against a clear, at its exact edge
+      bist_clear_at_end(first_cycles);
+
+      // Clears after a passing run
+      bist_done_clears();
+
+      // Third run, started after the clear, completes; then a sweep on
+      // records written since
+      bist_start_checked(1'b0, " after a STATUS_CLEAR of BIST_DONE");
       bist_wait(1'b1);
       load_bank_range(0, 96, 12'd64, 10);
       expect_known = 4 * 96;
@@ -1699,6 +1845,175 @@
     endtask
 
     // ===================================================================
+    // Exact cycle of the end of a BIST run
+    // ===================================================================
+
+    // The core clock at 10 ns with its edges 2.5 ns from the fabric
+    // clock's, so that every fabric cycle sees the same core phase. One
+    // half period is stretched once to reach that phase.
+    task core_clock_lock();
+      real fabric_time;
+      real offset;
+      real shift;
+
+      bus.core_period = LOCKED_PERIOD;
+      @(bus.fabric_edge);
+      fabric_time = $realtime;
+      core_cycles(2);
+      offset = half_period_phase($realtime - fabric_time);
+      shift  = offset > 0.25 * LOCKED_PERIOD ? 0.75 * LOCKED_PERIOD - offset : 0.25 * LOCKED_PERIOD - offset;
+      bus.core_period = LOCKED_PERIOD + 2.0 * shift;
+      @(negedge bus.core_clk);
+      bus.core_period = LOCKED_PERIOD;
+
+      core_cycles(3);
+      offset = half_period_phase($realtime - fabric_time);
+      if (offset < 0.25 * LOCKED_PERIOD - 0.01 || offset > 0.25 * LOCKED_PERIOD + 0.01)
+        fail($sformatf("core clock lock: a core edge at %0.3f ns lies %0.3f ns after a fabric edge, not %0.1f ns",
+                       $realtime, offset, 0.25 * LOCKED_PERIOD));
+    endtask
+
+    // Both clocks have an edge every half core period when locked
+    function real half_period_phase(real delay);
+      return delay - 0.5 * LOCKED_PERIOD * $floor(delay / (0.5 * LOCKED_PERIOD));
+    endfunction
+
+    // Two BIST runs alike in every clock edge. The first finds the fabric
+    // edge at which BIST_BUSY falls, with a window of back-to-back STATUS
+    // reads placed by the length of a full run in core cycles. The second
+    // starts in the same phase, and a STATUS_CLEAR of bit 2 has its data
+    // phase in the cycle that ends at that edge. The end wins (interface
+    // section 9), so the read right after must show BIST_DONE 1 and
+    // BIST_BUSY 0. A clear that won reads BIST_DONE 0 there, and so would
+    // a run that ended a cycle early, so a moved end fails the check and
+    // never passes it.
+    task bist_clear_at_end(int run_cycles);
+      real         nominal_period;
+      real         window_start;
+      real         end_time;
+      real         clear_time;
+      int          end_cycles;
+      int          first_idle;
+      logic [31:0] value;
+
+      nominal_period = bus.core_period;
+      core_clock_lock();
+
+      // First run: the edge
+      bist_start_checked(1'b0);
+      window_start = bist_started_time + FABRIC_PERIOD * $floor(run_cycles * LOCKED_PERIOD / FABRIC_PERIOD) - 80.0 * FABRIC_PERIOD;
+      status_window(window_start, BIST_WINDOW);
+      first_idle = -1;
+      for (int transfer = 0; transfer < BIST_WINDOW && first_idle < 0; transfer++)
+        if (!transfer_rdata[transfer][BIST_BUSY])
+          first_idle = transfer;
+      if (first_idle <= 0) begin
+        if (first_idle == 0)
+          fail($sformatf("exact BIST cycle: BIST_BUSY is already 0 in the first read of the window, at %0.1f ns, so the end was not found",
+                         transfer_address_time[0]));
+        else
+          fail($sformatf("exact BIST cycle: BIST_BUSY is 1 in every read of the window from %0.1f to %0.1f ns, so the end was not found",
+                         transfer_address_time[0], transfer_address_time[BIST_WINDOW - 1]));
+        bist_wait(1'b0);
+        bus.core_period = nominal_period;
+        return;
+      end
+      end_time   = transfer_address_time[first_idle];
+      end_cycles = int'((end_time - bist_started_time) / FABRIC_PERIOD);
+      value      = transfer_rdata[first_idle];
+      if (!value[BIST_DONE] || transfer_rdata[first_idle - 1][BIST_DONE])
+        fail($sformatf("exact BIST cycle: BIST_DONE is %b in the read at %0.1f ns and %b in the first read without BIST_BUSY, at %0.1f ns; it must rise at the edge where BIST_BUSY falls",
+                       transfer_rdata[first_idle - 1][BIST_DONE], transfer_address_time[first_idle - 1], value[BIST_DONE], end_time));
+      note($sformatf("exact BIST cycle: BIST_BUSY fell at the edge at %0.1f ns, %0d fabric cycles after the BIST_START write ended",
+                     end_time, end_cycles));
+      bist_wait(1'b1);
+
+      // Second run: the clear's data phase in the cycle ending at the edge
+      bist_start_checked(1'b0);
+      end_time   = bist_started_time + end_cycles * FABRIC_PERIOD;
+      clear_time = end_time - FABRIC_PERIOD;
+      wait_edge(clear_time - 3.0 * FABRIC_PERIOD);
+      ahb_claim();
+      for (int transfer = 0; transfer < 3; transfer++)
+        transfer_add(1'b0, REG_STATUS, '0);
+      transfer_add(1'b1, REG_STATUS_CLEAR, 32'h4);
+      for (int transfer = 0; transfer < 3; transfer++)
+        transfer_add(1'b0, REG_STATUS, '0);
+      ahb_run();
+      if (transfer_address_time[3] < clear_time - 0.5 || transfer_address_time[3] > clear_time + 0.5)
+        fail($sformatf("exact BIST cycle: the STATUS_CLEAR address phase went out at %0.1f ns, not at %0.1f ns",
+                       transfer_address_time[3], clear_time));
+      for (int transfer = 0; transfer < 3; transfer++)
+        if (!transfer_rdata[transfer][BIST_BUSY])
+          fail($sformatf("exact BIST cycle: STATUS reads %h at %0.1f ns, without BIST_BUSY, before the edge at %0.1f ns where the first run's BIST_BUSY fell",
+                         transfer_rdata[transfer], transfer_address_time[transfer], end_time));
+      value = transfer_rdata[4];
+      if (value[BIST_BUSY])
+        fail($sformatf("exact BIST cycle: STATUS reads %h at %0.1f ns, still BIST_BUSY, after the edge where the first run's BIST_BUSY fell",
+                       value, transfer_address_time[4]));
+      else if (!value[BIST_DONE])
+        fail($sformatf("exact BIST cycle: a STATUS_CLEAR of bit 2 with its data phase ending at %0.1f ns, where BIST_BUSY falls, left BIST_DONE 0 (STATUS %h): the clear won over the end of the run, or the end came a cycle early",
+                       end_time, value));
+      for (int transfer = 5; transfer < 7; transfer++)
+        if (transfer_rdata[transfer][BIST_BUSY] || !transfer_rdata[transfer][BIST_DONE])
+          fail($sformatf("exact BIST cycle: STATUS reads %h at %0.1f ns after the end met the clear; BIST_DONE must stay 1",
+                         transfer_rdata[transfer], transfer_address_time[transfer]));
+      if (!value[BIST_BUSY] && value[BIST_DONE])
+        note($sformatf("exact BIST cycle: the clear ending at %0.1f ns met the end, and the next read shows STATUS %h",
+                       end_time, value));
+      bist_wait(1'b1);
+      bus.core_period = nominal_period;
+    endtask
+
+    // Back-to-back STATUS reads from the fabric edge at start
+    task status_window(real start, int count);
+      wait_edge(start);
+      ahb_claim();
+      for (int transfer = 0; transfer < count; transfer++)
+        transfer_add(1'b0, REG_STATUS, '0);
+      ahb_run();
+      if (transfer_address_time[0] < start - 0.5 || transfer_address_time[0] > start + 0.5)
+        fail($sformatf("STATUS window: the first address phase went out at %0.1f ns, not at %0.1f ns", transfer_address_time[0], start));
+    endtask
+
+    // Returns at the fabric edge one cycle before the given one, so that a
+    // run of transfers started at once has its first address phase there
+    task wait_edge(real edge_time);
+      while ($realtime < edge_time - FABRIC_PERIOD - 0.5)
+        @(bus.fabric_edge);
+    endtask
+
+    // After a passing run: a write of 0, the clears of the three sticky
+    // bits and ones in every bit but bit 2 leave BIST_DONE; a 1 in bit 2
+    // clears it for the very next transfer, and BIST_RESULT keeps its flags
+    task bist_done_clears();
+      logic [31:0] status;
+
+      read_status(status);
+      if (!status[BIST_DONE])
+        fail($sformatf("STATUS %h after a passing BIST run, without BIST_DONE", status));
+      done_expect(32'h0, 1'b1, "a STATUS_CLEAR of 0");
+      done_expect(32'h130, 1'b1, "a STATUS_CLEAR of OVERDUE, VOID and CREDIT_STALL");
+      done_expect(32'hFFFF_FFFB, 1'b1, "a STATUS_CLEAR of ones in every bit but bit 2");
+      done_expect(32'h4, 1'b0, "a STATUS_CLEAR of bit 2 after a passing BIST run");
+      ahb_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a STATUS_CLEAR of bit 2");
+      done_expect(32'h4, 1'b0, "a second STATUS_CLEAR of bit 2");
+    endtask
+
+    // A STATUS_CLEAR write and a STATUS read in the next transfer
+    task done_expect(logic [31:0] clear, bit expected, string what);
+      logic [31:0] status;
+      ahb_claim();
+      transfer_add(1'b1, REG_STATUS_CLEAR, clear);
+      transfer_add(1'b0, REG_STATUS, '0);
+      ahb_run();
+      status = transfer_rdata[1];
+      if (status[BIST_DONE] !== expected || status[BIST_FAIL] || status[BIST_BUSY])
+        fail($sformatf("STATUS read right after %s is %h; BIST_DONE must be %b, and BIST_FAIL and BIST_BUSY 0",
+                       what, status, expected));
+    endtask
+
+    // ===================================================================
     // Test: core reset alone
     // ===================================================================
 
@@ -2736,44 +3051,66 @@
         fail($sformatf("CREDIT_STALL set by a stream held with credits free (STATUS %h)", status));
     endtask
 
-    // The three sticky bits set together, then cleared (interface section
-    // 7.3): a write of 0 keeps each, and each clear leaves the others.
+    // The three sticky bits and BIST_DONE set together, then cleared
+    // (interface section 7.3): a write of 0 and one of ones in every other
+    // bit keep all four, and each bit's clear leaves the others. Then all
+    // four again and a write of ones in every bit but VOID's, which in
+    // revision 3 clears BIST_DONE with OVERDUE and CREDIT_STALL.
     task sticky_clears();
-      logic [31:0] status;
       logic [11:0] block_time;
 
       block_time = reg_block_time;
-      credit_burst(0, 1'b0);
-      send_packet(particle_index(2, 30), random_record(block_time), 3, 2, 0, NO_BEAT, 0);
-      send_record(particle_index(3, 31), record_with(random_record(block_time), 4'd11, block_time), 0);
-      wait_written(2000);
-      sweep_run();
-      sticky_expect(3'b111, "with all three set");
+      sticky_set_all(block_time);
+      sticky_expect(4'b1111, "with all four set");
 
       ahb_write_ok(REG_STATUS_CLEAR, 32'h0);
-      sticky_expect(3'b111, "after a write of 0 to STATUS_CLEAR");
-      ahb_write_ok(REG_STATUS_CLEAR, 32'hFFFF_FECF);
-      sticky_expect(3'b111, "after STATUS_CLEAR with bits 4, 5 and 8 at 0");
-      ahb_write_ok(REG_STATUS_CLEAR, 32'h30);
-      sticky_expect(3'b100, "after STATUS_CLEAR of OVERDUE and VOID");
+      sticky_expect(4'b1111, "after a write of 0 to STATUS_CLEAR");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'hFFFF_FECB);
+      sticky_expect(4'b1111, "after STATUS_CLEAR with bits 2, 4, 5 and 8 at 0");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h10);
+      sticky_expect(4'b1110, "after STATUS_CLEAR of OVERDUE");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h20);
+      sticky_expect(4'b1100, "after STATUS_CLEAR of VOID");
 
       send_packet(particle_index(2, 30), random_record(block_time), 5, 4, 0, NO_BEAT, 0);
       wait_written(2000);
-      sticky_expect(3'b110, "after a void record");
+      sticky_expect(4'b1110, "after a void record");
       ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
-      sticky_expect(3'b010, "after STATUS_CLEAR of CREDIT_STALL");
+      sticky_expect(4'b1010, "after STATUS_CLEAR of CREDIT_STALL");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h4);
+      sticky_expect(4'b0010, "after STATUS_CLEAR of BIST_DONE");
       ahb_write_ok(REG_STATUS_CLEAR, 32'h20);
-      sticky_expect(3'b000, "after STATUS_CLEAR of VOID");
+      sticky_expect(4'b0000, "after STATUS_CLEAR of VOID");
+
+      // Ones in every bit but VOID's
+      bist_start_checked(1'b0);
+      bist_wait(1'b1);
+      sticky_set_all(block_time);
+      sticky_expect(4'b1111, "with all four set again");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'hFFFF_FFDF);
+      sticky_expect(4'b0010, "after STATUS_CLEAR of ones in every bit but VOID's");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h20);
+      sticky_expect(4'b0000, "after STATUS_CLEAR of VOID");
       overdue_known_clear = 1'b1;
     endtask
 
-    // Sticky bits in the order CREDIT_STALL, VOID, OVERDUE
-    task sticky_expect(logic [2:0] expected, string when);
+    // CREDIT_STALL by a credit burst, VOID by a void record and OVERDUE by
+    // a sweep over a record at step level 11
+    task sticky_set_all(logic [11:0] block_time);
+      credit_burst(0, 1'b0);
+      send_packet(particle_index(2, 30), random_record(block_time), 3, 2, 0, NO_BEAT, 0);
+      send_record(particle_index(3, 31), record_with(random_record(block_time), 4'd11, block_time), 0);
+      wait_written(2000);
+      sweep_run();
+    endtask
+
+    // Bits in the order BIST_DONE, CREDIT_STALL, VOID, OVERDUE
+    task sticky_expect(logic [3:0] expected, string when);
       logic [31:0] status;
       read_status(status);
-      if ({status[CREDIT_STALL], status[VOID], status[OVERDUE]} != expected)
-        fail($sformatf("%s: STATUS %h, expected CREDIT_STALL %b, VOID %b and OVERDUE %b",
-                       when, status, expected[2], expected[1], expected[0]));
+      if ({status[BIST_DONE], status[CREDIT_STALL], status[VOID], status[OVERDUE]} != expected)
+        fail($sformatf("%s: STATUS %h, expected BIST_DONE %b, CREDIT_STALL %b, VOID %b and OVERDUE %b",
+                       when, status, expected[3], expected[2], expected[1], expected[0]));
     endtask
 
     // ===================================================================
@@ -4130,6 +4467,7 @@
         lane_monitor();
         stream_master();
         fabric_monitor();
+        reset_watch();
       join_none
 
       if ($value$plusargs("test=%s", test_name) == 0)
@@ -4156,6 +4494,8 @@
       note($sformatf("%0d good and %0d void records accepted, %0d sweeps", good_records, void_records, sweep_number));
       note($sformatf("%0d fabric cycles waited between records with %0d or more first beats taken, %0d with fewer",
                      credit_holds, SB_DEPTH, credit_free_holds));
+      note($sformatf("%0d STATUS reads without BIST_BUSY judged on BIST_DONE, %0d run ends met by a clear or a reset",
+                     done_judged, done_either));
       if (ahb_wait_states > 0)
         note($sformatf("%0d AHB wait states in all", ahb_wait_states));
       finish_run();
