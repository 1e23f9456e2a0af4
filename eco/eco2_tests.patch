diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5f56f5f..373826e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -50,6 +50,7 @@ OP_RING_BURST   = 0x1A
 OP_RESET_HOLD   = 0x1B
 OP_RESET_AT     = 0x1C
 OP_READ_GROUP   = 0x1D
+OP_ORDER        = 0x1E
 
 RESET_COMPUTE = 1
 RESET_RING    = 2
@@ -68,6 +69,15 @@ REGION_CYCLES = 2048
 CLK_PS        = 941
 RING_PS       = 10000
 
+# STATUS bit 5 reaches a read at the fourth ring edge after its compute-side
+# register changed, and a compute reset clears that register at the third clk
+# edge after rst_n falls. A read sent after SETTLE_RING ring edges of waiting
+# is sampled at the fifth edge after the fall or later.
+ACTIVE_BIT    = 0x20
+ACTIVE_DELAY  = 3
+SETTLE_RING   = 4
+STATUS_ZEROS  = 0xFFC0
+
 MODEL = object()
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -169,10 +179,51 @@ class Scenario:
         self.expected = []
         self.expected_index = {}
         self.counters_known = True
+        self.active_settled = True
+        self.reset_armed = False
+        self.armed_settles = True
         self.op(OP_WATCHDOG, watchdog_us)
 
     def op(self, code, a=0, b=0, c=0):
         self.ops.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFFFFFFFFFF))
+        self.follow_resets(code, a, c)
+
+    # -------------------------------------------------------------------------
+    # Reset timing against STATUS bit 5
+    # -------------------------------------------------------------------------
+
+    def follow_resets(self, code, a, c):
+        """Keeps active_settled, which holds when a read sent next is sampled
+        late enough after the last fall of rst_n to see bit 5 cleared. A ring
+        reset that falls with or after rst_n and is waited for settles it, as
+        does a wait of SETTLE_RING ring edges with no reset still to come."""
+        compute = a & RESET_COMPUTE
+        ring = a & RESET_RING
+        if code == OP_RESET:
+            offset = c & 0xFFFFFFFF
+            settles = bool(ring) and offset < 0x80000000 and (c >> 48) >= SETTLE_RING
+            if a & 4:
+                self.reset_armed = True
+                self.armed_settles = settles if compute else self.active_settled
+                if compute:
+                    self.active_settled = False
+            elif compute:
+                self.active_settled = settles
+        elif code == OP_RESET_AT:
+            self.reset_armed = True
+            self.armed_settles = bool(ring) if compute else self.active_settled
+            if compute:
+                self.active_settled = False
+        elif code == OP_RESET_WAIT:
+            self.reset_armed = False
+            self.active_settled = self.armed_settles
+        elif code == OP_RESET_HOLD and a & 1:
+            self.active_settled = False
+        elif code == OP_WAIT_RING and a >= SETTLE_RING and not self.reset_armed:
+            self.active_settled = True
+
+    def active_known(self):
+        return self.block.active_known() and (self.active_settled or self.block.cfg_active)
 
     # -------------------------------------------------------------------------
     # Ring
@@ -182,6 +233,8 @@ class Scenario:
         """A write; a lost one changes nothing, and one without echo has its
         response dropped by a reset that starts right after it."""
         data &= 0xFFFF
+        starts_commit = (address == REG_CONTROL and data & 1 and not lost and node_count == 0
+                         and not self.block.commit_busy)
         if not lost and node_count == 0:
             self.block.ring_write(address, data)
         word = (node_count << 28) | (1 << 27) | (address << 16) | data
@@ -191,15 +244,37 @@ class Scenario:
             reply = word - (1 << 28)
         self.op(OP_RING, 1 if echo and not lost else 0, word, reply | (0xFFFFFFFF << 32))
 
-    def read(self, address, value=MODEL):
-        """Reads a register and checks it against the model; None leaves data unchecked."""
+        # From here every STATUS read that shows commit done must show bit 5.
+        # The bench drops this when rst_n falls.
+        if starts_commit and not self.reset_armed:
+            self.op(OP_ORDER, 1)
+
+    def read(self, address, value=MODEL, mask=None):
+        """Reads a register and checks it against the model; None leaves data
+        unchecked, except for the STATUS bits that are always known. A mask
+        given with the value is taken as it is."""
         if value is MODEL:
             value = self.block.ring_read(address)
