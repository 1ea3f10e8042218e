diff --git a/rtl/vdc.sv b/rtl/vdc.sv
index cf7fa02..6407767 100644
--- a/rtl/vdc.sv
+++ b/rtl/vdc.sv
@@ -47,6 +47,10 @@ module vdc #(
   logic port_rst_n;
   logic fch_rst_sync_n;
   logic mgmt_rst_sync_n;
+  logic fch_rst_core_async_n;
+  logic core_rst_fch_async_n;
+  logic core_rst_mgmt_async_n;
+  logic fch_rst_mgmt_async_n;
   logic fch_rst_core_n;
   logic core_rst_fch_n;
   logic core_rst_mgmt_n;
@@ -109,6 +113,8 @@ module vdc #(
   logic [7:0][63:0] st_wdata;
   logic [7:0][1:0]  wr_ptr;
   logic [7:0][1:0]  rd_ptr;
+  logic [7:0]       lost_tgl;
+  logic             lane_lost;
   logic [7:0]       lane_ready;
   logic [7:0]       lanes_ready;
   logic [7:0]       flush_done;
@@ -124,6 +130,7 @@ module vdc #(
   logic [7:0]       cfg_lane_ack_tgl;
   logic             start_tgl;
   logic             start_ack_tgl;
+  logic             lanes_current;
   logic [199:0]     stat_core;
   logic             stat_core_tgl;
   logic             stat_core_ack_tgl;
@@ -160,27 +167,70 @@ module vdc #(
   vdc_rst_sync u_fch_rst_core (
     .clk       (core_clk),
     .arst_n    (fch_rst_n),
-    .rst_n_out (fch_rst_core_n)
+    .rst_n_out (fch_rst_core_async_n)
   );
 
   vdc_rst_sync u_core_rst_fch (
     .clk       (fch_clk),
     .arst_n    (core_rst_n),
-    .rst_n_out (core_rst_fch_n)
+    .rst_n_out (core_rst_fch_async_n)
   );
 
   vdc_rst_sync u_core_rst_mgmt (
     .clk       (mgmt_clk),
     .arst_n    (core_rst_n),
-    .rst_n_out (core_rst_mgmt_n)
+    .rst_n_out (core_rst_mgmt_async_n)
   );
 
   vdc_rst_sync u_fch_rst_mgmt (
     .clk       (mgmt_clk),
     .arst_n    (fch_rst_n),
-    .rst_n_out (fch_rst_mgmt_n)
+    .rst_n_out (fch_rst_mgmt_async_n)
   );
 
+  // another domain's reset is logic in a running domain, so it is taken there on the clock before any use, and
+  // every flop sees it in the same cycle
+  vdc_sync #(.WIDTH(1)) u_fch_rst_core_flag (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (fch_rst_core_async_n),
+    .q     (fch_rst_core_n)
+  );
+
+  vdc_sync #(.WIDTH(1)) u_core_rst_fch_flag (
+    .clk   (fch_clk),
+    .rst_n (1'b1),
+    .d     (core_rst_fch_async_n),
+    .q     (core_rst_fch_n)
+  );
+
+  // one flop is enough in the 10 ns cycle of mgmt_clk, and keeps the acknowledge after a reset within its bound
+  logic core_rst_mgmt_flag_n;
+  logic fch_rst_mgmt_flag_n;
+
+  always_ff @(posedge mgmt_clk) begin
+    core_rst_mgmt_flag_n <= core_rst_mgmt_async_n;
+    fch_rst_mgmt_flag_n  <= fch_rst_mgmt_async_n;
+  end
+
+  assign core_rst_mgmt_n = core_rst_mgmt_flag_n;
+  assign fch_rst_mgmt_n  = fch_rst_mgmt_flag_n;
+
+  // a core reset shorter than two mgmt_clk cycles can end before the register file has cleared what it sends the
+  // core, so the core reads each of those signals low from the start of its reset until the flag has risen again:
+  // the register file clears them at every edge that the flag is low, and they are low when it rises
+  logic core_from_mgmt_n;
+  logic cfg_core_tgl_core;
+  logic start_tgl_core;
+  logic lanes_current_core;
+  logic stat_core_ack_tgl_core;
+
+  assign core_from_mgmt_n       = core_rst_mgmt_async_n & core_rst_mgmt_flag_n;
+  assign cfg_core_tgl_core      = cfg_core_tgl & core_from_mgmt_n;
+  assign start_tgl_core         = start_tgl & core_from_mgmt_n;
+  assign lanes_current_core     = lanes_current & core_from_mgmt_n;
+  assign stat_core_ack_tgl_core = stat_core_ack_tgl & core_from_mgmt_n;
+
   // read port
   vdc_ingress #(.N_ENGINES(N_ENGINES)) u_ingress (
     .clk          (core_clk),
