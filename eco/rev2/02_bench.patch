diff -ruN a/model/jpm_ref.py b/model/jpm_ref.py
--- a/model/jpm_ref.py	2026-12-23 00:51:59.290917270 +0000
+++ b/model/jpm_ref.py	2026-12-23 00:51:59.310057072 +0000
@@ -309,20 +309,21 @@
 REG_BIST_RESULT  = 0x01C
 REG_SWEEP_CYCLES = 0x020
 
-ID_VALUE         = 0x4A504D01
+ID_VALUE         = 0x4A504D02
 
 COMMAND_SWEEP    = 1 << 0
 COMMAND_BIST     = 1 << 1
 
-STATUS_SWEEP_BUSY = 1 << 0
-STATUS_BIST_BUSY  = 1 << 1
-STATUS_BIST_DONE  = 1 << 2
-STATUS_BIST_FAIL  = 1 << 3
-STATUS_OVERDUE    = 1 << 4
-STATUS_VOID       = 1 << 5
-STATUS_CORE_RESET = 1 << 6
-STATUS_WB_EMPTY   = 1 << 7
-STATUS_STICKY     = STATUS_OVERDUE | STATUS_VOID
+STATUS_SWEEP_BUSY   = 1 << 0
+STATUS_BIST_BUSY    = 1 << 1
+STATUS_BIST_DONE    = 1 << 2
+STATUS_BIST_FAIL    = 1 << 3
+STATUS_OVERDUE      = 1 << 4
+STATUS_VOID         = 1 << 5
+STATUS_CORE_RESET   = 1 << 6
+STATUS_WB_EMPTY     = 1 << 7
+STATUS_CREDIT_STALL = 1 << 8
+STATUS_STICKY       = STATUS_OVERDUE | STATUS_VOID | STATUS_CREDIT_STALL
 
 OKAY  = "OKAY"
 ERROR = "ERROR"
@@ -419,6 +420,7 @@
         self.bist_running = False
 
         self.framing = False
+        self.waiting = False
         self._flush_write_back()
 
     # ------------------------------------------------------------------
@@ -463,9 +465,18 @@
         return self.credits > 0 and self._filling_has_slot()
 
     def send_beat(self, data: int, dest: int, last: bool) -> bool:
-        """Offer one beat; returns True when it is accepted."""
+        """Offer one beat; returns True when it is accepted.
+
+        A refused beat stays offered, as TVALID does, until a beat is
+        accepted or a fabric reset drops it.
+        """
+        if self.fabric_in_reset:
+            return False
         if not self.tready():
+            self.waiting = True
+            self._credit_wait()
             return False
+        self.waiting = False
 
         # Dropped beats
         if self.record is None and (self.framing or self.tail_drop):
@@ -511,6 +522,11 @@
             accepted += 1
         return accepted
 
+    def _credit_wait(self) -> None:
+        # A wait between records with no credit, whatever else refused it
+        if self.waiting and not self.framing and self.credits == 0:
+            self.sticky |= STATUS_CREDIT_STALL
+
     def _close(self, void: bool, framing: bool = False) -> None:
         record = self.record
         word = None
@@ -585,7 +601,9 @@
         if offset == REG_COMMAND:
             return self._command(value)
         if offset == REG_STATUS_CLEAR:
+            # A credit wait in the cycle of the clear wins over it
             self.sticky &= ~(value & STATUS_STICKY)
+            self._credit_wait()
         elif offset == REG_BLOCK_TIME:
             self.block_time = value & 0xFFF
         elif offset == REG_BLOCK_STEP:
@@ -825,6 +843,7 @@
         self.pending_sweep = False
         self.pending_bist = False
         self.framing = False
+        self.waiting = False
         self._flush_write_back()
 
     def fabric_reset_release(self) -> None:
diff -ruN a/model/test_jpm_ref.py b/model/test_jpm_ref.py
--- a/model/test_jpm_ref.py	2026-12-23 00:51:59.291264811 +0000
+++ b/model/test_jpm_ref.py	2026-12-23 00:51:59.310518877 +0000
@@ -668,7 +668,7 @@
         self.assertEqual(self.send(index(0, 100), 100), 0)
         self.settle()
         self.assertTrue(model.tready())
-        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_CREDIT_STALL)
 
     def test_full_buffers_stall_with_credits_free(self):
         model = self.model = ref.TransactionModel(sb_depth=128)
@@ -728,6 +728,78 @@
         self.assertEqual(model.credits, ref.SB_DEPTH)
 
 