+        if mask is None:
+            mask = 0xFFFF if value is not None else 0
+            value = value or 0
+            if address == REG_STATUS:
+                mask |= STATUS_ZEROS
+                mask &= ~ACTIVE_BIT
+                value &= ~ACTIVE_BIT
+                if self.active_known():
+                    mask |= ACTIVE_BIT
+                    value |= ACTIVE_BIT if self.block.cfg_active else 0
         junk = self.rng.randrange(0x10000)
         word = (address << 16) | junk
-        reply = (1 << 31) | (address << 16) | (value or 0)
-        mask = 0xFFFF0000 | (0xFFFF if value is not None else 0)
-        self.op(OP_RING, 1, word, reply | (mask << 32))
+        reply = (1 << 31) | (address << 16) | (value & mask)
+        self.op(OP_RING, 1, word, reply | ((0xFFFF0000 | mask) << 32))
+
+    def read_active(self, active):
+        """A STATUS read that checks bit 5 alone (None: either value) and the
+        bits that read 0."""
+        mask = STATUS_ZEROS | (ACTIVE_BIT if active is not None else 0)
+        self.read(REG_STATUS, ACTIVE_BIT if active else 0, mask)
 
     def burst(self, address, data, count):
         """The same register write, count times, one a ring cycle."""
@@ -831,10 +906,13 @@ def run_ring():
     s.poll(REG_STATUS, 0, 0x10)
     s.block.apply_bseq()
     s.snapshot()
+
+    # bit 5 is kept through a ring reset, here with no commit since the
+    # compute reset, and reads 0 in the first cycle after it
     s.reset(RESET_RING, 2000)
     s.block.ring_reset()
-    s.read(REG_DROP_BSEQ_BUSY)
     s.read(REG_STATUS)
+    s.read(REG_DROP_BSEQ_BUSY)
     return s
 
 
@@ -863,6 +941,7 @@ def probe_outcomes(s, region, blocks):
 
 
 def settle(blocks, chosen):
+    chosen.merge_active(blocks)
     counters = {(b.regions_read, b.reports_sent, b.drop_regions, b.drop_bseq_mapped) for b in blocks}
     return chosen, len(counters) == 1
 
@@ -1354,6 +1433,54 @@ def cleared_hops(s, kind, gaps_ps):
         s.drain()
 
 
+# -----------------------------------------------------------------------------
+# Configuration active
+# -----------------------------------------------------------------------------
+
+# STATUS bit 5 read at every ring edge across a compute reset and across the
+# commit after it. The reset is in force from ring edge ACTIVE_RESET_EDGE of
+# its anchor, so rst_n falls RING_PHASE_PS after edge ACTIVE_RESET_EDGE - 2 and
+# the register clears before edge ACTIVE_RESET_EDGE - 1. The commit is taken
+# with an idle datapath, so its copy is clk edge COMMIT_ACK_CLK after the first
+# clk edge that follows the ring edge that samples the write (section 13.1 of
+# the specification).
+ACTIVE_RESET_EDGE = 4
+ACTIVE_READS      = 12
+COMMIT_READS      = 14
+
+
+def first_edge_after(ps):
+    return ps // RING_PS + 1
+
+
+def active_edges(s):
+    """Reads at consecutive ring edges see the old value of bit 5 up to the
+    first edge after a change, and the new one from ACTIVE_DELAY edges later."""
+    s.sync()
+    assert s.block.cfg_active and s.active_known()
+    s.reset_at(RESET_COMPUTE, ACTIVE_RESET_EDGE)
+    cleared = ACTIVE_RESET_EDGE - 1
+    for edge in range(ACTIVE_READS):
+        s.read_active(True if edge <= cleared else False if edge >= cleared + ACTIVE_DELAY else None)
+    s.op(OP_RESET_WAIT)
+    s.block.compute_reset()
+
+    # bit 5 reads 0 once the reset is far enough behind, and rises with the
+    # copy of the next commit
+    s.wait_ring(SETTLE_RING)
+    s.read(REG_STATUS)
+    s.sync()
+    copy_first = first_edge_after(COMMIT_ACK_CLK * CLK_PS)
+    copy_last = first_edge_after((COMMIT_ACK_CLK + 1) * CLK_PS)
+    s.write(REG_CONTROL, 1)
+    for edge in range(1, COMMIT_READS + 1):
+        s.read_active(False if edge <= copy_first else True if edge >= copy_last + ACTIVE_DELAY else None)
+    s.poll(REG_STATUS, 0x2, 0x3)
+    s.block.apply_commit()
+    s.read(REG_STATUS)
+    s.sync()
+
+
 def finish(s, config):
     s.commit(config)
     s.send(channel_region(s.rng, s.block.base_sequence, 0))
