diff --git a/rtl/vdc.sv b/rtl/vdc.sv
index cf7fa02..b0bb674 100644
--- a/rtl/vdc.sv
+++ b/rtl/vdc.sv
@@ -124,6 +124,7 @@ module vdc #(
   logic [7:0]       cfg_lane_ack_tgl;
   logic             start_tgl;
   logic             start_ack_tgl;
+  logic             lanes_current;
   logic [199:0]     stat_core;
   logic             stat_core_tgl;
   logic             stat_core_ack_tgl;
@@ -237,6 +238,7 @@ module vdc #(
     .cfg_core_ack_tgl  (cfg_core_ack_tgl),
     .start_tgl         (start_tgl),
     .start_ack_tgl     (start_ack_tgl),
+    .lanes_current     (lanes_current),
     .stat_core         (stat_core),
     .stat_core_tgl     (stat_core_tgl),
     .stat_core_ack_tgl (stat_core_ack_tgl),
@@ -391,6 +393,7 @@ module vdc #(
     .cfg_lane_ack_tgl  (cfg_lane_ack_tgl),
     .start_tgl         (start_tgl),
     .start_ack_tgl     (start_ack_tgl),
+    .lanes_current     (lanes_current),
     .stat_core         (stat_core),
     .stat_core_tgl     (stat_core_tgl),
     .stat_core_ack_tgl (stat_core_ack_tgl),
diff --git a/rtl/vdc_dist.sv b/rtl/vdc_dist.sv
index 9fd67bf..d0b32cf 100644
--- a/rtl/vdc_dist.sv
+++ b/rtl/vdc_dist.sv
@@ -10,6 +10,7 @@ module vdc_dist #(
   output logic                     cfg_core_ack_tgl,
   input  logic                     start_tgl,
   output logic                     start_ack_tgl,
+  input  logic                     lanes_current,
   output logic [199:0]             stat_core,
   output logic                     stat_core_tgl,
   input  logic                     stat_core_ack_tgl,
@@ -75,6 +76,8 @@ module vdc_dist #(
   logic cfg_seen;
   logic start_sync;
   logic start_seen;
+  logic start_held;
+  logic lanes_sync;
   logic stat_ack_sync;
   logic [7:0] flush_done_sync;
   logic [7:0] flush_low_seen;
@@ -128,6 +131,13 @@ module vdc_dist #(
     .q     (start_sync)
   );
 
+  vdc_sync #(.WIDTH(1)) u_lanes_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (lanes_current),
+    .q     (lanes_sync)
+  );
+
   vdc_sync #(.WIDTH(1)) u_stat_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -168,10 +178,21 @@ module vdc_dist #(
   // a configuration that arrives during a dump waits, unacknowledged, until the dump is done
   assign quiet       = (state == ST_IDLE) | (state == ST_DONE);
   assign start_event = armed & (start_sync != start_seen);
-  assign start_now   = quiet & fresh & ((arm & fail) | start_event);
+  assign start_now   = quiet & fresh & lanes_sync & ((arm & fail) | start_event | start_held);
   assign take_config = armed & quiet & !start_now & !dump_start & (cfg_sync != cfg_seen);
   assign error_clear = dump_start;
 
+  // a START that comes before the lanes hold the lane part of the configuration waits for them
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else if (start_now) begin
+      start_held <= 1'b0;
+    end else if (quiet && fresh && start_event) begin
+      start_held <= 1'b1;
+    end
+  end
+
   // the start is registered once before it fans out to every counter of the core
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/vdc_regs.sv b/rtl/vdc_regs.sv
index 9f03b30..7e9aba4 100644
--- a/rtl/vdc_regs.sv
+++ b/rtl/vdc_regs.sv
@@ -24,6 +24,7 @@ module vdc_regs #(
   input  logic [7:0]       cfg_lane_ack_tgl,
   output logic             start_tgl,
   input  logic             start_ack_tgl,
+  output logic             lanes_current,
 
   // status snapshots from the core and the lanes
   input  logic [199:0]     stat_core,
@@ -145,6 +146,9 @@ module vdc_regs #(
   logic       lane_dirty;
   logic       lane_sent;
   logic       lanes_loaded;
+  logic       lane_valid;
+  logic       lane_again;
+  logic       core_taken;
   logic       core_has;
   logic       lanes_have;
 
@@ -172,8 +176,9 @@ module vdc_regs #(
 
   assign core_idle  = core_ack_sync == cfg_core_tgl;
   assign lane_idle  = lane_ack_sync == {8{cfg_lane_tgl}};
