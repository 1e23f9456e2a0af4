diff --git a/scripts/check_clock.tcl b/scripts/check_clock.tcl
index 6aeb90c..45769a1 100644
--- a/scripts/check_clock.tcl
+++ b/scripts/check_clock.tcl
@@ -152,6 +152,14 @@ foreach pin [all_registers -clock_pins] {
   }
 }
 set all_clock_pins [expr {$all_clock_pins - $tied_pins}]
+set used_pins 0
+foreach clock {clk ring_clk} {
+  foreach pin [all_registers -clock $clock -clock_pins] {
+    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
+      incr used_pins
+    }
+  }
+}
 if {$clocked_pins < $all_clock_pins} {
   fail "[expr {$all_clock_pins - $clocked_pins}] register clock pins reached by no clock"
 }
@@ -204,8 +212,8 @@ foreach entry $arrivals {
     incr over
   }
 }
-set figure [format "max %.1f ps, min %.1f ps over %d flop and %d macro clock pins (limit %.0f ps, %s), %d spare flops with a tied clock left out" \
-  $latest $earliest $flops $macros $limit_ps $source $tied_pins]
+set figure [format "max %.1f ps, min %.1f ps over %d flop and %d macro clock pins (limit %.0f ps, %s), %d used spare flops on clk and ring_clk, %d unused spare flops with a tied clock left out" \
+  $latest $earliest $flops $macros $limit_ps $source $used_pins $tied_pins]
 if {$over} {
   puts "check-clock: FAIL $figure; $over pins over the limit"
   exit 1
diff --git a/scripts/check_gating.py b/scripts/check_gating.py
index c975327..d152802 100644
--- a/scripts/check_gating.py
+++ b/scripts/check_gating.py
@@ -54,6 +54,7 @@ def main():
     sources = collections.Counter()
     ungated = collections.Counter()
     spares = 0
+    used = 0
     for name, (cell_name, pins) in sorted(netlist.instances.items()):
         cell = cells.get(cell_name)
         if cell is None or cell.flop is None:
@@ -64,6 +65,8 @@ def main():
         if name.startswith("spare_") and kind == "logic" and netlist.instances[source][0].startswith("TIE"):
             spares += 1
             continue
+        if name.startswith("spare_"):
+            used += 1
         sources[kind] += 1
         if kind != "gate":
             ungated["%s %s" % (kind, source)] += 1
@@ -77,8 +80,8 @@ def main():
                 if cells.get(cell_name) is not None and cells[cell_name].clock_gate)
     for source, count in ungated.most_common(8):
         print("  %6d flops clocked from %s" % (count, source))
-    figure = "%.1f%% of %d flops behind %d clock gates (limit %.1f%%), %d spare flops with a tied clock left out" % (
-        share, flops, gates, minimum, spares)
+    figure = "%.1f%% of %d flops behind %d clock gates (limit %.1f%%), %d used spare flops among them, " \
+        "%d unused spare flops with a tied clock left out" % (share, flops, gates, minimum, used, spares)
     if sources["undriven"] or sources["loop"]:
         print("check-gating: FAIL %s; %d clock pins undriven or looped"
               % (figure, sources["undriven"] + sources["loop"]))
diff --git a/scripts/check_scan.py b/scripts/check_scan.py
index b91aa3f..1d6a2ab 100644
--- a/scripts/check_scan.py
+++ b/scripts/check_scan.py
@@ -202,9 +202,11 @@ def main():
         bad.append("simulation exit %s, see %s" % (status, log_path))
 
     total = len(stitched)
+    used = sum(1 for name in stitched if name.startswith(args.spares))
     lengths = [len(flops_of_chain) for flops_of_chain, _ in chains]
-    figure = "%d flops in %d chains of %d to %d, %d spare flops with tied inputs left out" % (
-        total, CHAINS, min(lengths), max(lengths), len(spares))
+    figure = "%d flops in %d chains of %d to %d, %d used spare flops among them, " \
+        "%d unused spare flops with tied inputs left out" % (
+            total, CHAINS, min(lengths), max(lengths), used, len(spares))
     if bad:
         print("check-scan: FAIL %s; %s" % (figure, "; ".join(bad)))
         return 1
diff --git a/tools/mutant_traces.txt b/tools/mutant_traces.txt
index 2c07b19..8fd724c 100644
--- a/tools/mutant_traces.txt
+++ b/tools/mutant_traces.txt
@@ -18,9 +18,9 @@ trace mutant_26 26
 
 # Crossing faults that the reset sweeps must catch
 # catch NAME TEST: the bench run +test=TEST must fail on the edited RTL
-edit shadow_cleared_early rtl/srs_ring.sv   52  "ring_reset & reset_delay[1]" "ring_reset"
-edit snapshot_unsettled   rtl/srs_config.sv 246 "~snap_ack & settled"         "~snap_ack"
-edit bseq_ack_unwritten   rtl/srs_config.sv 314 "bseq_ack <= 1'b0;"           "bseq_ack <= bseq_req;"
+edit shadow_cleared_early rtl/srs_ring.sv   53  "ring_reset & reset_delay[1]" "ring_reset"
+edit snapshot_unsettled   rtl/srs_config.sv 258 "~snap_ack & settled"         "~snap_ack"
+edit bseq_ack_unwritten   rtl/srs_config.sv 326 "bseq_ack <= 1'b0;"           "bseq_ack <= bseq_req;"
 
 catch shadow_cleared_early reset_ring
 catch snapshot_unsettled   reset_compute