@@ -1456,6 +1583,10 @@ def run_reset_compute():
     # a second reset early, halfway and late in the history clear
     s.note(8)
     cleared_hops(s, RESET_COMPUTE, (1000, 120000, 225000))
+
+    # configuration active read at every ring edge across a reset and a commit
+    s.note(9)
+    active_edges(s)
     return finish(s, config)
 
 
diff --git a/model/srs_model.py b/model/srs_model.py
index b3547a4..c83ba67 100644
--- a/model/srs_model.py
+++ b/model/srs_model.py
@@ -344,6 +344,8 @@ class Block:
 
     def clear_compute(self):
         self.active = Config()
+        self.cfg_active = False
+        self.active_open = False
         self.next_hop = [0] * PORTS
         self.incomplete = [False] * PORTS
         self.saturation = [False] * PORTS
@@ -411,7 +413,7 @@ class Block:
         if address == REG_STATUS:
             return (int(self.commit_busy) | int(self.commit_done) << 1
                     | int(self.snapshot_busy) << 2 | int(self.snapshot_done) << 3
-                    | int(self.bseq_busy) << 4)
+                    | int(self.bseq_busy) << 4 | int(self.cfg_active) << 5)
         if address == REG_SHIFTS:
             return self.shadow.shifts_word()
         if address == REG_BSEQ_I:
@@ -432,6 +434,16 @@ class Block:
             return None
         return 0
 
+    def active_known(self):
+        """STATUS bit 5 is fixed, as far as the order of transactions goes.
+        A commit waiting on a cleared bit may set it at any time."""
+        return not self.active_open and not (self.commit_busy and not self.cfg_active)
+
+    def merge_active(self, others):
+        """Bit 5 stays known only where every allowed outcome agrees."""
+        if any(other.cfg_active != self.cfg_active or not other.active_known() for other in others):
+            self.active_open = True
+
     # -------------------------------------------------------------------------
     # Compute side of the handshakes
     # -------------------------------------------------------------------------
@@ -459,6 +471,8 @@ class Block:
         for port in touched:
             self.next_hop[port] = 0
         self.active = new
+        self.cfg_active = True
+        self.active_open = False
         self.commit_busy = False
         self.commit_done = True
         return touched
diff --git a/model/test_model.py b/model/test_model.py
index fab3935..f2bed7a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,8 +11,8 @@ import sys
 
 import numpy
 