-  assign core_has   = core_sent & core_idle & core_has_config;
-  assign lanes_have = lane_sent & lane_idle & (&lanes_has_config);
+  assign core_taken = core_sent & core_idle;
+  assign core_has   = core_taken & core_has_config;
+  assign lanes_have = core_has & lane_sent & lane_idle & !lane_again & (&lanes_has_config);
 
   // status receive sides
   logic       core_snap_rst_n;
@@ -447,9 +452,13 @@ module vdc_regs #(
 
   logic core_send;
   logic lane_send;
+  logic lane_resend;
 
-  assign core_send = rst_n && core_rst_mgmt_n && core_dirty && core_idle && !commit;
-  assign lane_send = rst_n && fch_rst_mgmt_n && lane_dirty && lane_idle && !commit;
+  // a commit's lane part goes out only once the core has taken its core part, and a lane reset gets
+  // the bundle that the lanes last had, which during a dump is the running dump's
+  assign core_send   = rst_n && core_rst_mgmt_n && core_dirty && core_idle && !commit;
+  assign lane_send   = rst_n && fch_rst_mgmt_n && lane_dirty && lane_idle && !commit && core_taken;
+  assign lane_resend = rst_n && fch_rst_mgmt_n && lane_again && lane_idle && !commit && !lane_send;
 
   always_ff @(posedge mgmt_clk) begin
     if (!rst_n) begin
@@ -458,7 +467,6 @@ module vdc_regs #(
       core_sent    <= 1'b0;
       lane_dirty   <= 1'b0;
       lane_sent    <= 1'b0;
-      lanes_loaded <= 1'b0;
     end else begin
       if (commit) begin
         held <= 1'b1;
@@ -478,18 +486,36 @@ module vdc_regs #(
       if (commit) begin
         lane_dirty <= 1'b1;
         lane_sent  <= 1'b0;
-      end else if (!fch_rst_mgmt_n) begin
-        lane_dirty <= held;
-        lane_sent  <= 1'b0;
       end else if (lane_send) begin
         lane_dirty <= 1'b0;
         lane_sent  <= 1'b1;
       end
 
-      // pointers load once for each commit, on the first transfer that every lane takes
-      if (commit) begin
+    end
+  end
+
+  // a running dump needs the lanes' last bundle after a lane reset, also after a mgmt reset, so only a
+  // reset of all three domains forgets it
+  always_ff @(posedge mgmt_clk) begin
+    if (!rst_n && !core_rst_mgmt_n && !fch_rst_mgmt_n) begin
+      lane_valid   <= 1'b0;
+      lane_again   <= 1'b0;
+      lanes_loaded <= 1'b0;
+    end else begin
+      if (lane_send) begin
+        lane_valid <= 1'b1;
+      end
+
+      if (!fch_rst_mgmt_n) begin
+        lane_again <= lane_valid;
+      end else if (lane_send || lane_resend) begin
+        lane_again <= 1'b0;
+      end
+
+      // pointers load once for each bundle, on the first transfer that every lane takes
+      if (lane_send) begin
         lanes_loaded <= 1'b0;
-      end else if (lane_sent && lane_idle && cfg_lane[0]) begin
+      end else if (lane_valid && lane_idle && !lane_again && cfg_lane[0]) begin
         lanes_loaded <= 1'b1;
       end
     end
@@ -507,11 +533,22 @@ module vdc_regs #(
   always_ff @(posedge mgmt_clk) begin
     if (!fch_rst_mgmt_n) begin
       cfg_lane_tgl <= 1'b0;
-    end else if (lane_send) begin
+    end else if (lane_send || lane_resend) begin
       cfg_lane_tgl <= ~cfg_lane_tgl;
     end
   end
 
+  // a mgmt reset leaves this as it is, so that a configuration held everywhere can still start a dump
+  always_ff @(posedge mgmt_clk) begin
+    if (!core_rst_mgmt_n || !fch_rst_mgmt_n) begin
+      lanes_current <= 1'b0;
+    end else if (commit) begin
+      lanes_current <= 1'b0;
+    end else if (core_taken && lanes_have) begin
+      lanes_current <= 1'b1;
+    end
+  end
+
   always_ff @(posedge mgmt_clk) begin
     if (!core_rst_mgmt_n) begin
       start_tgl <= 1'b0;
@@ -528,7 +565,9 @@ module vdc_regs #(
 
   always_ff @(posedge mgmt_clk) begin
     if (lane_send) begin
-      cfg_lane <= {held_lane, ~lanes_loaded};
+      cfg_lane <= {held_lane, 1'b1};
+    end else if (lane_resend) begin
+      cfg_lane[0] <= ~lanes_loaded;
     end
   end
 
