diff -ruN a/tests/fourstate/kb_fourstate_tb.sv b/tests/fourstate/kb_fourstate_tb.sv
--- a/tests/fourstate/kb_fourstate_tb.sv
+++ b/tests/fourstate/kb_fourstate_tb.sv
@@ -161,9 +161,10 @@
     join
 
     // top registers, then both bus ends
-    read_check(16'h8000, 32'h4B42_0100 + CFG_DATA_BITS'(LANES));
+    read_check(16'h8000, 32'h4B42_0110 + CFG_DATA_BITS'(LANES));
     read_check(16'h8001, 32'h0);
     read_check(16'h0000, 32'h0);
+    read_check(16'h0003, 32'h0);
     read_check(16'h7001, 32'h0);
 
     repeat (TAIL_CORE_CYCLES) @(posedge clk);
@@ -171,7 +172,7 @@
 
     if (!started_unknown)
       fail("key_valid was known before the resets, so the flops did not start unknown");
-    if (core_checks == 0 || reg_checks == 0 || reads_done != 4)
+    if (core_checks == 0 || reg_checks == 0 || reads_done != 5)
       fail($sformatf("the run was incomplete: %0d core cycles, %0d reg_clk cycles and %0d reads checked",
                      core_checks, reg_checks, reads_done));
     if (errors == 0) begin