-from srs_model import (Block, Config, REGION_BEATS, WINDOW_STARTS, accumulate,
-                       bitrev6, frame_taps, history_word, ifft64, ls_estimate,
+from srs_model import (Block, Config, REG_CONTROL, REG_STATUS, REGION_BEATS, WINDOW_STARTS,
+                       accumulate, bitrev6, frame_taps, history_word, ifft64, ls_estimate,
                        report_length, window_powers)
 from stage5_bound import analytic_bound, pattern_rows, peaks, rails_frame
 
@@ -121,6 +121,23 @@ def check_history_clear(reset_between, expected_beats):
     assert beats == expected_beats, "beats %s" % [hex(b) for b in beats]
 
 
+def check_active(cases):
+    """STATUS bit 5 after each sequence: 0, 1, or None where it is not fixed."""
+    for actions, expected in cases:
+        block = Block()
+        for action in actions:
+            if action == "write":
+                block.ring_write(REG_CONTROL, 1)
+            elif action == "apply":
+                block.apply_commit()
+            elif action == "compute":
+                block.compute_reset()
+            elif action == "ring":
+                block.ring_reset()
+        seen = (block.ring_read(REG_STATUS) >> 5) & 1 if block.active_known() else None
+        assert seen == expected, "bit 5 %s after %s" % (seen, " ".join(actions) or "power-on")
+
+
 # =============================================================================
 # Inputs
 # =============================================================================
@@ -160,6 +177,15 @@ def good_inputs():
         "hop_tracking": ((0, 1), True, 1),
         "history_clear": (True, [45 | 3 << 8 | 1 << 16, 0, 0, 0, 1 << 0 | 2 << 24 | 3 << 48,
                                  4 << 8, 10]),
+        "active": [((), 0),
+                   (("write",), None),
+                   (("write", "apply"), 1),
+                   (("write", "apply", "ring"), 1),
+                   (("write", "apply", "write"), 1),
+                   (("write", "apply", "compute"), 0),
+                   (("write", "apply", "compute", "write"), None),
+                   (("write", "apply", "compute", "write", "apply"), 1),
+                   (("write", "ring"), 0)],
     }
 
 
@@ -177,6 +203,7 @@ WRONG = {
     "hop_tracking": ((0, 1), False, 1),
     "history_clear": (False, [45 | 3 << 8 | 1 << 16, 0, 0, 0, 1 << 0 | 2 << 24 | 3 << 48,
                               4 << 8, 10]),
+    "active": [(("write", "apply", "ring"), 0)],
 }
 
 
@@ -202,6 +229,8 @@ def run_check(name, value):
         check_hop_tracking(*value)
     elif name == "history_clear":
         check_history_clear(*value)
+    elif name == "active":
+        check_active(value)
     return None
 
 
diff --git a/scripts/check_fourstate.py b/scripts/check_fourstate.py
index 4c80bde..ccde8a6 100644
--- a/scripts/check_fourstate.py
+++ b/scripts/check_fourstate.py
@@ -19,6 +19,8 @@ MACRO_MODELS = ["tb/macros/fakeram_256x128.v",
 BENCH = "tests/fourstate_tb.sv"
 SUMMARY = re.compile(r"checked (\d+) clk cycles, (\d+) unknown; (\d+) ring_clk cycles, (\d+) unknown")
 REPORT = re.compile(r"checked (\d+) report beats of (\d+), (\d+) with unknown data")
+STATUS = re.compile(r"checked (\d+) STATUS reads, (\d+) with unknown bits, (\d+) wrong; "
+                    r"bit 5 read 0 in (\d+) and 1 in (\d+)")
 
 
 def rtl_sources(folder):
@@ -38,19 +40,25 @@ def simulate(label, sources, args, models):
 
     summary = SUMMARY.search(log)
     report = REPORT.search(log)
-    if summary is None or report is None:
+    reads = STATUS.search(log)
+    if summary is None or report is None or reads is None:
         return False, "no result lines in %s (exit %s)" % (log_path, status)
     clk_cycles, clk_unknown, ring_cycles, ring_unknown = [int(value) for value in summary.groups()]
     beats, beats_expected, data_unknown = [int(value) for value in report.groups()]
+    status_reads, status_unknown, status_wrong, zeros, ones = [int(value) for value in reads.groups()]
     figure = "%d of %d clk and %d of %d ring_clk cycles with an unknown control output, " \
-        "%d of %d report beats with unknown data" % (
-            clk_unknown, clk_cycles, ring_unknown, ring_cycles, data_unknown, beats)
+        "%d of %d report beats with unknown data, %d of %d STATUS reads unknown and %d wrong " \
+        "(bit 5 read 0 in %d, 1 in %d)" % (
+            clk_unknown, clk_cycles, ring_unknown, ring_cycles, data_unknown, beats,
+            status_unknown, status_reads, status_wrong, zeros, ones)
     passed = (status == 0 and "FOURSTATE PASS" in log and "FOURSTATE FAIL" not in log
               and clk_cycles > 0 and ring_cycles > 0 and clk_unknown == 0 and ring_unknown == 0
-              and beats_expected > 0 and beats == beats_expected and data_unknown == 0)
+              and beats_expected > 0 and beats == beats_expected and data_unknown == 0
+              and status_reads > 0 and status_unknown == 0 and status_wrong == 0
+              and zeros > 0 and ones > 0)
     if not passed:
         lines = [line for line in log.splitlines()
-                 if line.startswith(("unknown at", "report header", "stimulus:"))][:3]
+                 if line.startswith(("unknown at", "report header", "stimulus:", "status read"))][:3]
         figure += "; exit %s; %s" % (status, " | ".join(lines) or "see " + log_path)
     return passed, figure
 
