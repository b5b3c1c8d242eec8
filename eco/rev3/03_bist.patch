diff -ruN a/tests/bist/jpm_bist_pkg.sv b/tests/bist/jpm_bist_pkg.sv
--- a/tests/bist/jpm_bist_pkg.sv	2026-12-23 08:06:10.571475195 +0000
+++ b/tests/bist/jpm_bist_pkg.sv	2026-12-23 08:06:12.921316137 +0000
@@ -99,4 +99,16 @@
     return fault_bit == bit_index;
   endfunction
 
+  // Macro named by +bist_fault: -1 without one, -2 for an unknown name
+  function automatic int fault_macro();
+    string name;
+    if (!$value$plusargs("bist_fault=%s", name))
+      return -1;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      if (macro_name(macro) == name)
+        return macro;
+    end
+    return -2;
+  endfunction
+
 endpackage
diff -ruN a/tests/bist/jpm_bist_tb.sv b/tests/bist/jpm_bist_tb.sv
--- a/tests/bist/jpm_bist_tb.sv	2026-12-23 08:06:10.571619696 +0000
+++ b/tests/bist/jpm_bist_tb.sv	2026-12-23 08:07:00.460975967 +0000
@@ -39,18 +39,23 @@
   localparam real         WATCHDOG_NS     = 1.0e6;
   localparam int          BIST_CYCLES     = 11 * WORDS;
 
-  localparam logic [11:0] REG_ID          = 12'h000;
-  localparam logic [11:0] REG_COMMAND     = 12'h004;
-  localparam logic [11:0] REG_STATUS      = 12'h008;
-  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;
+  localparam logic [11:0] REG_ID           = 12'h000;
+  localparam logic [11:0] REG_COMMAND      = 12'h004;
+  localparam logic [11:0] REG_STATUS       = 12'h008;
+  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00C;
+  localparam logic [11:0] REG_BIST_RESULT  = 12'h01C;
 
-  localparam logic [31:0] BIST_START      = 32'h0000_0002;
+  localparam logic [31:0] BIST_START       = 32'h0000_0002;
+  localparam logic [31:0] CLEAR_BIST_DONE  = 32'h0000_0004;
 
   localparam int BIST_BUSY  = 1;
   localparam int BIST_DONE  = 2;
   localparam int BIST_FAIL  = 3;
   localparam int CORE_RESET = 6;
 
+  // STATUS bits that a clear of BIST_DONE leaves
+  localparam logic [31:0] CLEAR_KEEPS = ~((32'd1 << BIST_DONE) | (32'd1 << BIST_FAIL));
+
   // ===================================================================
   // Clocks and design
   // ===================================================================
@@ -164,10 +169,13 @@
 
   logic [31:0] status;
   logic [31:0] result;
+  logic [31:0] cleared_status;
+  logic [31:0] cleared_result;
   logic [31:0] expected_id = 'x;
   real         started;
   int          cycles;
   int          passed;
+  int          fault;
 
   // A macro passes when its bit of BIST_RESULT is 0, its bank engine's
   // flag agrees, and its BIST port saw the whole March C-.
@@ -198,6 +206,9 @@
   initial begin
     if (!$value$plusargs("expected_id=%h", expected_id))
       fail("the ID value +expected_id is not given");
+    fault = fault_macro();
+    if (fault == -2)
+      fail("+bist_fault names no macro");
 
     // Reset, fabric released first
     repeat (6) @(posedge fabric_clk);
@@ -236,6 +247,9 @@
     cycles = $rtoi(($realtime - started) / CORE_PERIOD);
     if (status[BIST_BUSY])
       fail($sformatf("BIST still busy after %0d core cycles", cycles));
+
+    // Result, from one more read once BIST_BUSY is 0
+    ahb_read(REG_STATUS, status);
     if (!status[BIST_DONE])
       fail($sformatf("STATUS %h at the end, without BIST_DONE", status));
     ahb_read(REG_BIST_RESULT, result);
@@ -243,6 +257,23 @@
       fail($sformatf("BIST_RESULT %h sets bits above 17", result));
     if (status[BIST_FAIL] !== (result[17:0] != '0))
       fail($sformatf("STATUS.BIST_FAIL %0d disagrees with BIST_RESULT %h", status[BIST_FAIL], result));
+    if (fault >= 0 && result[fault] !== 1'b1)
+      fail($sformatf("BIST_RESULT %h without the bit of the faulty %s", result, macro_name(fault)));
+
+    // Acknowledge with bit 2 alone
+    host.ahb_transfer(1'b1, REG_STATUS_CLEAR, CLEAR_BIST_DONE);
+    if (host.ahb_error)
+      fail("STATUS_CLEAR answered ERROR");
+    ahb_read(REG_STATUS, cleared_status);
+    ahb_read(REG_BIST_RESULT, cleared_result);
+    if (cleared_status[BIST_DONE] !== 1'b0)
+      fail($sformatf("after the clear: STATUS %h with BIST_DONE", cleared_status));
+    if (cleared_status[BIST_FAIL] !== 1'b0)
+      fail($sformatf("after the clear: STATUS %h with BIST_FAIL", cleared_status));
+    if ((cleared_status & CLEAR_KEEPS) !== (status & CLEAR_KEEPS))
+      fail($sformatf("after the clear: STATUS %h, not %h in its other bits", cleared_status, status & CLEAR_KEEPS));
+    if (cleared_result !== result)
+      fail($sformatf("after the clear: BIST_RESULT %h, not %h as before", cleared_result, result));
 
     // Verdict of each macro
     passed = 0;
@@ -250,6 +281,9 @@
       passed += int'(macro_verdict(macro));
     $display("FIGURE bist_cycles %0d", cycles);
     $display("FIGURE bist_result 0x%05h", result[17:0]);
+    $display("FIGURE bist_status 0x%03h", status[8:0]);
+    $display("FIGURE bist_clear_status 0x%03h", cleared_status[8:0]);
+    $display("FIGURE bist_clear_result 0x%05h", cleared_result[17:0]);
     $display("FIGURE bist_macros_passed %0d", passed);
     if (errors == 0 && passed == MACROS)
       $display("BIST PASS");
