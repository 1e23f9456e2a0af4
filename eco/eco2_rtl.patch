diff --git a/rtl/clarinet_srs.sv b/rtl/clarinet_srs.sv
index ab3bae2..3d60527 100644
--- a/rtl/clarinet_srs.sv
+++ b/rtl/clarinet_srs.sv
@@ -320,6 +320,7 @@ module clarinet_srs (
   logic [4:0]   shadow_wb_shift;
   logic         commit_req;
   logic         commit_ack;
+  logic         cfg_active;
   logic         snap_req;
   logic         snap_ack;
   logic [63:0]  snap_counters;
@@ -341,6 +342,7 @@ module clarinet_srs (
     .shadow_wb_shift     (shadow_wb_shift),
     .commit_req          (commit_req),
     .commit_ack_async    (commit_ack),
+    .cfg_active_async    (cfg_active),
     .snap_req            (snap_req),
     .snap_ack_async      (snap_ack),
     .snap_counters_async (snap_counters),
@@ -378,6 +380,7 @@ module clarinet_srs (
     .cfg_hold         (cfg_hold),
     .stream_idle      (stream_idle),
     .commit_apply     (commit_apply),
+    .cfg_active       (cfg_active),
     .port_touch       (port_touch),
     .region_dropped   (region_dropped),
     .region_read      (region_read),
diff --git a/rtl/srs_config.sv b/rtl/srs_config.sv
index 3fa3457..4812225 100644
--- a/rtl/srs_config.sv
+++ b/rtl/srs_config.sv
@@ -36,6 +36,7 @@ module srs_config (
   output logic         cfg_hold,
   input  logic         stream_idle,
   output logic         commit_apply,
+  output logic         cfg_active,
   output logic [63:0]  port_touch,
 
   input  logic         region_dropped,
@@ -142,6 +143,17 @@ module srs_config (
     end
   end
 
+  // Configuration active (STATUS bit 5): cleared by the compute reset, set in
+  // the cycle that a commit loads the active configuration. It is a register,
+  // so the ring domain's synchronizer samples a level that has no glitch.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cfg_active <= 1'b0;
+    end else if (copy) begin
+      cfg_active <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Next-hop clear mask
   // ---------------------------------------------------------------------------
diff --git a/rtl/srs_ring.sv b/rtl/srs_ring.sv
index f5edf96..ee9e15b 100644
--- a/rtl/srs_ring.sv
+++ b/rtl/srs_ring.sv
@@ -19,6 +19,7 @@ module srs_ring (
 
   output logic         commit_req,
   input  logic         commit_ack_async,
+  input  logic         cfg_active_async,
   output logic         snap_req,
   input  logic         snap_ack_async,
   input  logic [63:0]  snap_counters_async,
@@ -258,11 +259,22 @@ module srs_ring (
   // Register read
   // ---------------------------------------------------------------------------
 
-  logic [4:0]  status;
+  logic [5:0]  status;
   logic [15:0] snap_word;
   logic [15:0] read_data;
+  logic        cfg_active;
+
+  // Configuration active, from the compute domain. The synchronizer has no
+  // reset: it keeps sampling through a ring reset, whose minimum length
+  // refills both stages, so the bit reads the compute side's value again as
+  // soon as the ring domain leaves reset.
+  srs_sync u_active_sync (
+    .clk (ring_clk),
+    .d   (cfg_active_async),
+    .q   (cfg_active)
+  );
 
-  assign status = {bseq_busy, snap_done, snap_busy, commit_done, commit_busy};
+  assign status = {cfg_active, bseq_busy, snap_done, snap_busy, commit_done, commit_busy};
 
   always_comb begin
     case (word_address[2:0])
@@ -276,7 +288,7 @@ module srs_ring (
   always_comb begin
     read_data = '0;
     if (sel_status) begin
-      read_data = {11'd0, status};
+      read_data = {10'd0, status};
     end
     if (sel_shifts) begin
       read_data = {3'd0, shadow_wb_shift, 3'd0, shadow_sb_shift};
