diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3bad5e5..5f56f5f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -327,8 +327,8 @@ class Scenario:
             return self.expected_index[key]
         start = len(self.expected)
         for report in reports:
-            for index, (data, mask) in enumerate(report.beats):
-                self.expected.append((data, mask, index == len(report.beats) - 1))
+            for index, data in enumerate(report.beats):
+                self.expected.append((data, index == len(report.beats) - 1))
         self.expected_index[key] = (start, len(self.expected) - start)
         return self.expected_index[key]
 
@@ -396,8 +396,8 @@ class Scenario:
                 handle.write("%018x\n" % ((int(tlast) << 68) | (tuser << 64) | data))
         with open(os.path.join(folder, "expected.hex"), "w") as handle:
             handle.write(header)
-            for data, mask, last in self.expected:
-                handle.write("%034x\n" % ((int(last) << 128) | (mask << 64) | data))
+            for data, last in self.expected:
+                handle.write("%017x\n" % ((int(last) << 64) | data))
         assert len(self.ops) < 32768 and len(self.stimulus) < 65536 and len(self.expected) < 16384
         assert self.block.accumulator_saturations == 0
         print("%-14s %6d steps %6d beats in %6d beats out  peak sum %.4f of 2^40" % (
@@ -1319,6 +1319,41 @@ def sweep(s, kind, anchor, probe, spans, note):
     return run
 
 
+# -----------------------------------------------------------------------------
+# History clear
+# -----------------------------------------------------------------------------
+
+def cleared_hops(s, kind, gaps_ps):
+    """Reports whose hops were last written before a compute reset read them
+    as zeros. Hops 0 and 1 of ports 40 to 63 are written first, at addresses
+    that a clear cut short early does not reach. A second reset then starts
+    gap_ps after a ring edge that follows the end of the first, while the
+    clear runs. A ring reset alone keeps the words."""
+    ports = s.rng.sample(range(40, 64), 12)
+    config = comb_config(PROBE_COMB, ports, [3] * 12)
+    for gap in gaps_ps:
+        s.commit(config)
+        for hop in (0, 1):
+            s.send(channel_region(s.rng, s.block.base_sequence, hop))
+        s.drain()
+
+        # two resets, the second close behind the first
+        for delay in (2100, gap):
+            s.reset(kind, delay)
+            if kind & RESET_RING:
+                s.block.ring_reset()
+            if kind & RESET_COMPUTE:
+                s.block.compute_reset()
+
+        # hop 2 alone, then hops 0 and 2
+        s.commit(config)
+        s.send(channel_region(s.rng, s.block.base_sequence, 2))
+        s.drain()
+        for hop in (0, 2):
+            s.send(channel_region(s.rng, s.block.base_sequence, hop))
+        s.drain()
+
+
 def finish(s, config):
     s.commit(config)
     s.send(channel_region(s.rng, s.block.base_sequence, 0))
@@ -1367,6 +1402,10 @@ def run_reset_ring():
     s.note(7)
     for shift in range(BEHIND_COMMIT_SHIFTS):
         run.commit(BEHIND_COMMIT_RESET_RING, shift)
+
+    # history words kept through ring resets
+    s.note(8)
+    cleared_hops(s, RESET_RING, (1000,))
     return finish(s, config)
 
 
@@ -1413,6 +1452,10 @@ def run_reset_compute():
             run.datapath(first)
     for first in range(REPORT_READ - 3, REPORT_READ + 12):
         run.datapath(first)
+
+    # a second reset early, halfway and late in the history clear
+    s.note(8)
+    cleared_hops(s, RESET_COMPUTE, (1000, 120000, 225000))
     return finish(s, config)
 
 
@@ -1492,6 +1535,10 @@ def run_reset_both():
     spans = (clk_span(COMMIT_SIDE_CLK), clk_span(SNAPSHOT_SIDE_CLK), clk_span(BSEQ_SIDE_CLK),
              clk_span(BEHIND_BSEQ_SIDE_CLK))
     sweep(s, RESET_BOTH, ANCHOR_CLK, probe_region, spans, 8)
+
+    # both pins again while the history clear runs
+    s.note(12)
+    cleared_hops(s, RESET_BOTH, (1000, 100000))
     return finish(s, config)
 
 
diff --git a/model/srs_model.py b/model/srs_model.py
index 7019980..b3547a4 100644
--- a/model/srs_model.py
+++ b/model/srs_model.py
@@ -299,6 +299,10 @@ def history_word(sums, saturated, sb_shift, wb_shift):
     return subbands, sat_unsigned(wide, 32), flag
 
 
+# A compute reset clears every history word to zero.
+CLEARED_WORD = ([0] * BINS, 0)
+
+
 def report_length(hops):
     return 2 + (3 * hops + 1) // 2
 
@@ -329,7 +333,6 @@ class Block:
         self.snapshot_values = [0, 0, 0, 0]
         self.snapshot_known = True
         self.base_sequence = [None] * 256
-        self.history = [[None] * 256 for _ in range(3)]
         self.reports = []
         self.accumulator_saturations = 0
         self.max_accumulator = 0
@@ -349,11 +352,10 @@ class Block:
         self.drop_regions = 0
         self.regions_read = 0
         self.reports_sent = 0
+        self.history = [[CLEARED_WORD] * 256 for _ in range(3)]
 
     def compute_reset(self):
-        """History words are kept but count as undefined from now on."""
         self.clear_compute()
-        self.history = [[None] * 256 for _ in range(3)]
 
     def ring_reset(self):
         self.shadow = Config()
@@ -543,36 +545,22 @@ class Block:
             self.reports_sent = min(self.reports_sent + 1, 0xFFFF)
 
     def build_report(self, port, count):
-        """Report beats as (data, mask); mask bits are 1 where data is defined."""
+        """Report beats as 64-bit words, header first and trailer last."""
         header = port | (count << 8) | (int(self.incomplete[port]) << 16) \
             | (int(self.saturation[port]) << 17)
         string = 0
-        string_mask = 0
         total = 0
-        total_known = True
         for hop in range(count):
-            word = self.history[hop // 4][4 * port + hop % 4]
-            if word is None:
-                total_known = False
-                continue
-            subbands, wide = word
+            subbands, wide = self.history[hop // 4][4 * port + hop % 4]
             for b in range(BINS):
-                offset = 96 * hop + 24 * b
-                string |= subbands[b] << offset
-                string_mask |= 0xFFFFFF << offset
+                string |= subbands[b] << (96 * hop + 24 * b)
             total += wide
         data_beats = (3 * count + 1) // 2
         full = (1 << 64) - 1
-        beats = [(header, full)]
+        beats = [header]
         for d in range(data_beats):
-            field = (string >> (64 * d)) & full
-            known = (string_mask >> (64 * d)) & full
-            end = 96 * count - 64 * d
-            if end < 64:
-                known |= full ^ ((1 << end) - 1)
-            beats.append((field, known))
-        trailer = sat_unsigned(total, 32)
-        beats.append((trailer if total_known else 0, full if total_known else full ^ 0xFFFFFFFF))
+            beats.append((string >> (64 * d)) & full)
+        beats.append(sat_unsigned(total, 32))
         return Report(port, beats)
 
 
diff --git a/model/test_model.py b/model/test_model.py
index a25b8d0..fab3935 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -64,7 +64,7 @@ def check_report_length(hops, built_hops):
 def check_report_format(subbands, wide, expected_beats):
     block = Block()
     block.history[0][4 * 9] = (subbands, wide)
-    beats = [data for data, _ in block.build_report(9, 1).beats]
+    beats = block.build_report(9, 1).beats
     assert beats == expected_beats, "beats %s" % [hex(b) for b in beats]
 
 
@@ -102,10 +102,25 @@ def check_hop_tracking(hops, remap_between, expected_incomplete):
         block.shadow.port_map[1] = 0x40 | 7
         block.apply_commit()
     block.history_write(block.active, 7, hops[1], word, set())
-    header = block.reports[-1].beats[0][0]
+    header = block.reports[-1].beats[0]
     assert (header >> 16) & 1 == expected_incomplete, "header %#x" % header
 
 
+def check_history_clear(reset_between, expected_beats):
+    block = Block()
+    block.shadow.port_map[0] = 0x40 | 45
+    block.shadow.hop_count[45] = 3
+    block.apply_commit()
+    block.history_write(block.active, 45, 0, ([11, 12, 13, 14], 50, False), set())
+    block.history_write(block.active, 45, 1, ([21, 22, 23, 24], 90, False), set())
+    if reset_between:
+        block.compute_reset()
+        block.apply_commit()
+    block.history_write(block.active, 45, 2, ([1, 2, 3, 4], 10, False), set())
+    beats = block.reports[-1].beats
+    assert beats == expected_beats, "beats %s" % [hex(b) for b in beats]
+
+
 # =============================================================================
 # Inputs
 # =============================================================================
@@ -143,6 +158,8 @@ def good_inputs():
         "history_saturation": ([1 << 30, 5, 6, 7], 6, 2,
                                ([(1 << 24) - 1, 0, 0, 0], (1 << 28) + 4, True)),
         "hop_tracking": ((0, 1), True, 1),
+        "history_clear": (True, [45 | 3 << 8 | 1 << 16, 0, 0, 0, 1 << 0 | 2 << 24 | 3 << 48,
+                                 4 << 8, 10]),
     }
 
 
@@ -158,6 +175,8 @@ WRONG = {
     "history_saturation": ([1 << 30, 5, 6, 7], 6, 2,
                            ([(1 << 24) - 1, 0, 0, 0], (1 << 28) + 4, False)),
     "hop_tracking": ((0, 1), False, 1),
+    "history_clear": (False, [45 | 3 << 8 | 1 << 16, 0, 0, 0, 1 << 0 | 2 << 24 | 3 << 48,
+                              4 << 8, 10]),
 }
 
 
@@ -181,6 +200,8 @@ def run_check(name, value):
         check_history_saturation(*value)
     elif name == "hop_tracking":
         check_hop_tracking(*value)
+    elif name == "history_clear":
+        check_history_clear(*value)
     return None
 
 
diff --git a/scripts/check_fourstate.py b/scripts/check_fourstate.py
index 088aba9..4c80bde 100644
--- a/scripts/check_fourstate.py
+++ b/scripts/check_fourstate.py
@@ -1,10 +1,11 @@
 #!/usr/bin/env python3
 # =============================================================================
 # check_fourstate.py
-# Control outputs known after reset, on netlists
+# Outputs known after reset, on RTL and netlists
 # =============================================================================
 
 import argparse
+import json
 import os
 import re
 import sys
@@ -17,34 +18,49 @@ MACRO_MODELS = ["tb/macros/fakeram_256x128.v",
                 "tb/macros/fakeregfile_32x46.v"]
 BENCH = "tests/fourstate_tb.sv"
 SUMMARY = re.compile(r"checked (\d+) clk cycles, (\d+) unknown; (\d+) ring_clk cycles, (\d+) unknown")
+REPORT = re.compile(r"checked (\d+) report beats of (\d+), (\d+) with unknown data")
 
 
-def simulate(label, netlist, args, models):
+def rtl_sources(folder):
+    """The design's RTL files in their listed order, taken from folder."""
+    with open("design.json") as handle:
+        files = json.load(handle)["files"]
+    return [os.path.join(folder, os.path.basename(path)) for path in files]
+
+
+def simulate(label, sources, args, models):
     list_path = os.path.join(args.work, label + ".f")
     with open(list_path, "w") as handle:
-        handle.write("\n".join([models] + MACRO_MODELS + args.model + [netlist, BENCH]) + "\n")
+        handle.write("\n".join([models] + MACRO_MODELS + args.model + sources + [BENCH]) + "\n")
     log_path = os.path.join(args.work, label + ".log")
     status, log = run_logged(args.simulator, log_path, args.timeout,
                              files=list_path, top="fourstate_tb", log=log_path)
 
     summary = SUMMARY.search(log)
-    if summary is None:
-        return False, "no result line in %s (exit %s)" % (log_path, status)
+    report = REPORT.search(log)
+    if summary is None or report is None:
+        return False, "no result lines in %s (exit %s)" % (log_path, status)
     clk_cycles, clk_unknown, ring_cycles, ring_unknown = [int(value) for value in summary.groups()]
-    figure = "%d of %d clk and %d of %d ring_clk cycles with an unknown control output" % (
-        clk_unknown, clk_cycles, ring_unknown, ring_cycles)
+    beats, beats_expected, data_unknown = [int(value) for value in report.groups()]
+    figure = "%d of %d clk and %d of %d ring_clk cycles with an unknown control output, " \
+        "%d of %d report beats with unknown data" % (
+            clk_unknown, clk_cycles, ring_unknown, ring_cycles, data_unknown, beats)
     passed = (status == 0 and "FOURSTATE PASS" in log and "FOURSTATE FAIL" not in log
-              and clk_cycles > 0 and ring_cycles > 0 and clk_unknown == 0 and ring_unknown == 0)
+              and clk_cycles > 0 and ring_cycles > 0 and clk_unknown == 0 and ring_unknown == 0
+              and beats_expected > 0 and beats == beats_expected and data_unknown == 0)
     if not passed:
-        lines = [line for line in log.splitlines() if line.startswith("unknown at")][:3]
+        lines = [line for line in log.splitlines()
+                 if line.startswith(("unknown at", "report header", "stimulus:"))][:3]
         figure += "; exit %s; %s" % (status, " | ".join(lines) or "see " + log_path)
     return passed, figure
 
 
 def main():
-    parser = argparse.ArgumentParser(description="four-state reset check of netlists")
+    parser = argparse.ArgumentParser(description="four-state reset check of RTL and netlists")
     parser.add_argument("--simulator", required=True,
                         help="command with {files} and {top}, run from the project root")
+    parser.add_argument("--rtl", action="append", default=[],
+                        help="LABEL=FOLDER holding the design's RTL files, must exist")
     parser.add_argument("--netlist", action="append", default=[],
                         help="LABEL=PATH, must exist")
     parser.add_argument("--optional", action="append", default=[],
@@ -56,6 +72,21 @@ def main():
 
     os.makedirs(args.work, exist_ok=True)
     runs = []
+    for entry in args.rtl:
+        label, _, folder = entry.partition("=")
+        if not folder:
+            print("check-fourstate: FAIL argument '%s' is not LABEL=FOLDER" % entry)
+            return 1
+        try:
+            sources = rtl_sources(folder)
+        except (OSError, KeyError, ValueError) as error:
+            print("check-fourstate: FAIL design file list: %s" % error)
+            return 1
+        missing = [path for path in sources if not os.path.exists(path)]
+        if missing:
+            print("check-fourstate: FAIL %s RTL %s is missing" % (label, missing[0]))
+            return 1
+        runs.append((label, folder, sources))
     for entry, required in [(item, True) for item in args.netlist] + \
                            [(item, False) for item in args.optional]:
         label, _, path = entry.partition("=")
@@ -63,14 +94,14 @@ def main():
             print("check-fourstate: FAIL argument '%s' is not LABEL=PATH" % entry)
             return 1
         if os.path.exists(path):
-            runs.append((label, path))
+            runs.append((label, path, [path]))
         elif required:
             print("check-fourstate: FAIL %s netlist %s is missing" % (label, path))
             return 1
         else:
             print("check-fourstate: %s netlist %s not built yet, not simulated" % (label, path))
     if not runs:
-        print("check-fourstate: FAIL no netlist to simulate")
+        print("check-fourstate: FAIL no design to simulate")
         return 1
 
     try:
@@ -80,8 +111,8 @@ def main():
         return 1
 
     failed = 0
-    for label, path in runs:
-        passed, figure = simulate(label, path, args, models)
+    for label, path, sources in runs:
+        passed, figure = simulate(label, sources, args, models)
         print("check-fourstate: %s %s (%s): %s" % ("PASS" if passed else "FAIL", label, path, figure))
         failed += not passed
     return 1 if failed else 0
diff --git a/scripts/checks.mk b/scripts/checks.mk
index 6966f46..6c7373d 100644
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -28,7 +28,7 @@ checks: check-fourstate check-scan check-clock check-gating check-vt check-power
 # ------------------------------------------------------------------------------
 
 check-fourstate:
-	python3 scripts/check_fourstate.py --simulator '$(CHECK_SIMULATOR)' \
+	python3 scripts/check_fourstate.py --simulator '$(CHECK_SIMULATOR)' --rtl rtl=rtl \
 	  --netlist synth=$(CHECK_SYNTH) --optional final=$(CHECK_NETLIST) \
 	  --work $(CHECK_DIR)/fourstate
 
diff --git a/tb/tb_clarinet_srs.sv b/tb/tb_clarinet_srs.sv
index 7695ce1..f34bc6e 100644
--- a/tb/tb_clarinet_srs.sv
+++ b/tb/tb_clarinet_srs.sv
@@ -109,7 +109,7 @@ module tb_clarinet_srs;
 
   logic [127:0] script   [0:SCRIPT_DEPTH-1];
   logic [68:0]  stimulus [0:STIMULUS_DEPTH-1];
-  logic [135:0] expected [0:EXPECTED_DEPTH-1];
+  logic [64:0]  expected [0:EXPECTED_DEPTH-1];
 
   string test_name;
   string case_dir;
@@ -604,6 +604,10 @@ module tb_clarinet_srs;
       else if (beat !== egress_held_beat)
         fail($sformatf("m_axis beat changed while stalled: %h to %h", egress_held_beat, beat));
     end
+    if ($isunknown(m_axis_tvalid))
+      fail("m_axis_tvalid unknown");
+    else if (m_axis_tvalid && $isunknown(beat))
+      fail($sformatf("report beat with unknown bits %h last %b", beat[63:0], beat[64]));
     egress_held = m_axis_tvalid && !m_axis_tready;
     egress_held_beat = beat;
     if (m_axis_tvalid && m_axis_tready)
@@ -611,18 +615,11 @@ module tb_clarinet_srs;
   endfunction
 
   function automatic void receive_beat(logic [64:0] beat);
-    logic [135:0] entry;
-    logic [63:0]  mask;
-    int           index;
+    logic [64:0] entry;
+    int          index;
     beats_received++;
     if (verbose)
       $display("beat %h %b at clk %0d", beat[63:0], beat[64], clk_cycle);
-    // A history word that was never written reads as unknown, and its mask
-    // bits are clear, so only tlast must be known here.
-    if ($isunknown(beat[64])) begin
-      fail($sformatf("report beat with unknown tlast %h", beat));
-      return;
-    end
     if (collect_mode) begin
       if (collected_count < COLLECT_DEPTH)
         collected[collected_count] = beat;
@@ -635,10 +632,9 @@ module tb_clarinet_srs;
     end
     index = expect_start[expect_head % QUEUE_DEPTH] + expect_offset;
     entry = expected[index];
-    mask = entry[127:64];
-    if (((beat[63:0] ^ entry[63:0]) & mask) !== 64'd0 || beat[64] !== entry[128])
-      fail($sformatf("report beat %0d (expected entry %0d): seen %h last %b, expected %h last %b mask %h",
-                     expect_offset, index, beat[63:0], beat[64], entry[63:0], entry[128], mask));
+    if (beat !== entry)
+      fail($sformatf("report beat %0d (expected entry %0d): seen %h last %b, expected %h last %b",
+                     expect_offset, index, beat[63:0], beat[64], entry[63:0], entry[64]));
     expect_offset++;
     if (expect_offset == expect_count[expect_head % QUEUE_DEPTH]) begin
       expect_offset = 0;
@@ -647,14 +643,11 @@ module tb_clarinet_srs;
   endfunction
 
   function automatic bit collected_matches(int start, int count, bit prefix);
-    logic [135:0] entry;
     if (prefix ? collected_count > count : collected_count != count)
       return 1'b0;
-    for (int i = 0; i < collected_count; i++) begin
-      entry = expected[start + i];
-      if (((collected[i][63:0] ^ entry[63:0]) & entry[127:64]) !== 64'd0 || collected[i][64] !== entry[128])
+    for (int i = 0; i < collected_count; i++)
+      if (collected[i] !== expected[start + i])
         return 1'b0;
-    end
     return 1'b1;
   endfunction
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index eb20fc3..e9170fc 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -23,12 +23,11 @@ File              Bits  Entry
 ================= ===== ================================================================
 ``script.hex``    128   operation 127:120, a 119:96, b 95:64, c 63:0
 ``stimulus.hex``  69    ingress beat: ``tlast`` 68, ``tuser`` 67:64, ``tdata`` 63:0
-``expected.hex``  129   report beat: ``tlast`` 128, mask 127:64, ``tdata`` 63:0
+``expected.hex``  65    report beat: ``tlast`` 64, ``tdata`` 63:0
 ================= ===== ================================================================
 
-A mask bit of 0 leaves the data bit unchecked. Only history words that were not
-written since the last compute reset, whose content the interface document
-leaves undefined, are masked.
+Every bit of every report beat is checked. A history word that was not written
+since the last compute reset reads as zero.
 
 2. Runs
 =======
@@ -63,16 +62,20 @@ reset_ring        ring reset in mid-traffic, a word in reset and in the first cy
                   reset at each ring cycle of the commit, snapshot and base-sequence
                   handshakes from the starting write to done, of a base-sequence write
                   behind LS reads, and against a commit served at a region's end at
-                  every clk position of one ring cycle
+                  every clk position of one ring cycle, history words kept through two
+                  ring resets and read by reports of three hops
 reset_compute     compute reset in mid-traffic with a beat in the first cycle after, reset
                   at each compute cycle of the commit, snapshot and base-sequence
                   handshakes from the starting write to done, reset while the last
                   sample of a frame enters the IFFT and while a report's history read
                   is pending, at each compute cycle of a base-sequence write behind LS
                   reads, and of a snapshot after a region dropped in the first cycle
-                  after the reset
+                  after the reset, a second reset early, halfway and late in the
+                  history clear, then reports of three hops with hops 0 and 1, or hop 1,
+                  not written since the reset
 reset_both        both resets in mid-traffic, across the commit handshake in several
                   orders, held together, and at each ring cycle of the three handshakes
                   and each compute cycle of their compute-side parts, a base-sequence
-                  write behind LS reads included
+                  write behind LS reads included, both resets again during the history
+                  clear, then reports with hops not written since the reset
 ================= ==========================================================================
diff --git a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
index 45ec626..33af60d 100644
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -1,6 +1,6 @@
 // =============================================================================
 // fourstate_tb.sv
-// Control outputs known after reset from an unknown start
+// Known outputs after reset from an unknown start
 // =============================================================================
 
 `timescale 1ns/1ps
@@ -13,6 +13,21 @@ module fourstate_tb;
 
   localparam int RESET_CYCLES = 8;
 
+  // Port 45 on comb 0, window 0, with two hops. Only hop 1 is sent, so the
+  // report also carries hop 0, which nothing wrote since the reset.
+  localparam logic [10:0] REG_CONTROL   = 11'h000;
+  localparam logic [10:0] REG_STATUS    = 11'h001;
+  localparam logic [10:0] REG_SHIFTS    = 11'h002;
+  localparam logic [10:0] REG_BSEQ_I    = 11'h003;
+  localparam logic [10:0] REG_PORT_MAP  = 11'h040;
+  localparam logic [10:0] REG_HOP_COUNT = 11'h080;
+  localparam logic [10:0] REG_BASE_SEQ  = 11'h100;
+  localparam int          PORT          = 45;
+  localparam int          HOPS          = 2;
+  localparam int          REGION_BEATS  = 960;
+  localparam int          REPORT_BEATS  = 2 + (3 * HOPS + 1) / 2;
+  localparam logic [16:0] REPORT_HEADER = {1'b1, 4'd0, 4'(HOPS), 2'd0, 6'(PORT)};
+
   int check_cycles = 600;
 
   // ===========================================================================
@@ -82,8 +97,8 @@ module fourstate_tb;
   // Stimulus
   // ===========================================================================
 
-  // Valids and enables are held inactive. Data inputs stay unknown, as they
-  // are legal to be while their valid is low.
+  // Valids and enables are inactive outside the transfers below. Data inputs
+  // are unknown while their valid is low, as they are legal to be.
   initial begin
     rst_n         = 1'b0;
     ring_rst_n    = 1'b0;
@@ -109,6 +124,132 @@ module fourstate_tb;
     #1.0 ring_rst_n = 1'b1;
   end
 
+  bit stimulus_failed = 1'b0;
+  bit traffic_done    = 1'b0;
+  int report_beats    = 0;
+
+  // Ring words are driven 1 ns after a ring_clk edge, for one cycle.
+  task automatic ring_send(logic [31:0] word);
+    @(posedge ring_clk);
+    #1.0;
+    ring_in_valid = 1'b1;
+    ring_in_data  = word;
+    @(posedge ring_clk);
+    #1.0;
+    ring_in_valid = 1'b0;
+    ring_in_data  = 'x;
+  endtask
+
+  task automatic ring_write(logic [10:0] address, logic [15:0] data);
+    ring_send({4'd0, 1'b1, address, data});
+  endtask
+
+  // A read's response has bit 31 set, bit 27 clear and its own address.
+  task automatic ring_read(logic [10:0] address, output logic [15:0] value);
+    ring_send({4'd0, 1'b0, address, 16'd0});
+    value = 'x;
+    repeat (20) begin
+      @(negedge ring_clk);
+      if (ring_out_valid === 1'b1 && ring_out_data[31] === 1'b1 && ring_out_data[27] === 1'b0
+          && ring_out_data[26:16] === address) begin
+        value = ring_out_data[15:0];
+        break;
+      end
+    end
+  endtask
+
+  task automatic poll_status(logic [15:0] mask, logic [15:0] want);
+    logic [15:0] value;
+    for (int tries = 0; tries < 100; tries++) begin
+      ring_read(REG_STATUS, value);
+      if ((value & mask) === want)
+        return;
+    end
+    $display("stimulus: status %h never matched %h under mask %h", value, want, mask);
+    stimulus_failed = 1'b1;
+  endtask
+
+  function automatic logic [31:0] xorshift(logic [31:0] value);
+    logic [31:0] next;
+    next = value ^ (value << 13);
+    next = next ^ (next >> 17);
+    next = next ^ (next << 5);
+    return next;
+  endfunction
+
+  initial begin : traffic
+    logic [31:0] random;
+    random = 32'h2F6E_2B1D;
+    @(posedge rst_n);
+    @(posedge ring_rst_n);
+    repeat (check_cycles) @(posedge clk);
+
+    // Both resets again, with the compute pin released once the ring domain
+    // is in reset. After the first reset the compute domain samples the ring
+    // domain's start state, and a netlist simulation keeps a request seen
+    // then unknown, though any real value settles.
+    @(posedge ring_clk);
+    #1.0;
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    #1.0 rst_n = 1'b1;
+    repeat (RESET_CYCLES - 3) @(posedge ring_clk);
+    #1.0 ring_rst_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+
+    // A failed poll ends the stimulus, so that the summary still shows.
+    begin : steps
+      // base sequence of comb 0
+      ring_write(REG_BSEQ_I, 16'h5A82);
+      for (int m = 0; m < 60; m++) begin
+        random = xorshift(random);
+        ring_write(REG_BASE_SEQ + 11'(m), random[15:0]);
+        poll_status(16'h0010, 16'h0000);
+        if (stimulus_failed)
+          disable steps;
+      end
+
+      // configuration and commit
+      ring_write(REG_PORT_MAP, 16'h0040 | 16'(PORT));
+      ring_write(REG_HOP_COUNT + 11'(PORT), 16'(HOPS));
+      ring_write(REG_SHIFTS, 16'h0309);
+      ring_write(REG_CONTROL, 16'h0001);
+      poll_status(16'h0003, 16'h0002);
+      if (stimulus_failed)
+        disable steps;
+
+      // one region, hop 1
+      @(posedge clk);
+      #0.1;
+      for (int beat = 0; beat < REGION_BEATS; beat++) begin
+        random = xorshift(random);
+        s_axis_tdata  = {random & 32'h0FFF_0FFF, ~random & 32'h0FFF_0FFF};
+        s_axis_tuser  = 4'd1;
+        s_axis_tlast  = (beat == REGION_BEATS - 1);
+        s_axis_tvalid = 1'b1;
+        do
+          @(posedge clk);
+        while (s_axis_tready !== 1'b1);
+        #0.1;
+      end
+      s_axis_tvalid = 1'b0;
+      s_axis_tdata  = 'x;
+      s_axis_tlast  = 1'bx;
+      s_axis_tuser  = 'x;
+
+      // the report, or its time-out
+      fork
+        wait (report_beats >= REPORT_BEATS);
+        repeat (20000) @(posedge clk);
+      join_any
+      disable fork;
+    end
+
+    repeat (check_cycles) @(posedge clk);
+    traffic_done = 1'b1;
+  end
+
   // ===========================================================================
   // Checks
   // ===========================================================================
@@ -116,15 +257,17 @@ module fourstate_tb;
   // Reset ends at the second rising edge after the pin rises.
   int  compute_unknown = 0;
   int  ring_unknown    = 0;
+  int  data_unknown    = 0;
   int  compute_checked = 0;
   int  ring_checked    = 0;
+  bit  header_wrong    = 1'b0;
   bit  compute_done    = 1'b0;
   bit  ring_done       = 1'b0;
 
   initial begin
     @(posedge rst_n);
     repeat (2) @(posedge clk);
-    repeat (check_cycles) begin
+    while (!traffic_done) begin
       @(negedge clk);
       compute_checked++;
       if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
@@ -133,6 +276,21 @@ module fourstate_tb;
                    $realtime * 1000.0, s_axis_tready, m_axis_tvalid, m_axis_tlast);
         compute_unknown++;
       end
+
+      // every beat is taken, since m_axis_tready stays high
+      if (m_axis_tvalid === 1'b1) begin
+        if ($isunknown(m_axis_tdata)) begin
+          if (data_unknown < 10)
+            $display("unknown at %0.0f ps: report beat %0d m_axis_tdata %h",
+                     $realtime * 1000.0, report_beats, m_axis_tdata);
+          data_unknown++;
+        end
+        if (report_beats == 0 && m_axis_tdata[16:0] !== REPORT_HEADER) begin
+          $display("report header %h, expected %h in bits 16:0", m_axis_tdata, REPORT_HEADER);
+          header_wrong = 1'b1;
+        end
+        report_beats++;
+      end
     end
     compute_done = 1'b1;
   end
@@ -140,7 +298,7 @@ module fourstate_tb;
   initial begin
     @(posedge ring_rst_n);
     repeat (2) @(posedge ring_clk);
-    repeat (check_cycles / 4) begin
+    while (!traffic_done) begin
       @(negedge ring_clk);
       ring_checked++;
       if ($isunknown(ring_out_valid)) begin
@@ -156,9 +314,12 @@ module fourstate_tb;
     wait (compute_done && ring_done);
     $display("checked %0d clk cycles, %0d unknown; %0d ring_clk cycles, %0d unknown",
              compute_checked, compute_unknown, ring_checked, ring_unknown);
-    if (compute_unknown || ring_unknown) begin
+    $display("checked %0d report beats of %0d, %0d with unknown data", report_beats, REPORT_BEATS,
+             data_unknown);
+    if (compute_unknown || ring_unknown || data_unknown || report_beats != REPORT_BEATS
+        || header_wrong || stimulus_failed) begin
       $display("FOURSTATE FAIL");
-      $error("control outputs unknown after reset");
+      $error("outputs unknown or report wrong after reset");
     end else begin
       $display("FOURSTATE PASS");
     end
