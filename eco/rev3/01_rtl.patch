diff -ruN a/rtl/jpm_ahb_regs.sv b/rtl/jpm_ahb_regs.sv
--- a/rtl/jpm_ahb_regs.sv	2026-12-23 07:59:54.502959578 +0000
+++ b/rtl/jpm_ahb_regs.sv	2026-12-23 07:59:59.809459302 +0000
@@ -61,7 +61,7 @@
   localparam logic [9:0]  ADDR_BIST_RESULT  = 10'h007;
   localparam logic [9:0]  ADDR_SWEEP_CYCLES = 10'h008;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4A50_4D02;
+  localparam logic [31:0] ID_VALUE          = 32'h4A50_4D03;
   localparam logic [3:0]  STEP_MAX          = 4'd10;
 
   // ===================================================================
@@ -328,6 +328,8 @@
         bist_done <= 1'b0;
       end else if (bist_finished) begin
         bist_done <= 1'b1;
+      end else if (status_clear & ahb_hwdata[2]) begin
+        bist_done <= 1'b0;
       end
     end
   end
@@ -418,4 +420,7 @@
   // excuses that edge.
   a_stall_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(credit_wait) || credit_stall_sticky || fabric_reset_settling);
 
+  // The end of a BIST run sets BIST_DONE even in the cycle of a clear
+  a_done_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(bist_finished) || bist_done || fabric_reset_settling);
+
 endmodule