@@ -233,13 +283,14 @@ module vdc #(
     .clk               (core_clk),
     .rst_n             (core_rst_sync_n),
     .cfg_core          (cfg_core),
-    .cfg_core_tgl      (cfg_core_tgl),
+    .cfg_core_tgl      (cfg_core_tgl_core),
     .cfg_core_ack_tgl  (cfg_core_ack_tgl),
-    .start_tgl         (start_tgl),
+    .start_tgl         (start_tgl_core),
     .start_ack_tgl     (start_ack_tgl),
+    .lanes_current     (lanes_current_core),
     .stat_core         (stat_core),
     .stat_core_tgl     (stat_core_tgl),
-    .stat_core_ack_tgl (stat_core_ack_tgl),
+    .stat_core_ack_tgl (stat_core_ack_tgl_core),
     .pwr_fail_n        (pwr_fail_n),
     .free              (free),
     .soon              (soon),
@@ -247,6 +298,7 @@ module vdc #(
     .done_valid        (done_valid),
     .done_kind         (done_kind),
     .lost_pulse        (lost_pulse),
+    .lane_lost         (lane_lost),
     .rsv_valid         (rsv_valid),
     .rsv_block         (rsv_block),
     .rsv_raw           (rsv_raw),
@@ -336,10 +388,12 @@ module vdc #(
     .st_wdata       (st_wdata),
     .wr_ptr         (wr_ptr),
     .rd_ptr         (rd_ptr),
+    .lost_tgl       (lost_tgl),
     .lane_ready     (lane_ready),
     .flush_req      (flush_req),
     .flush_sent     (flush_sent),
-    .lanes_ready    (lanes_ready)
+    .lanes_ready    (lanes_ready),
+    .lane_lost      (lane_lost)
   );
 
   // flash lanes, lane 0 north-most
@@ -354,6 +408,7 @@ module vdc #(
       .st_wdata          (st_wdata[l]),
       .wr_ptr            (wr_ptr[l]),
       .rd_ptr            (rd_ptr[l]),
+      .lost_tgl_out      (lost_tgl[l]),
       .lane_ready        (lane_ready[l]),
       .flush_done        (flush_done[l]),
       .dq                (fch_dq[16*l +: 16]),
@@ -391,6 +446,7 @@ module vdc #(
     .cfg_lane_ack_tgl  (cfg_lane_ack_tgl),
     .start_tgl         (start_tgl),
     .start_ack_tgl     (start_ack_tgl),
+    .lanes_current     (lanes_current),
     .stat_core         (stat_core),
     .stat_core_tgl     (stat_core_tgl),
     .stat_core_ack_tgl (stat_core_ack_tgl),
diff --git a/rtl/vdc_dist.sv b/rtl/vdc_dist.sv
index 9fd67bf..a08c1f9 100644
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
@@ -23,6 +24,7 @@ module vdc_dist #(
   input  logic [N_ENGINES-1:0]     done_valid,
   input  logic [2*N_ENGINES-1:0]   done_kind,
   input  logic [N_ENGINES-1:0]     lost_pulse,
