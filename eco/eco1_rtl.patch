diff --git a/rtl/srs_back_end.sv b/rtl/srs_back_end.sv
index 1e6b2af..079e77a 100644
--- a/rtl/srs_back_end.sv
+++ b/rtl/srs_back_end.sv
@@ -115,18 +115,19 @@ module srs_back_end (
   // History and report clock gates
   // ---------------------------------------------------------------------------
 
-  // The history changes state for stream writes (run), commits, report reads
-  // and the pending scan. The report changes state for pushes and while it
-  // holds a queued port, a read, a beat or the sent pulse.
+  // The history changes state for stream writes (run), commits, report reads,
+  // the pending scan and the clear after reset. The report changes state for
+  // pushes and while it holds a queued port, a read, a beat or the sent pulse.
   logic         push_valid;
   logic         scan_busy;
+  logic         clear_busy;
   logic         report_busy;
   logic         history_clock_enable;
   logic         report_clock_enable;
   logic         history_clock;
   logic         report_clock;
 
-  assign history_clock_enable = reset || run || commit_apply || scan_busy || report_busy;
+  assign history_clock_enable = reset || run || commit_apply || scan_busy || clear_busy || report_busy;
   assign report_clock_enable  = reset || push_valid || report_busy;
 
   srs_clock_gate u_history_clock_gate (
@@ -178,6 +179,7 @@ module srs_back_end (
     .port_touch      (port_touch),
     .pending_comb    (pending_comb),
     .scan_busy       (scan_busy),
+    .clear_busy      (clear_busy),
     .push_valid      (push_valid),
     .push_port       (push_port),
     .push_count      (push_count),
diff --git a/rtl/srs_history.sv b/rtl/srs_history.sv
index 2a33494..6b308db 100644
--- a/rtl/srs_history.sv
+++ b/rtl/srs_history.sv
@@ -24,6 +24,7 @@ module srs_history (
   input  logic [63:0]  port_touch,
   output logic [3:0]   pending_comb,
   output logic         scan_busy,
+  output logic         clear_busy,
 
   output logic         push_valid,
   output logic [5:0]   push_port,
@@ -219,6 +220,28 @@ module srs_history (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // History clear
+  // ---------------------------------------------------------------------------
+
+  // After a compute reset all three banks are written with zeros, one address
+  // a cycle. The first history write comes long after the 256 cycles, because
+  // a whole region must be received and read first.
+  logic       clear_active;
+  logic [7:0] clear_address;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_active  <= 1'b1;
+      clear_address <= 8'd0;
+    end else if (clear_active) begin
+      clear_active  <= (clear_address != 8'hFF);
+      clear_address <= clear_address + 8'd1;
+    end
+  end
+
+  assign clear_busy = clear_active;
+
   // ---------------------------------------------------------------------------
   // History SRAMs
   // ---------------------------------------------------------------------------
@@ -250,14 +273,29 @@ module srs_history (
 
     srs_sram_256x128 u_sram (
       .clk   (clk),
-      .ce    (bank_write || bank_read),
-      .we    (bank_write),
-      .addr  (bank_write ? write_address : read_address),
-      .wdata (write_word),
+      .ce    (clear_active || bank_write || bank_read),
+      .we    (clear_active || bank_write),
+      .addr  (clear_active ? clear_address : (bank_write ? write_address : read_address)),
+      .wdata (clear_active ? 128'd0 : write_word),
       .rdata (bank_data[bank])
     );
   end
 
+  // The clear ends before the first region can reach the history, and a report
+  // read needs a pending port, which only a history write makes. The check
+  // starts at the first reset, because the power-up state is arbitrary.
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  no_access_during_clear: assert property (
+    @(posedge clk) disable iff (reset || !reset_seen) clear_active |-> !write_now && !read_valid
+  );
+
   logic [1:0] read_bank_last;
 
   always_ff @(posedge clk) begin