diff --git a/tb/tb_clarinet_srs.sv b/tb/tb_clarinet_srs.sv
index f34bc6e..aeb3664 100644
--- a/tb/tb_clarinet_srs.sv
+++ b/tb/tb_clarinet_srs.sv
@@ -41,6 +41,7 @@ module tb_clarinet_srs;
   localparam logic [7:0] OP_RESET_HOLD   = 8'h1b;
   localparam logic [7:0] OP_RESET_AT     = 8'h1c;
   localparam logic [7:0] OP_READ_GROUP   = 8'h1d;
+  localparam logic [7:0] OP_ORDER        = 8'h1e;
 
   localparam int SCRIPT_DEPTH   = 32768;
   localparam int STIMULUS_DEPTH = 65536;
@@ -204,6 +205,25 @@ module tb_clarinet_srs;
   logic [31:0] ring_rx_word;
   longint      ring_rx_edge;
 
+  // configuration active, STATUS bit 5
+  bit          ring_send_order [0:QUEUE_DEPTH-1];
+  int          ring_send_falls [0:QUEUE_DEPTH-1];
+  bit          ring_reply_order [0:QUEUE_DEPTH-1];
+  int          ring_reply_falls [0:QUEUE_DEPTH-1];
+  bit          ring_reply_status [0:QUEUE_DEPTH-1];
+  bit          order_armed;
+  int          compute_falls;
+  longint      active_fall_edge;
+  longint      active_write_edge;
+  longint      active_last_edge;
+  logic        active_last_value;
+  int          active_reads;
+  int          active_ordered;
+  int          active_fall_steps;
+  int          active_rise_steps;
+  longint      active_fall_latest;
+  longint      active_rise_latest;
+
   // ===========================================================================
   // Reporting
   // ===========================================================================
@@ -223,6 +243,13 @@ module tb_clarinet_srs;
     if (outcome_count[0] + outcome_count[1] + outcome_count[2] + outcome_count[3] > 0)
       $display("reset outcomes seen: first %0d, second %0d, third %0d", outcome_count[0],
                outcome_count[1], outcome_count[2]);
+    if (active_reads > 0) begin
+      $display("STATUS bit 5: %0d reads, %0d held to commit done", active_reads, active_ordered);
+      $display("STATUS bit 5: fell %0d times, by ring edge %0d after rst_n fell", active_fall_steps,
+               active_fall_latest);
+      $display("STATUS bit 5: rose %0d times, by ring edge %0d after the commit write", active_rise_steps,
+               active_rise_latest);
+    end
     if (error_count == 0) begin
       $display("run %s: %0d clk cycles, %0.1f us simulated, %0d report beats checked",
                test_name, clk_cycle, $realtime / 1000.0, beats_received);
@@ -326,6 +353,9 @@ module tb_clarinet_srs;
     ingress_abort = 1'b1;
     s_axis_tvalid = 1'b0;
     rst_n = 1'b0;
+    compute_falls++;
+    order_armed = 1'b0;
+    active_fall_edge = ring_edge;
     compute_fall_edges = 0;
     compute_pin_low = 1'b1;
     compute_reset_seen = 1'b1;