+  input  logic                     lane_lost,
   output logic [N_ENGINES-1:0]     rsv_valid,
   output logic [31:0]              rsv_block,
   output logic                     rsv_raw,
@@ -75,6 +77,8 @@ module vdc_dist #(
   logic cfg_seen;
   logic start_sync;
   logic start_seen;
+  logic start_held;
+  logic lanes_sync;
   logic stat_ack_sync;
   logic [7:0] flush_done_sync;
   logic [7:0] flush_low_seen;
@@ -101,7 +105,7 @@ module vdc_dist #(
 
   logic [N_ENGINES-1:0]   done_q;
   logic [2*N_ENGINES-1:0] kind_q;
-  logic [N_ENGINES-1:0]   lost_q;
+  logic [N_ENGINES:0]     lost_q;
   logic [2:0]             done_count;
   logic [2:0]             raw_count;
   logic [2:0]             abandon_count;
@@ -128,6 +132,13 @@ module vdc_dist #(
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
@@ -168,10 +179,21 @@ module vdc_dist #(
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
@@ -357,7 +379,7 @@ module vdc_dist #(
       lost_q <= '0;
     end else begin
       done_q <= done_valid;
-      lost_q <= lost_pulse;
+      lost_q <= {lane_lost, lost_pulse};
     end
     kind_q <= done_kind;
   end
@@ -373,6 +395,7 @@ module vdc_dist #(
       abandon_count = abandon_count + 3'(done_q[e] & (kind_q[2*e +: 2] == 2'd1));
       lost_count    = lost_count + 3'(lost_q[e]);
     end
+    lost_count = lost_count + 3'(lost_q[N_ENGINES]);
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/vdc_lane.sv b/rtl/vdc_lane.sv
index cb6ee36..32892f4 100644
--- a/rtl/vdc_lane.sv
+++ b/rtl/vdc_lane.sv
@@ -13,6 +13,7 @@ module vdc_lane #(
   input  logic [1:0]  wr_ptr,
 
   output logic [1:0]  rd_ptr,
+  output logic        lost_tgl_out,
   output logic        lane_ready,
   output logic        flush_done,
 
@@ -90,6 +91,7 @@ module vdc_lane #(
   // lane state
   state_t      state;
   logic        stat_for_final;
+  logic        readback;
   logic        in_dump;
   logic        page_open;
   logic [15:0] page_left;
@@ -158,7 +160,7 @@ module vdc_lane #(
   logic cfg_ack;
   logic cfg_pending;
 
