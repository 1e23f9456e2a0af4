--- a/constraints/clarinet_srs_func.sdc
+++ b/constraints/clarinet_srs_func.sdc
@@ -55,7 +55,7 @@
 set_timing_derate -late  1.05 -net_delay
 
 # The SRAM models come with a typical view only.
-foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
+foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
   set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
   set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
 }
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
     "rtl/srs_sync.sv",
     "rtl/srs_reset_sync.sv",
     "rtl/srs_clock_gate.sv",
-    "rtl/srs_sram_256x128.sv",
+    "rtl/compact/srs_sram_256x128.sv",
     "rtl/srs_sram_256x32.sv",
     "rtl/srs_regfile_32x46.sv",
     "rtl/srs_accum.sv",
@@ -82,7 +82,7 @@
   "spec": "doc/specification.rst",
   "model": "model/srs_model.py",
   "macros": [
-    "fakeram_256x128",
+    "fakeram_256x64",
     "fakeram7_256x32",
     "fakeregfile_32x46"
   ],
--- a/scripts/check_fourstate.py
+++ b/scripts/check_fourstate.py
@@ -25,7 +25,7 @@
     """The design's RTL files in their listed order, taken from folder."""
     with open("design.json") as handle:
         files = json.load(handle)["files"]
-    return [os.path.join(folder, os.path.basename(path)) for path in files]
+    return [os.path.join(folder, os.path.relpath(path, "rtl")) for path in files]
 
 
 def simulate(label, sources, args, models):
