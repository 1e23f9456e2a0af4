--- a/constraints/clarinet_srs_func.sdc
+++ b/constraints/clarinet_srs_func.sdc
@@ -19,7 +19,8 @@
 # Compute clock
 # ------------------------------------------------------------------------------
 
-set clk_period [expr {$::scan_shift ? 10000 : 941}]
+# The 1.2 GHz grade: 833 ps at SS.
+set clk_period [expr {$::scan_shift ? 10000 : 833}]
 
 create_clock -name clk -period $clk_period [get_ports clk]
 
--- a/design.json
+++ b/design.json
@@ -32,8 +32,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.941,
-      "target_ns": 0.941
+      "period_ns": 0.833,
+      "target_ns": 0.833
     },
     {
       "port": "ring_clk",
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -67,10 +67,10 @@
   // Clocks
   // ===========================================================================
 
-  // 941 ps as 470 ps high and 471 ps low
+  // 833 ps as 416 ps high and 417 ps low
   always begin
-    #0.471 clk = 1'b1;
-    #0.470 clk = 1'b0;
+    #0.417 clk = 1'b1;
+    #0.416 clk = 1'b0;
   end
 
   always begin