+class CreditStallTest(WriteBackCase):
+
+    def use_all_credits(self):
+        for tag in range(ref.SB_DEPTH):
+            self.assertEqual(self.send(index(tag % 4, tag), tag), 8)
+        self.assertEqual(self.model.credits, 0)
+        self.assertFalse(self.status() & ref.STATUS_CREDIT_STALL)
+
+    def test_set_by_first_beat_waiting_for_credit(self):
+        self.use_all_credits()
+        self.assertEqual(self.send(index(0, 100), 100), 0)
+        self.assertTrue(self.status() & ref.STATUS_CREDIT_STALL)
+        self.settle()
+        self.assertTrue(self.status() & ref.STATUS_CREDIT_STALL)
+        self.assertEqual(self.send(index(0, 100), 100), 8)
+        self.assertEqual(self.model.ahb_write(ref.REG_STATUS_CLEAR, ref.STATUS_CREDIT_STALL), ref.OKAY)
+        self.assertEqual(self.status() & ref.STATUS_CREDIT_STALL, 0)
+
+    def test_not_set_inside_a_record(self):
+        model = self.model
+        for tag in range(ref.SB_DEPTH - 1):
+            self.send(index(1, tag), tag)
+        data = ref.record_beats(word(7))
+        self.assertTrue(model.send_beat(data[0], index(1, 200), False))
+        self.assertEqual(model.credits, 0)
+        for beat in range(1, 8):
+            self.assertTrue(model.send_beat(data[beat], index(1, 200), beat == 7))
+        self.assertEqual(self.status() & ref.STATUS_CREDIT_STALL, 0)
+
+    def test_not_set_when_only_buffers_hold_the_stream(self):
+        model = self.model = ref.TransactionModel(sb_depth=128)
+        for tag in range(1 + ref.BUFFER_RECORDS):
+            self.send(index(2, tag), tag)
+        self.assertEqual(self.send(index(2, 100), 100), 0)
+        self.assertGreater(model.credits, 0)
+        self.assertEqual(self.status() & ref.STATUS_CREDIT_STALL, 0)
+
+    def test_set_wins_over_clear_during_wait(self):
+        self.use_all_credits()
+        self.send(index(0, 100), 100)
+        self.assertEqual(self.model.ahb_write(ref.REG_STATUS_CLEAR, 0x1FF), ref.OKAY)
+        self.assertTrue(self.status() & ref.STATUS_CREDIT_STALL)
+        self.settle()
+        self.assertEqual(self.model.ahb_write(ref.REG_STATUS_CLEAR, 0x1FF), ref.OKAY)
+        self.assertEqual(self.status() & ref.STATUS_CREDIT_STALL, 0)
+
+    def test_clears_of_sticky_bits_are_separate(self):
+        model = self.model
+        self.use_all_credits()
+        self.send(index(0, 100), 100)
+        self.settle()
+        self.send(index(0, 101), 1, last_beat=2, beats=2)
+        self.settle()
+        both = ref.STATUS_CREDIT_STALL | ref.STATUS_VOID
+        self.assertEqual(model.ahb_write(ref.REG_STATUS_CLEAR, 0), ref.OKAY)
+        self.assertEqual(self.status() & both, both)
+        self.assertEqual(model.ahb_write(ref.REG_STATUS_CLEAR, ref.STATUS_VOID), ref.OKAY)
+        self.assertEqual(self.status() & both, ref.STATUS_CREDIT_STALL)
+        self.send(index(0, 102), 2, last_beat=2, beats=2)
+        self.assertEqual(model.ahb_write(ref.REG_STATUS_CLEAR, ref.STATUS_CREDIT_STALL), ref.OKAY)
+        self.assertEqual(self.status() & both, ref.STATUS_VOID)
+
+    def test_kept_by_core_reset_cleared_by_fabric_reset(self):
+        model = self.model
+        self.use_all_credits()
+        self.send(index(0, 100), 100)
+        model.core_reset()
+        self.assertTrue(self.status() & ref.STATUS_CREDIT_STALL)
+        model.fabric_reset()
+        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
+
+
 # ======================================================================
 # Requests that meet
 # ======================================================================
@@ -977,13 +1049,13 @@
 
     def test_registers(self):
         model = self.model
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
         self.assertEqual(model.ahb_read(ref.REG_STATUS), 0x80)
         self.assertEqual(model.ahb_read(0x400), 0)
         self.assertEqual(model.ahb_write(ref.REG_BLOCK_TIME, 0xFFFF_F123), ref.OKAY)
         self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME + 3), 0x123)
         self.assertEqual(model.ahb_write(ref.REG_ID, 0), ref.OKAY)
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
 
 
 class ResetTest(WriteBackCase):
@@ -1063,7 +1135,7 @@
         self.assertEqual(model.ahb_read(ref.REG_ID), 0)
         self.assertFalse(model.send_beat(0, 0, False))
         model.fabric_reset_release()
-        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)
+        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D02)
         self.assertTrue(model.send_beat(0, 0, False))
 
     def test_first_access_after_core_reset(self):
diff -ruN a/tb/jpm_tb.sv b/tb/jpm_tb.sv
--- a/tb/jpm_tb.sv	2026-12-23 00:51:59.288719634 +0000
+++ b/tb/jpm_tb.sv	2026-12-23 00:56:21.256385069 +0000
@@ -158,6 +158,10 @@
   always @(posedge bus.test_clk)
     copy_fabric_outputs();
 
