diff -ruN a/rtl/jpm_ahb_regs.sv b/rtl/jpm_ahb_regs.sv
--- a/rtl/jpm_ahb_regs.sv	2026-12-23 00:08:18.785837819 +0000
+++ b/rtl/jpm_ahb_regs.sv	2026-12-23 00:08:37.151564372 +0000
@@ -33,6 +33,7 @@
   input  logic        fabric_core_flush_n,
   input  logic        wb_empty,
   input  logic        void_event,
+  input  logic        credit_wait,
   output logic        stream_hold,
   output logic        command_hold,
 
@@ -60,7 +61,7 @@
   localparam logic [9:0]  ADDR_BIST_RESULT  = 10'h007;
   localparam logic [9:0]  ADDR_SWEEP_CYCLES = 10'h008;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4A50_4D01;
+  localparam logic [31:0] ID_VALUE          = 32'h4A50_4D02;
   localparam logic [3:0]  STEP_MAX          = 4'd10;
 
   // ===================================================================
@@ -293,15 +294,17 @@
   logic status_clear;
   logic overdue_sticky;
   logic void_sticky;
+  logic credit_stall_sticky;
   logic bist_done;
 
   assign status_clear = write_strobe & (data_addr == ADDR_STATUS_CLEAR);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      overdue_sticky <= 1'b0;
-      void_sticky    <= 1'b0;
-      bist_done      <= 1'b0;
+      overdue_sticky      <= 1'b0;
+      void_sticky         <= 1'b0;
+      credit_stall_sticky <= 1'b0;
+      bist_done           <= 1'b0;
     end else begin
       if (sweep_finished & sweep_overdue) begin
         overdue_sticky <= 1'b1;
@@ -315,6 +318,12 @@
         void_sticky <= 1'b0;
       end
 
+      if (credit_wait) begin
+        credit_stall_sticky <= 1'b1;
+      end else if (status_clear & ahb_hwdata[8]) begin
+        credit_stall_sticky <= 1'b0;
+      end
+
       if (bist_accept) begin
         bist_done <= 1'b0;
       end else if (bist_finished) begin
@@ -370,15 +379,15 @@
   // Read data
   // ===================================================================
 
-  logic [7:0]  status;
+  logic [8:0]  status;
   logic [31:0] read_data;
 
-  assign status = {wb_empty, core_reset, void_sticky, overdue_sticky, bist_done & (|bist_result), bist_done, bist_busy, sweep_busy};
+  assign status = {credit_stall_sticky, wb_empty, core_reset, void_sticky, overdue_sticky, bist_done & (|bist_result), bist_done, bist_busy, sweep_busy};
 
   always_comb begin
     case (data_addr)
       ADDR_ID:           read_data = ID_VALUE;
-      ADDR_STATUS:       read_data = {24'd0, status};
+      ADDR_STATUS:       read_data = {23'd0, status};
       ADDR_BLOCK_TIME:   read_data = {20'd0, block_time};
       ADDR_BLOCK_STEP:   read_data = {28'd0, block_step};
       ADDR_DUE_COUNT:    read_data = {20'd0, due_count};
@@ -390,4 +399,23 @@
 
   assign ahb_hrdata = (data_valid & ~data_write) ? read_data : 32'd0;
 
+  // ===================================================================
+  // Assertions
+  // ===================================================================
+
+  // A random start leaves the state undefined until the first reset,
+  // so the checks wait for one.
+  logic reset_seen = 1'b0;
+
+  always_latch begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A fabric reset shorter than a cycle clears the flag between two
+  // edges without being sampled. The settling flag, which it sets,
+  // excuses that edge.
+  a_stall_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(credit_wait) || credit_stall_sticky || fabric_reset_settling);
+
 endmodule
diff -ruN a/rtl/jpm_axis_ingest.sv b/rtl/jpm_axis_ingest.sv
--- a/rtl/jpm_axis_ingest.sv	2026-12-23 00:08:18.785944719 +0000
+++ b/rtl/jpm_axis_ingest.sv	2026-12-23 00:13:50.460525325 +0000
@@ -22,6 +22,7 @@
   input  logic                    command_hold,
   output logic                    wb_empty,
   output logic                    void_event,
+  output logic                    credit_wait,
 
   // Crossing
   output logic                    record_alloc,
@@ -229,6 +230,10 @@
 
   assign wb_empty = ~framing & (fill_count == 7'd0) & (&fabric_owns) & (credits_used == '0);
 
+  // A credit counts as free here only once its release has crossed from
+  // the core side, not at the bank write.
+  assign credit_wait = ~framing & s_axis_tvalid & ~credit_free;
+
   // ===================================================================
   // Assertions
   // ===================================================================
@@ -246,5 +251,6 @@
 
   a_slot_on_first: assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !first_beat || (slot_free & credit_free));
   a_write_owned:   assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !write_now || fabric_owns[fill_select]);
+  a_wait_held:     assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !credit_wait || !s_axis_tready);
 
 endmodule
diff -ruN a/rtl/jpm_top.sv b/rtl/jpm_top.sv
--- a/rtl/jpm_top.sv	2026-12-23 00:08:18.787373455 +0000
+++ b/rtl/jpm_top.sv	2026-12-23 00:08:30.923621408 +0000
@@ -131,6 +131,7 @@
   logic        command_taken;
   logic        wb_empty;
   logic        void_event;
+  logic        credit_wait;
   logic        stream_hold;
   logic        command_hold;
   logic        sweep_active;
@@ -163,6 +164,7 @@
     .fabric_core_flush_n  (fabric_core_flush_n),
     .wb_empty             (wb_empty),
     .void_event           (void_event),
+    .credit_wait          (credit_wait),
     .stream_hold          (stream_hold),
     .command_hold         (command_hold),
     .fabric_core_status_n (fabric_core_status_n),
@@ -207,6 +209,7 @@
     .command_hold    (command_hold),
     .wb_empty        (wb_empty),
     .void_event      (void_event),
+    .credit_wait     (credit_wait),
     .record_alloc    (record_alloc),
     .record_index    (record_index),
     .record_close    (record_close),