@@ -665,10 +695,16 @@ module tb_clarinet_srs;
         ring_in_valid = 1'b1;
         ring_in_data = ring_send_word[ring_send_head % QUEUE_DEPTH];
         ring_last_sample_edge = ring_edge + 1;
+        if (ring_in_data[31:27] == 5'b0_000_1 && ring_in_data[26:16] == 11'h000 && ring_in_data[0])
+          active_write_edge = ring_edge + 1;
         if (ring_send_reply[ring_send_head % QUEUE_DEPTH]) begin
           ring_reply_due[ring_reply_tail % QUEUE_DEPTH] = ring_edge + 2;
           ring_reply_expect[ring_reply_tail % QUEUE_DEPTH] = ring_send_expect[ring_send_head % QUEUE_DEPTH];
           ring_reply_mask[ring_reply_tail % QUEUE_DEPTH] = ring_send_mask[ring_send_head % QUEUE_DEPTH];
+          ring_reply_order[ring_reply_tail % QUEUE_DEPTH] = ring_send_order[ring_send_head % QUEUE_DEPTH];
+          ring_reply_falls[ring_reply_tail % QUEUE_DEPTH] = ring_send_falls[ring_send_head % QUEUE_DEPTH];
+          ring_reply_status[ring_reply_tail % QUEUE_DEPTH] = ring_in_data[31:27] == 5'b0_000_0
+                                                             && ring_in_data[26:16] == 11'h001;
           ring_reply_tail++;
         end
         ring_send_head++;