+  // TREADY in the middle of the cycle, which the next edge samples
+  always @(negedge bus.fabric_clk)
+    bus.s_axis_tready_now = tready;
+
   // ===================================================================
   // Checks inside the design
   // ===================================================================
diff -ruN a/tb/jpm_tb_env.sv b/tb/jpm_tb_env.sv
--- a/tb/jpm_tb_env.sv	2026-12-23 00:51:59.288798602 +0000
+++ b/tb/jpm_tb_env.sv	2026-12-23 00:56:21.252534869 +0000
@@ -20,17 +20,18 @@
   localparam logic [11:0] REG_BIST_RESULT  = 12'h01C;
   localparam logic [11:0] REG_SWEEP_CYCLES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4A50_4D01;
+  localparam logic [31:0] ID_VALUE     = 32'h4A50_4D02;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0080;
 
-  localparam int SWEEP_BUSY = 0;
-  localparam int BIST_BUSY  = 1;
-  localparam int BIST_DONE  = 2;
-  localparam int BIST_FAIL  = 3;
-  localparam int OVERDUE    = 4;
-  localparam int VOID       = 5;
-  localparam int CORE_RESET = 6;
-  localparam int WB_EMPTY   = 7;
+  localparam int SWEEP_BUSY   = 0;
+  localparam int BIST_BUSY    = 1;
+  localparam int BIST_DONE    = 2;
+  localparam int BIST_FAIL    = 3;
+  localparam int OVERDUE      = 4;
+  localparam int VOID         = 5;
+  localparam int CORE_RESET   = 6;
+  localparam int WB_EMPTY     = 7;
+  localparam int CREDIT_STALL = 8;
 
   localparam int PARTICLES     = 2048;
   localparam int BANK_DEPTH    = 512;
@@ -581,6 +582,7 @@
       end
       if (!ingest_in_record) begin
         allocations++;
+        credit_take(now);
         ingest_in_record  = 1'b1;
         ingest_beat       = 0;
         ingest_dest       = dest;
@@ -604,6 +606,87 @@
     endfunction
 
     // ===================================================================
+    // Credit stall judgement
+    // ===================================================================
+
+    // The fabric side's credit count is not seen at the ports, because a
+    // release crosses at a phase that the bench does not know. No more
+    // credits can be in use, though, than first beats taken since the
+    // path was last seen empty (WB_EMPTY) or flushed. Every STATUS read
+    // is judged on CREDIT_STALL by that bound: the bit may read 1 only
+    // after a cycle, since its last clear, in which the stream waited
+    // between records with at least SB_DEPTH first beats taken, and once
+    // it has read 1 it stays 1 until a clear or a fabric reset. The tests
+    // judge their other STATUS bits one by one, and compare whole words
+    // only after a fabric reset and before any record, where bit 8 is 0.
+    int      credit_taken          = 0;
+    bit      credit_flush_pending  = 1'b0;
+    real     credit_last_taken     = -1.0;
+    real     credit_epoch          = 0.0;
+    real     credit_first_possible = -1.0;
+    real     credit_last_possible  = -1.0;
+    bit      credit_read_set       = 1'b0;
+    real     credit_first_set      = -1.0;
+    bit      credit_reported       = 1'b0;
+    longint  credit_holds          = 0;
+    longint  credit_free_holds     = 0;
+    real     credit_burst_hold     = -1.0;
+
+    // A first beat taken. After a core reset the fabric side has flushed
+    // before it takes one, so the count starts again there.
+    function void credit_take(real now);
+      if (credit_flush_pending)
+        credit_taken = 0;
+      credit_flush_pending = 1'b0;
+      credit_taken++;
+      credit_last_taken = now;
+    endfunction
+
+    // The stream waits between records at this edge
+    function void credit_hold(real now);
+      if (credit_taken < SB_DEPTH) begin
+        credit_free_holds++;
+        return;
+      end
+      credit_holds++;
+      credit_last_possible = now;
+      if (credit_burst_hold < 0.0)
+        credit_burst_hold = now;
+      if (credit_first_possible < credit_epoch - 0.5)
+        credit_first_possible = now;
+    endfunction
+
+    // A clear that takes effect at this edge, or a fabric reset. A wait in
+    // the same cycle as the clear still counts, since the set wins.
+    function void credit_restart(real now);
+      credit_epoch          = now;
+      credit_first_possible = credit_last_possible > now - 0.5 ? credit_last_possible : -1.0;
+      credit_read_set       = 1'b0;
+      credit_first_set      = -1.0;
+    endfunction
+
+    function void credit_judge(logic [31:0] value, real address_time);
+      bit possible;
+      possible = credit_first_possible > credit_epoch - 0.5 && credit_first_possible < address_time + 0.5;
+      if (value[CREDIT_STALL] && !possible && !credit_reported) begin
+        fail($sformatf("STATUS reads %h at %0.1f ns: CREDIT_STALL is set, but since its last clear at %0.1f ns the stream never waited between records with %0d first beats taken",
+                       value, address_time, credit_epoch, SB_DEPTH));
+        credit_reported = 1'b1;
+      end
+      if (!value[CREDIT_STALL] && credit_read_set && !credit_reported) begin
+        fail($sformatf("STATUS reads %h at %0.1f ns: CREDIT_STALL fell with no clear or fabric reset since it read 1 at %0.1f ns",
+                       value, address_time, credit_first_set));
+        credit_reported = 1'b1;
+      end
+      if (value[CREDIT_STALL] && !credit_read_set) begin
+        credit_read_set  = 1'b1;
+        credit_first_set = address_time;
+      end
+      if (value[WB_EMPTY])
+        credit_taken = credit_last_taken > address_time + 0.5 ? 1 : 0;
+    endfunction
+
+    // ===================================================================
     // Stream master
     // ===================================================================
 