-  vdc_sync #(.WIDTH(1)) u_cfg_sync (
+  vdc_sync_armed u_cfg_sync (
     .clk   (fch_clk),
     .rst_n (rst_n),
     .d     (cfg_lane_tgl),
@@ -256,7 +258,8 @@ module vdc_lane #(
       S_IDLE: begin
         if (cfg_pending && !in_dump) begin
           apply_cfg = 1'b1;
-        end else if (avail && has_config && all_retired) begin
+        end else if (avail && (!has_config || all_retired)) begin
+          // after a lane reset the read pointer, which the reset keeps, walks up to the crossbar's cleared one
           discard = 1'b1;
         end else if (avail && has_config) begin
           stage_re     = 1'b1;
@@ -395,7 +398,7 @@ module vdc_lane #(
 
       S_FINAL: begin
         if (check_target >= targets) begin
-          finish_flush = 1'b1;
+          finish_flush = !readback;
           state_next   = S_IDLE;
         end else if (unchecked_read[check_target]) begin
           start_check = 1'b1;
@@ -416,9 +419,10 @@ module vdc_lane #(
       out_dq  = {4'd0, status_target, OP_STATUS};
     end
 
-    // a core reset abandons the open page and the staging slots without a confirm
+    // a core reset abandons the open page and the staging slots without a confirm, and the programs that it
+    // leaves unchecked are read back at once, while the round pointers still give their pages
     if (!core_rst_fch_n) begin
-      state_next   = S_IDLE;
+      state_next   = confirmed != '0 ? S_FINAL : S_IDLE;
       out_ctl      = CTL_IDLE;
       out_dq       = '0;
       stage_re     = 1'b0;
@@ -448,12 +452,19 @@ module vdc_lane #(
     if (!rst_n) begin
       state          <= S_IDLE;
       stat_for_final <= 1'b0;
+      readback       <= 1'b0;
       check_target   <= '0;
       wait_count     <= '0;
       polls_left     <= '0;
     end else begin
       state <= state_next;
 
+      if (!core_rst_fch_n) begin
+        readback <= 1'b1;
+      end else if (start_final) begin
+        readback <= 1'b0;
+      end
+
       if (start_check) begin
         stat_for_final <= state == S_FINAL;
         polls_left     <= poll_limit;
@@ -463,7 +474,7 @@ module vdc_lane #(
 
       if (state == S_SELECT) begin
         check_target <= round_target;
-      end else if (start_final) begin
+      end else if (start_final || !core_rst_fch_n) begin
         check_target <= '0;
       end else if (next_final) begin
         check_target <= check_target + 4'd1;
@@ -490,7 +501,6 @@ module vdc_lane #(
       page_left   <= '0;
       page_target <= '0;
       page_index  <= '0;
-      rd_gray     <= '0;
     end else begin
       if (!core_rst_fch_n) begin
         beat <= '0;
@@ -524,11 +534,43 @@ module vdc_lane #(
         page_left <= page_left - 16'd1;
       end
 
-      if (!core_rst_fch_n) begin
-        rd_gray <= '0;
-      end else if (record_done || discard) begin
+    end
+  end
+
+  // the read pointer and the count of records in the open page outlast a lane reset, so that the crossbar can
+  // count the slots that the reset discards and the lane the records of the page that it abandons. Those
+  // records leave as a toggle to the core every eighth cycle, before the lane takes a slot again.
+  // The count is a maximal 16-bit LFSR stepped forward for a record and back for a loss, which needs no carry chain.
+  localparam logic [15:0] COUNT_ZERO = 16'h0001;
+
+  logic [15:0] page_records;
+  logic [2:0]  lost_wait;
+  logic        lost_tgl;
+  logic        lost_left;
+
+  always_ff @(posedge fch_clk) begin
+    lost_left <= page_records != COUNT_ZERO && !page_open;
+  end
+
+  always_ff @(posedge fch_clk) begin
+    if (!core_rst_fch_n) begin
+      rd_gray      <= '0;
+      page_records <= COUNT_ZERO;
+      lost_wait    <= '0;
+      lost_tgl     <= 1'b0;
+    end else begin
+      if (rst_n && (record_done || discard)) begin
         rd_gray <= rd_gray_inc;
       end
+      lost_wait <= lost_left ? lost_wait + 3'd1 : 3'd0;
+      if (lost_left && lost_wait == 3'd7) begin
+        page_records <= {page_records[0] ^ page_records[15] ^ page_records[13] ^ page_records[4], page_records[15:1]};
+        lost_tgl     <= ~lost_tgl;
+      end else if (rst_n && emit_confirm) begin
+        page_records <= COUNT_ZERO;
+      end else if (rst_n && record_done && !rec_flush) begin
+        page_records <= {page_records[14:0], page_records[15] ^ page_records[14] ^ page_records[12] ^ page_records[3]};
+      end
     end
   end
 
@@ -615,11 +657,12 @@ module vdc_lane #(
         flush_done_q <= 1'b0;
       end
 
-      ready_q <= has_config & ~all_retired;
+      ready_q <= has_config & ~all_retired & ~lost_left;
     end
   end
 
-  assign rd_ptr     = rd_gray;
+  assign rd_ptr       = rd_gray;
+  assign lost_tgl_out = lost_tgl;
   assign flush_done = flush_done_q;
   assign lane_ready = ready_q;
 
diff --git a/rtl/vdc_regs.sv b/rtl/vdc_regs.sv
index 9f03b30..de4059a 100644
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
@@ -507,11 +533,36 @@ module vdc_regs #(
   always_ff @(posedge mgmt_clk) begin
     if (!fch_rst_mgmt_n) begin
       cfg_lane_tgl <= 1'b0;
-    end else if (lane_send) begin
+    end else if (lane_send || lane_resend) begin
       cfg_lane_tgl <= ~cfg_lane_tgl;
     end
   end
 
+  // a mgmt reset leaves these as they are, so that a configuration held everywhere can still start a dump,
+  // also once a later lane reset has had the lanes' last bundle sent again
+  logic held_everywhere;
+  logic lanes_back;
+
+  assign lanes_back = held_everywhere && lane_valid && lane_idle && !lane_again && (&lanes_has_config);
+
+  always_ff @(posedge mgmt_clk) begin
+    if (!core_rst_mgmt_n || commit) begin
+      held_everywhere <= 1'b0;
+    end else if (lanes_current) begin
+      held_everywhere <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge mgmt_clk) begin
+    if (!core_rst_mgmt_n || !fch_rst_mgmt_n) begin
+      lanes_current <= 1'b0;
+    end else if (commit) begin
+      lanes_current <= 1'b0;
+    end else if ((core_taken && lanes_have) || lanes_back) begin
+      lanes_current <= 1'b1;
+    end
+  end
+
   always_ff @(posedge mgmt_clk) begin
     if (!core_rst_mgmt_n) begin
       start_tgl <= 1'b0;
@@ -528,7 +579,9 @@ module vdc_regs #(
 
   always_ff @(posedge mgmt_clk) begin
     if (lane_send) begin
-      cfg_lane <= {held_lane, ~lanes_loaded};
+      cfg_lane <= {held_lane, 1'b1};
+    end else if (lane_resend) begin
+      cfg_lane[0] <= ~lanes_loaded;
     end
   end
 
diff --git a/rtl/vdc_sync_armed.sv b/rtl/vdc_sync_armed.sv
new file mode 100644
index 0000000..dceb298
--- /dev/null
+++ b/rtl/vdc_sync_armed.sv
@@ -0,0 +1,34 @@
+module vdc_sync_armed (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  logic [1:0] sync_stage;
+  logic [1:0] arm_sync_stage;
+  logic [1:0] fill;
+  logic       armed;
+
+  // the sender clears its toggle some of its cycles after this side's reset, which can be after this side is out
+  // of reset, so the output stays low until the toggle has been seen low once. A synchronizer of its own sees it,
+  // so that each first stage feeds only its second
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sync_stage     <= '0;
+      arm_sync_stage <= '0;
+      fill           <= '0;
+      armed          <= 1'b0;
+    end else begin
+      sync_stage     <= {sync_stage[0] & armed, d};
+      arm_sync_stage <= {arm_sync_stage[0], d};
+      fill           <= {fill[0], 1'b1};
+      if (fill[1] && !arm_sync_stage[1]) begin
+        armed <= 1'b1;
+      end
+    end
+  end
+
+  assign q = sync_stage[1];
+
+endmodule
diff --git a/rtl/vdc_xbar.sv b/rtl/vdc_xbar.sv
index cfbb485..2d95c0f 100644
--- a/rtl/vdc_xbar.sv
+++ b/rtl/vdc_xbar.sv
@@ -19,12 +19,16 @@ module vdc_xbar #(
   output logic [7:0][63:0]                st_wdata,
   output logic [7:0][1:0]                 wr_ptr,
   input  logic [7:0][1:0]                 rd_ptr,
+  input  logic [7:0]                      lost_tgl,
   input  logic [7:0]                      lane_ready,
 
   // flush at the end of a dump
   input  logic                            flush_req,
   output logic                            flush_sent,
-  output logic [7:0]                      lanes_ready
+  output logic [7:0]                      lanes_ready,
+
+  // one chunk that a lane reset lost in the slots or in a lane's open page
+  output logic                            lane_lost
 );
 
   localparam int N_LANES   = 8;
@@ -67,6 +71,17 @@ module vdc_xbar #(
   logic [N_LANES-1:0]      word_tag;
   logic [N_LANES-1:0][63:0] word_data;
 
+  logic [N_LANES-1:0]        lost_sync;
+  logic [N_LANES-1:0]        lost_seen;
+  logic [N_LANES-1:0]        lost_toggled;
+  logic [N_LANES-1:0][1:0]   wr_held;
+  logic [N_LANES-1:0]        flush_held;
+  logic [3:0]                fch_rst_seen;
+  logic [N_LANES-1:0][1:0]   slot_count;
+  logic [N_LANES-1:0][1:0]   slot_lost;
+  logic [N_LANES-1:0][1:0]   record_lost;
+  logic [2:0]                serve_lane;
+
   // column pipelines
   // engine e stands in column e / 2, which is N_COLUMNS - e / 2 boundaries from the east end,
   // and every path to and from it has one register at each boundary
@@ -123,16 +138,23 @@ module vdc_xbar #(
     assign eligible[e] = east_req[e] & !busy;
   end
 
-  // pointer crossings
+  // pointer crossings; the lanes keep their read pointers through a lane reset
   assign sync_rst_n = rst_n & fch_rst_core_n;
 
   vdc_sync #(.WIDTH(2 * N_LANES)) u_rd_sync (
     .clk   (clk),
-    .rst_n (sync_rst_n),
+    .rst_n (rst_n),
     .d     (rd_ptr),
     .q     (rd_sync)
   );
 
+  vdc_sync #(.WIDTH(N_LANES)) u_lost_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (lost_tgl),
+    .q     (lost_sync)
+  );
+
   vdc_sync #(.WIDTH(N_LANES)) u_ready_sync (
     .clk   (clk),
     .rst_n (sync_rst_n),
@@ -262,6 +284,48 @@ module vdc_xbar #(
     end
   end
 
+  // lost chunks: those that a lane reset discards from the slots, counted from the write side as it stood before
+  // the reset and the read pointer that the lane keeps once it has settled, and one for each toggle of a lane's
+  // lost records. They wait in each lane's counts, and the lanes are served in turn, one chunk in a cycle.
+  // copies of the write side and slot counts follow their sources, with no reset
+  always_ff @(posedge clk) begin
+    if (!fch_rst_seen[0]) begin
+      wr_held    <= wr_count;
+      flush_held <= flush_written;
+    end
+    for (int l = 0; l < N_LANES; l++) begin
+      slot_count[l] <= wr_held[l] - rd_count[l] - 2'(flush_held[l] & (wr_held[l] != rd_count[l]));
+    end
+    lost_seen    <= lost_sync;
+    lost_toggled <= lost_sync ^ lost_seen;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fch_rst_seen <= '0;
+      slot_lost    <= '0;
+      record_lost  <= '0;
+      serve_lane   <= '0;
+      lane_lost    <= 1'b0;
+    end else begin
+      fch_rst_seen <= {fch_rst_seen[2:0], !fch_rst_core_n};
+      serve_lane   <= serve_lane + 3'd1;
+      lane_lost    <= slot_lost[serve_lane] != '0 || record_lost[serve_lane] != '0;
+      for (int l = 0; l < N_LANES; l++) begin
+        if (fch_rst_seen[3:2] == 2'b01) begin
+          slot_lost[l] <= slot_count[l];
+        end else if (serve_lane == 3'(l) && slot_lost[l] != '0) begin
+          slot_lost[l] <= slot_lost[l] - 2'd1;
+        end
+        if (lost_toggled[l] && !(serve_lane == 3'(l) && slot_lost[l] == '0 && record_lost[l] != '0)) begin
+          record_lost[l] <= record_lost[l] + 2'd1;
+        end else if (!lost_toggled[l] && serve_lane == 3'(l) && slot_lost[l] == '0 && record_lost[l] != '0) begin
+          record_lost[l] <= record_lost[l] - 2'd1;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flush_sent <= 1'b0;