@@ -692,6 +728,8 @@ module tb_clarinet_srs;
       else if (((ring_out_data ^ ring_reply_expect[slot]) & ring_reply_mask[slot]) != 32'd0)
         fail($sformatf("ring response %h, expected %h mask %h", ring_out_data,
                        ring_reply_expect[slot], ring_reply_mask[slot]));
+      if (due && ring_reply_status[slot])
+        active_check(ring_out_data[15:0], ring_reply_order[slot] && ring_reply_falls[slot] == compute_falls);
     end else if (due) begin
       fail($sformatf("ring response %h missing", ring_reply_expect[slot]));
     end
@@ -699,12 +737,45 @@ module tb_clarinet_srs;
       ring_reply_head++;
   endfunction
 
+  // A STATUS read, taken at the edge before the response shows. Once a commit
+  // has started with no compute reset since, commit done implies bit 5. Bit 5
+  // changes seen between reads at adjacent edges are counted from the last
+  // fall of rst_n and from the last commit write.
+  function automatic void active_check(logic [15:0] value, bit ordered);
+    longint taken;
+    taken = ring_edge - 1;
+    active_reads++;
+    if (ordered) begin
+      active_ordered++;
+      if (value[1] === 1'b1 && value[5] !== 1'b1)
+        fail($sformatf("STATUS %h shows commit done without configuration active", value));
+    end
+    if (active_last_edge == taken - 1 && value[5] !== active_last_value) begin
+      if (value[5] === 1'b0) begin
+        active_fall_steps++;
+        if (taken - active_fall_edge > active_fall_latest)
+          active_fall_latest = taken - active_fall_edge;
+      end else if (value[5] === 1'b1) begin
+        active_rise_steps++;
+        if (taken - active_write_edge > active_rise_latest)
+          active_rise_latest = taken - active_write_edge;
+      end
+      if (verbose)
+        $display("STATUS bit 5 %b at ring edge %0d, %0d after rst_n fell and %0d after the commit write",
+                 value[5], taken, taken - active_fall_edge, taken - active_write_edge);
+    end
+    active_last_edge = taken;
+    active_last_value = value[5];
+  endfunction
+
   task automatic ring_push(logic [31:0] word, bit reply, logic [31:0] expect_word, logic [31:0] mask);
     wait (ring_send_tail - ring_send_head < QUEUE_DEPTH - 1);
     ring_send_word[ring_send_tail % QUEUE_DEPTH] = word;
     ring_send_reply[ring_send_tail % QUEUE_DEPTH] = reply;
     ring_send_expect[ring_send_tail % QUEUE_DEPTH] = expect_word;
     ring_send_mask[ring_send_tail % QUEUE_DEPTH] = mask;
+    ring_send_order[ring_send_tail % QUEUE_DEPTH] = order_armed;
+    ring_send_falls[ring_send_tail % QUEUE_DEPTH] = compute_falls;
     ring_send_tail++;
   endtask
 
@@ -942,6 +1013,9 @@ module tb_clarinet_srs;
         OP_NOTE: begin
           $display("step %0d at %0.1f us", a, $realtime / 1000.0);
         end
+        OP_ORDER: begin
+          order_armed = 1'b1;
+        end
         default: begin
           fail($sformatf("unknown script operation %h at %0d", op, pc - 1));
           return;
@@ -1023,6 +1097,18 @@ module tb_clarinet_srs;
     read_group = 2'b00;
     ring_rx_word = 32'd0;
     ring_rx_edge = 0;
+    order_armed = 1'b0;
+    compute_falls = 0;
+    active_fall_edge = 0;
+    active_write_edge = 0;
+    active_last_edge = -10;
+    active_last_value = 1'bx;
+    active_reads = 0;
+    active_ordered = 0;
+    active_fall_steps = 0;
+    active_rise_steps = 0;
+    active_fall_latest = 0;
+    active_rise_latest = 0;
 
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("errors=%d", error_shown))
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e9170fc..dd0f554 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,6 +29,15 @@ File              Bits  Entry
 Every bit of every report beat is checked. A history word that was not written
 since the last compute reset reads as zero.
 
+A register read checks the bits that the model fixes, and ``STATUS`` bits 15:6
+always. Bit 5 (configuration active) is left open while a commit may be loading
+and where the allowed outcomes of a reset differ. After a fall of rst_n it is
+also left open until a read is sure to be taken at the fifth ring edge after the
+fall or later. Only the reads at every ring edge in reset_compute come closer,
+and they hold bit 5 to the bounds of the interface document (section 4.2)
+exactly. Once a commit has started with no compute reset since, the testbench
+also fails any ``STATUS`` read that shows commit done without bit 5.
+
 2. Runs
 =======
 
@@ -57,13 +66,16 @@ saturate          full-scale inputs with shifts 0, 24 and 31: saturated subband,
 ring              register read-back, unused bits, unlisted addresses, words for other
                   instances, full-rate writes, base-sequence writes one ring cycle apart,
                   writes during a waiting commit, ``DROP_BSEQ_BUSY`` saturated at 0xFFFF
-                  by a write held in flight through a long compute reset
+                  by a write held in flight through a long compute reset, ``STATUS``
+                  bit 5 at 0 before the first commit, in that reset and in the first
+                  cycle after a ring reset
 reset_ring        ring reset in mid-traffic, a word in reset and in the first cycle after,
                   reset at each ring cycle of the commit, snapshot and base-sequence
                   handshakes from the starting write to done, of a base-sequence write
                   behind LS reads, and against a commit served at a region's end at
                   every clk position of one ring cycle, history words kept through two
-                  ring resets and read by reports of three hops
+                  ring resets and read by reports of three hops, ``STATUS`` bit 5 at 1
+                  in the first cycle after each ring reset
 reset_compute     compute reset in mid-traffic with a beat in the first cycle after, reset
                   at each compute cycle of the commit, snapshot and base-sequence
                   handshakes from the starting write to done, reset while the last
@@ -72,7 +84,8 @@ reset_compute     compute reset in mid-traffic with a beat in the first cycle af
                   reads, and of a snapshot after a region dropped in the first cycle
                   after the reset, a second reset early, halfway and late in the
                   history clear, then reports of three hops with hops 0 and 1, or hop 1,
-                  not written since the reset
+                  not written since the reset, ``STATUS`` bit 5 read at every ring edge
+                  across a compute reset and across the commit after it
 reset_both        both resets in mid-traffic, across the commit handshake in several
                   orders, held together, and at each ring cycle of the three handshakes
                   and each compute cycle of their compute-side parts, a base-sequence
diff --git a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
index 33af60d..a15c572 100644
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -128,6 +128,35 @@ module fourstate_tb;
   bit traffic_done    = 1'b0;
   int report_beats    = 0;
 
+  // STATUS reads: every bit known, bits 15:6 zero and bit 5 (configuration
+  // active) as expected, or free while a commit may be loading
+  int status_reads   = 0;
+  int status_unknown = 0;
+  int status_wrong   = 0;
+  int active_zeros   = 0;
+  int active_ones    = 0;
+  int active_expect  = -1;
+
+  function automatic void judge_status(logic [15:0] value, int expect_active);
+    status_reads++;
+    if ($isunknown(value)) begin
+      if (status_unknown < 10)
+        $display("unknown at %0.0f ps: STATUS %h", $realtime * 1000.0, value);
+      status_unknown++;
+      return;
+    end
+    if (value[15:6] != 10'd0 || (expect_active >= 0 && value[5] != expect_active[0])) begin
+      if (status_wrong < 10)
+        $display("status read %h at %0.0f ps, bit 5 expected %0d", value, $realtime * 1000.0,
+                 expect_active);
+      status_wrong++;
+    end
+    if (value[5])
+      active_ones++;
+    else
+      active_zeros++;
+  endfunction
+
   // Ring words are driven 1 ns after a ring_clk edge, for one cycle.
   task automatic ring_send(logic [31:0] word);
     @(posedge ring_clk);
@@ -158,11 +187,15 @@ module fourstate_tb;
     end
   endtask
 
+  // The read that shows commit done must also show bit 5.
   task automatic poll_status(logic [15:0] mask, logic [15:0] want);
     logic [15:0] value;
+    bit          matched;
     for (int tries = 0; tries < 100; tries++) begin
       ring_read(REG_STATUS, value);
-      if ((value & mask) === want)
+      matched = (value & mask) === want;
+      judge_status(value, matched && mask[1] && want[1] ? 1 : active_expect);
+      if (matched)
         return;
     end
     $display("stimulus: status %h never matched %h under mask %h", value, want, mask);
@@ -179,6 +212,7 @@ module fourstate_tb;
 
   initial begin : traffic
     logic [31:0] random;
+    logic [15:0] status;
     random = 32'h2F6E_2B1D;
     @(posedge rst_n);
     @(posedge ring_rst_n);
@@ -199,6 +233,7 @@ module fourstate_tb;
     repeat (2) @(posedge ring_clk);
 
     // A failed poll ends the stimulus, so that the summary still shows.
+    active_expect = 0;
     begin : steps
       // base sequence of comb 0
       ring_write(REG_BSEQ_I, 16'h5A82);
@@ -215,9 +250,11 @@ module fourstate_tb;
       ring_write(REG_HOP_COUNT + 11'(PORT), 16'(HOPS));
       ring_write(REG_SHIFTS, 16'h0309);
       ring_write(REG_CONTROL, 16'h0001);
+      active_expect = -1;
       poll_status(16'h0003, 16'h0002);
       if (stimulus_failed)
         disable steps;
+      active_expect = 1;
 
       // one region, hop 1
       @(posedge clk);
@@ -244,6 +281,9 @@ module fourstate_tb;
         repeat (20000) @(posedge clk);
       join_any
       disable fork;
+
+      ring_read(REG_STATUS, status);
+      judge_status(status, active_expect);
     end
 
     repeat (check_cycles) @(posedge clk);
@@ -316,8 +356,11 @@ module fourstate_tb;
              compute_checked, compute_unknown, ring_checked, ring_unknown);
     $display("checked %0d report beats of %0d, %0d with unknown data", report_beats, REPORT_BEATS,
              data_unknown);
+    $display("checked %0d STATUS reads, %0d with unknown bits, %0d wrong; bit 5 read 0 in %0d and 1 in %0d",
+             status_reads, status_unknown, status_wrong, active_zeros, active_ones);
     if (compute_unknown || ring_unknown || data_unknown || report_beats != REPORT_BEATS
-        || header_wrong || stimulus_failed) begin
+        || header_wrong || stimulus_failed || status_unknown || status_wrong
+        || active_zeros == 0 || active_ones == 0) begin
       $display("FOURSTATE FAIL");
       $error("outputs unknown or report wrong after reset");
     end else begin