@@ -638,6 +721,7 @@
     int      stream_pause_left = 0;
     bit      stream_paused     = 1'b0;
     bit      stream_taken      = 1'b0;
+    bit      first_beat_gated  = 1'b0;
 
     task stream_master();
       forever begin
@@ -651,6 +735,8 @@
     endtask
 
     function void stream_sample();
+      if (bus.s_axis_tvalid && !bus.s_axis_tready && !ingest_in_record && !ingest_dropping)
+        credit_hold($realtime);
       stream_taken = bus.s_axis_tvalid && bus.s_axis_tready;
       if (stream_taken) begin
         ingest_accept(bus.s_axis_tdata, bus.s_axis_tdest, bus.s_axis_tlast, $realtime);
@@ -694,6 +780,8 @@
         stream_pause_left--;
         return;
       end
+      if (first_beat_gated && stream_beat == 0 && !bus.s_axis_tready_now)
+        return;
       if (random_below(100) < int'(stream_packet.gap_percent))
         return;
       bus.s_axis_tvalid = 1'b1;
@@ -852,6 +940,7 @@
           transfer_rdata[ahb_data]     = bus.ahb_hrdata;
           transfer_error[ahb_data]     = response;
           transfer_done_time[ahb_data] = $realtime;
+          credit_transfer(ahb_data);
           ahb_data = -1;
         end else if (!response) begin
           // A COMMAND write may take exactly one wait state before its
@@ -880,6 +969,17 @@
       ahb_done = ahb_data < 0 && ahb_next >= transfer_count;
     endfunction
 
+    // STATUS reads are judged on CREDIT_STALL, and a clear of it starts
+    // the judgement again from the edge that ends its data phase
+    function void credit_transfer(int slot);
+      if (!transfer_select[slot] || !transfer_trans[slot][1] || transfer_error[slot] || !bus.fabric_rst_n)
+        return;
+      if (!transfer_write[slot] && transfer_address[slot][11:2] == REG_STATUS[11:2])
+        credit_judge(transfer_rdata[slot], transfer_address_time[slot]);
+      if (transfer_write[slot] && transfer_address[slot][11:2] == REG_STATUS_CLEAR[11:2] && transfer_wdata[slot][CREDIT_STALL])
+        credit_restart($realtime);
+    endfunction
+
     // Runs the claimed transfers back to back: each address phase goes out
     // in the data phase of the one before, as a pipelined master does.
     task ahb_run();
@@ -1206,6 +1306,7 @@
       bus.core_rst_n = 1'b1;
       -> bus.inputs_written;
       pending_flush();
+      credit_flush_pending = 1'b1;
       last_reset_mid_record = ingest_in_record;
       if (ingest_in_record) begin
         ingest_in_record = 1'b0;
@@ -1247,6 +1348,8 @@
       bus.fabric_rst_n = 1'b0;
       -> bus.inputs_written;
       pending_flush();
+      credit_taken = 0;
+      credit_restart($realtime);
       cut                 = ingest_in_record;
       ingest_in_record    = 1'b0;
       ingest_dropping     = 1'b0;
@@ -1333,6 +1436,7 @@
       real         idle_start;
       real         idle_end;
       int          cycles;
+      logic [31:0] status;
 
       block_time = 12'd1032;
       block_step = 4'd3;
@@ -1373,6 +1477,13 @@
 
       // The corrected records are all in place
       sweep_run();
+
+      // Recorded, not judged: whether the sustained stream waited for a
+      // credit
+      read_status(status);
+      $display("credit_stall after workload: %0d", status[CREDIT_STALL]);
+      note($sformatf("workload: %0d fabric cycles waited between records with %0d first beats taken, %0d with fewer",
+                     credit_holds, SB_DEPTH, credit_free_holds));
     endtask
 
     // ===================================================================
@@ -1624,7 +1735,9 @@
       load_bank_range(0, 128, 12'd2048, 0);
       expect_known = 4 * 128;
 
-      // Sticky VOID and the register file survive a core reset
+      // The sticky VOID and CREDIT_STALL and the register file survive a
+      // core reset
+      credit_burst(0, 1'b0);
       send_packet(particle_index(3, 400), random_record(12'd2048), 3, 2, 0, NO_BEAT, 0);
       stream_wait(200);
 
@@ -1639,8 +1752,8 @@
         fail("the core reset did not land in the middle of a record");
       wait_core_side(40);
       read_status(status);
-      if (!status[VOID])
-        fail($sformatf("STATUS.VOID lost by a core reset (STATUS %h)", status));
+      if (!status[VOID] || !status[CREDIT_STALL])
+        fail($sformatf("STATUS.VOID or CREDIT_STALL lost by a core reset (STATUS %h)", status));
       ahb_expect(REG_BLOCK_TIME, 32'd2048, "BLOCK_TIME after a core reset");
       ahb_expect(REG_BLOCK_STEP, 32'd4, "BLOCK_STEP after a core reset");
       stream_wait(4000);
@@ -1776,6 +1889,7 @@
       set_block(12'd1536, 4'd9);
       load_bank_range(0, 128, 12'd1536, 0);
       expect_known = 4 * 128;
+      credit_burst(0, 1'b0);
 
       // Mid-record. The first access after the release is a write, and
       // the first beat is the start of a resend.
@@ -1799,7 +1913,7 @@
         fail($sformatf("the write in the first cycle after the fabric reset was lost: BLOCK_TIME reads %h", transfer_rdata[1]));
       if (transfer_rdata[2] != ID_VALUE)
         fail($sformatf("ID reads %h right after the fabric reset", transfer_rdata[2]));
-      if (transfer_rdata[3][VOID] || transfer_rdata[4] != 32'h0 || transfer_rdata[5] != 32'h0)
+      if (transfer_rdata[3][VOID] || transfer_rdata[3][CREDIT_STALL] || transfer_rdata[4] != 32'h0 || transfer_rdata[5] != 32'h0)
         fail($sformatf("after a fabric reset STATUS is %h, BLOCK_STEP %h, DUE_COUNT %h; sticky bits and registers must clear",
                        transfer_rdata[3], transfer_rdata[4], transfer_rdata[5]));
       stream_wait(6000);
@@ -2056,6 +2170,8 @@
       // Then a sweep start behind a full crossing
       expect_known = 12;
       command_into_full_crossing();
+
+      sticky_clears();
     endtask
 
     // ===================================================================
@@ -2176,6 +2292,14 @@
       lane_periodic(3, 9, 8, 0);
       sweep_wait(6000, 1'b1);
       lanes_always_ready();
+
+      // No cycle of this run held the stream between records, so none met
+      // the credit condition
+      read_status(status);
+      if (credit_holds + credit_free_holds != 0)
+        fail($sformatf("the stream waited %0d fabric cycles between records in a run meant never to wait", credit_holds + credit_free_holds));
+      if (status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL set in a run whose stream never waited between records (STATUS %h)", status));
     endtask
 
     // ===================================================================
@@ -2356,6 +2480,300 @@
       wait_written(4000);
       expect_known = address + 4 * 60;
       sweep_run();
+
+      // Credits: held with credits free, the exact cycle of a credit wait,
+      // then run out with clears
+      credit_free_hold();
+      credit_exact_cycle();
+      credit_burst(0, 1'b1);
+      sweep_run();
+    endtask
+
+    // ===================================================================
+    // Scoreboard credits
+    // ===================================================================
+
+    // Runs the scoreboard out of credits. With the core clock at 60 ns the
+    // drain, one 32-bit word per core cycle, takes at least 480 ns for a
+    // record that arrives in 160 ns, and the crossing still keeps up. The
+    // stream of 256 records is first held either because the credits have
+    // run out or because a full buffer has gone to the core side while
+    // the other one drains. In the second case the next 48 records into
+    // the other buffer use up the 96 credits before it is full, so the bit
+    // is set before the burst ends.
+    //
+    // With clears on, a STATUS_CLEAR of bit 8 and a STATUS read go out
+    // back to back while the burst lasts. A credit wait then lasts at
+    // least the 480 ns between two releases less one record, so some
+    // clear meets one. The set wins, and the read after it shows the bit.
+    task credit_burst(int first_address, bit clears);
+      logic [31:0] status;
+      real         nominal_period;
+      longint      holds_before;
+      int          clears_lost;
+      int          clears_kept;
+
+      wait_written(4000);
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
+      read_status(status);
+      if (status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL still set after its clear with the stream idle (STATUS %h)", status));
+
+      nominal_period    = bus.core_period;
+      bus.core_period   = 60.0;
+      holds_before      = credit_holds;
+      credit_burst_hold = -1.0;
+      clears_lost       = 0;
+      clears_kept       = 0;
+      queue_bank_range(first_address, 64, reg_block_time, 0);
+      while (!stream_idle()) begin
+        ahb_claim();
+        if (clears)
+          transfer_add(1'b1, REG_STATUS_CLEAR, 32'h100);
+        for (int transfer = 0; transfer < (clears ? 1 : MAX_TRANSFERS); transfer++)
+          transfer_add(1'b0, REG_STATUS, '0);
+        ahb_run();
+        if (clears && transfer_rdata[1][CREDIT_STALL])
+          clears_kept++;
+        else if (clears)
+          clears_lost++;
+      end
+      bus.core_period = nominal_period;
+      note($sformatf("credit burst: %0d fabric cycles waited between records with %0d first beats taken, the first at %0.1f ns",
+                     credit_holds - holds_before, SB_DEPTH, credit_burst_hold));
+      if (credit_holds == holds_before)
+        fail("the credit burst never waited between records with 96 first beats taken");
+
+      // Once the stream is idle no cycle can set the bit
+      if (clears) begin
+        note($sformatf("credit burst: %0d reads right after a clear showed CREDIT_STALL, %0d did not", clears_kept, clears_lost));
+        if (clears_kept == 0)
+          fail("no STATUS read right after a clear during the credit burst showed CREDIT_STALL, so a clear won over a credit wait");
+        ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
+        read_status(status);
+        if (status[CREDIT_STALL])
+          fail($sformatf("STATUS_CLEAR did not clear CREDIT_STALL after the credit burst (STATUS %h)", status));
+      end else begin
+        note($sformatf("credit burst: CREDIT_STALL first read 1 in the transfer whose address phase was at %0.1f ns", credit_first_set));
+        read_status(status);
+        if (!status[CREDIT_STALL])
+          fail($sformatf("CREDIT_STALL not set after a burst that ran out of credits (STATUS %h)", status));
+      end
+      wait_written(8000);
+    endtask
+
+    // The burst of credit_burst again, with each first beat offered only
+    // in a cycle where TREADY is already high, so that the stream never
+    // waits between records and the bit has no cycle in which to set.
+    // TREADY does not depend on TVALID, so this master cannot lock the
+    // port. The core clock stops once the stream has been held, has taken
+    // one record and is held again, as a returned credit lets it. No
+    // release can then cross, and a first beat offered next is held with
+    // the credits spent. The bit must set at the edge that ends that first
+    // cycle: the STATUS read whose data phase is that cycle reads 0, and
+    // the one whose address phase is that cycle reads 1. Were the stream
+    // held by a buffer slot or the crossing instead, the bit would stay 0
+    // and the check would fail, never pass.
+    task credit_exact_cycle();
+      logic [31:0] status;
+      real         nominal_period;
+      real         hold_time;
+      real         last_zero;
+      real         first_one;
+      real         tready_high;
+      int          mark_allocations;
+      longint      mark_edges;
+      longint      mark_beats;
+      int          stage;
+      int          quiet;
+      int          cycles;
+      bit          held;
+      bit          was_held;
+      bit          expected;
+
+      wait_written(4000);
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
+      read_status(status);
+      if (status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL still set after its clear with the stream idle (STATUS %h)", status));
+
+      // Climb with no wait between records
+      nominal_period   = bus.core_period;
+      bus.core_period  = 60.0;
+      first_beat_gated = 1'b1;
+      queue_bank_range(0, 64, reg_block_time, 0);
+      stage            = 0;
+      mark_allocations = 0;
+      was_held         = 1'b0;
+      cycles           = 0;
+      while (stage < 2 && cycles < 8000) begin
+        @(negedge bus.fabric_clk);
+        #2;
+        cycles++;
+        held = stream_active && stream_beat == 0 && !bus.s_axis_tvalid && !bus.s_axis_tready_now;
+        if (held && !was_held && credit_taken >= SB_DEPTH) begin
+          if (stage == 1 && allocations == mark_allocations + 1) begin
+            stage = 2;
+          end else begin
+            stage            = 1;
+            mark_allocations = allocations;
+          end
+        end
+        was_held = held;
+      end
+      if (stage < 2)
+        fail($sformatf("exact credit cycle: the stream never took one record between two holds with %0d first beats taken", SB_DEPTH));
+
+      // Core clock stopped for 10 us
+      bus.core_period = 20000.0;
+      quiet           = 0;
+      mark_edges      = core_edges;
+      while (quiet < 8 && cycles < 9000) begin
+        @(negedge bus.fabric_clk);
+        #2;
+        cycles++;
+        held = stream_active && stream_beat == 0 && !bus.s_axis_tvalid && !bus.s_axis_tready_now;
+        if (core_edges != mark_edges || !held) begin
+          quiet      = 0;
+          mark_edges = core_edges;
+        end else begin
+          quiet++;
+        end
+      end
+      if (quiet < 8)
+        fail("exact credit cycle: the stream was not held with the core clock stopped");
+
+      // First beat among STATUS reads
+      tready_log_time.delete();
+      tready_log_value.delete();
+      tready_log_on     = 1'b1;
+      mark_beats        = beats_accepted;
+      credit_burst_hold = -1.0;
+      fork
+        begin
+          ahb_claim();
+          for (int transfer = 0; transfer < MAX_TRANSFERS; transfer++)
+            transfer_add(1'b0, REG_STATUS, '0);
+          ahb_run();
+        end
+        begin
+          fabric_cycles(3);
+          first_beat_gated = 1'b0;
+        end
+      join
+      tready_log_on = 1'b0;
+      hold_time     = credit_burst_hold;
+
+      // Reads around the held cycle
+      last_zero = -1.0;
+      first_one = -1.0;
+      if (hold_time < 0.0)
+        fail($sformatf("exact credit cycle: the first beat offered with the core clock stopped was not held with %0d first beats taken", SB_DEPTH));
+      for (int transfer = 0; transfer < MAX_TRANSFERS && hold_time >= 0.0; transfer++) begin
+        expected = transfer_address_time[transfer] > hold_time - 0.5;
+        if (transfer_rdata[transfer][CREDIT_STALL] !== expected)
+          fail($sformatf("exact credit cycle: STATUS read with its address phase sampled at %0.1f ns reads %h, but the held cycle ends at %0.1f ns, so CREDIT_STALL must read %b",
+                         transfer_address_time[transfer], transfer_rdata[transfer], hold_time, expected));
+        if (!transfer_rdata[transfer][CREDIT_STALL])
+          last_zero = transfer_address_time[transfer];
+        else if (first_one < 0.0)
+          first_one = transfer_address_time[transfer];
+      end
+      if (hold_time >= 0.0 && (transfer_address_time[0] > hold_time - FABRIC_PERIOD + 0.5
+                               || transfer_address_time[MAX_TRANSFERS - 1] < hold_time - 0.5))
+        fail($sformatf("exact credit cycle: the STATUS reads from %0.1f to %0.1f ns do not cover the held cycle ending at %0.1f ns",
+                       transfer_address_time[0], transfer_address_time[MAX_TRANSFERS - 1], hold_time));
+
+      // Stop seen at the ports
+      if (core_edges != mark_edges)
+        fail("exact credit cycle: a core clock edge fell inside the check, so a release could have crossed");
+      if (beats_accepted != mark_beats)
+        fail("exact credit cycle: a beat was taken inside the check");
+      tready_high = -1.0;
+      for (int entry = 0; entry < tready_log_time.size(); entry++)
+        if (tready_log_value[entry] && tready_high < 0.0)
+          tready_high = tready_log_time[entry];
+      if (tready_high >= 0.0)
+        fail($sformatf("exact credit cycle: TREADY high at %0.1f ns inside the check", tready_high));
+      note($sformatf("exact credit cycle: held in the cycle ending at %0.1f ns, last STATUS read of 0 with its address phase at %0.1f ns, first read of 1 at %0.1f ns",
+                     hold_time, last_zero, first_one));
+
+      // Burst to its end
+      bus.core_period = 60.0;
+      stream_wait(20000);
+      bus.core_period = nominal_period;
+      wait_written(8000);
+      read_status(status);
+      if (!status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL lost after the exact credit cycle (STATUS %h)", status));
+    endtask
+
+    // The core clock at 1 us lets few items through the crossing, so the
+    // stream is held with at most twelve records in flight. Whatever holds
+    // TREADY low, the bit stays clear while credits are free.
+    task credit_free_hold();
+      logic [31:0] status;
+      real         nominal_period;
+      longint      holds_before;
+
+      wait_written(4000);
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
+      holds_before    = credit_free_holds;
+      nominal_period  = bus.core_period;
+      bus.core_period = 1000.0;
+      queue_bank_range(300, 3, reg_block_time, 0);
+      wait_beats(8 * 6);
+      fabric_cycles(40);
+      read_status(status);
+      bus.core_period = nominal_period;
+      if (credit_free_holds == holds_before)
+        fail("the stream was never held with the core clock at 1 us");
+      if (status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL set with at most 12 records in flight (STATUS %h)", status));
+      wait_written(4000);
+      read_status(status);
+      if (status[CREDIT_STALL])
+        fail($sformatf("CREDIT_STALL set by a stream held with credits free (STATUS %h)", status));
+    endtask
+
+    // The three sticky bits set together, then cleared (interface section
+    // 7.3): a write of 0 keeps each, and each clear leaves the others.
+    task sticky_clears();
+      logic [31:0] status;
+      logic [11:0] block_time;
+
+      block_time = reg_block_time;
+      credit_burst(0, 1'b0);
+      send_packet(particle_index(2, 30), random_record(block_time), 3, 2, 0, NO_BEAT, 0);
+      send_record(particle_index(3, 31), record_with(random_record(block_time), 4'd11, block_time), 0);
+      wait_written(2000);
+      sweep_run();
+      sticky_expect(3'b111, "with all three set");
+
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h0);
+      sticky_expect(3'b111, "after a write of 0 to STATUS_CLEAR");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'hFFFF_FECF);
+      sticky_expect(3'b111, "after STATUS_CLEAR with bits 4, 5 and 8 at 0");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h30);
+      sticky_expect(3'b100, "after STATUS_CLEAR of OVERDUE and VOID");
+
+      send_packet(particle_index(2, 30), random_record(block_time), 5, 4, 0, NO_BEAT, 0);
+      wait_written(2000);
+      sticky_expect(3'b110, "after a void record");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h100);
+      sticky_expect(3'b010, "after STATUS_CLEAR of CREDIT_STALL");
+      ahb_write_ok(REG_STATUS_CLEAR, 32'h20);
+      sticky_expect(3'b000, "after STATUS_CLEAR of VOID");
+      overdue_known_clear = 1'b1;
+    endtask
+
+    // Sticky bits in the order CREDIT_STALL, VOID, OVERDUE
+    task sticky_expect(logic [2:0] expected, string when);
+      logic [31:0] status;
+      read_status(status);
+      if ({status[CREDIT_STALL], status[VOID], status[OVERDUE]} != expected)
+        fail($sformatf("%s: STATUS %h, expected CREDIT_STALL %b, VOID %b and OVERDUE %b",
+                       when, status, expected[2], expected[1], expected[0]));
     endtask
 
     // ===================================================================
@@ -3736,6 +4154,8 @@
         default:           fail($sformatf("unknown test %s", test_name));
       endcase
       note($sformatf("%0d good and %0d void records accepted, %0d sweeps", good_records, void_records, sweep_number));
+      note($sformatf("%0d fabric cycles waited between records with %0d or more first beats taken, %0d with fewer",
+                     credit_holds, SB_DEPTH, credit_free_holds));
       if (ahb_wait_states > 0)
         note($sformatf("%0d AHB wait states in all", ahb_wait_states));
       finish_run();
diff -ruN a/tb/jpm_tb_if.sv b/tb/jpm_tb_if.sv
--- a/tb/jpm_tb_if.sv	2026-12-23 00:51:59.288950697 +0000
+++ b/tb/jpm_tb_if.sv	2026-12-23 00:52:13.416429147 +0000
@@ -49,6 +49,7 @@
   logic         s_axis_tlast  = 1'b0;
   logic         s_axis_tvalid = 1'b0;
   logic         s_axis_tready;
+  logic         s_axis_tready_now;
 
   // ===================================================================
   // AHB-Lite
diff -ruN a/tb/jpm_tb_internal.sv b/tb/jpm_tb_internal.sv
--- a/tb/jpm_tb_internal.sv	2026-12-23 00:51:59.289003185 +0000
+++ b/tb/jpm_tb_internal.sv	2026-12-23 00:51:59.312179136 +0000
@@ -105,6 +105,45 @@
   end
 
   // ===================================================================
+  // Credit stall flag, cycle by cycle
+  // ===================================================================
+
+  // The flag is followed from the ingest's own framing flag and credit
+  // count. It is set at the edge that ends a cycle in which the stream
+  // waits between records with no free credit, and cleared at the edge
+  // that ends the data phase of a STATUS_CLEAR write of bit 8 unless a
+  // wait ends there too. Every STATUS read must show the value that the
+  // flag took at the edge of its address phase.
+  bit credit_stall_expected = 1'b0;
+  bit status_read_phase     = 1'b0;
+  bit status_clear_phase    = 1'b0;
+  bit credit_stall_reported = 1'b0;
+
+  always @(posedge dut.fabric_root_clk or negedge dut.fabric_rst_n) begin
+    if (!dut.fabric_rst_n) begin
+      credit_stall_expected = 1'b0;
+      status_read_phase     = 1'b0;
+      status_clear_phase    = 1'b0;
+    end else begin
+      if (started && status_read_phase && dut.ahb_hreadyout && dut.ahb_hrdata[8] !== credit_stall_expected && !credit_stall_reported) begin
+        fail($sformatf("STATUS reads %h, CREDIT_STALL %b expected from the ingest's framing flag and credit count",
+                       dut.ahb_hrdata, credit_stall_expected));
+        credit_stall_reported = 1'b1;
+      end
+
+      if (!dut.u_ingest.framing && dut.s_axis_tvalid && !dut.u_ingest.credit_free)
+        credit_stall_expected = 1'b1;
+      else if (status_clear_phase && dut.ahb_hreadyout && dut.ahb_hwdata[8])
+        credit_stall_expected = 1'b0;
+
+      if (dut.ahb_hreadyout) begin
+        status_read_phase  = dut.ahb_hsel && dut.ahb_htrans[1] && !dut.ahb_hwrite && dut.ahb_haddr[11:2] == 10'h002;
+        status_clear_phase = dut.ahb_hsel && dut.ahb_htrans[1] && dut.ahb_hwrite && dut.ahb_haddr[11:2] == 10'h003;
+      end
+    end
+  end
+
+  // ===================================================================
   // Branch clocks in the idle window
   // ===================================================================
 
