diff --git a/design.json b/design.json
index b80a296..c25a84d 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=resets_min",
       "+test=reqchan",
       "+test=lanes",
-      "+test=regs",
+      "+test=regs +cfg_commit",
       "+test=limits"
     ]
   },
diff --git a/tb/vdc_flash_model.sv b/tb/vdc_flash_model.sv
index 54bfbb5..fa9dd4b 100644
--- a/tb/vdc_flash_model.sv
+++ b/tb/vdc_flash_model.sv
@@ -107,6 +107,7 @@ module vdc_flash_model #(
   endfunction
 
   task automatic program_setup(int t);
+    take_parts_due(LANE);
     if (loading) begin
       if (epoch == load_epoch && fch_resets == load_fch_resets)
         fail($sformatf("lane %0d: program setup on target %0d before the page on target %0d was confirmed", LANE, t, load_target));
@@ -161,6 +162,29 @@ module vdc_flash_model #(
     next_target = load_target + 1;
   endtask
 
+  // a lane moves on in round order at the setup command, so a setup that an fch reset cuts before its address cycles
+  // still counts, and the lane goes on after it
+  task automatic take_cut_setup();
+    int unsigned index;
+    int t;
+    int unsigned reload_index;
+    int reload_target;
+    if (!loading || address_cycles == 2)
+      return;
+    round_position(next_index, next_target, index, t);
+    round_position(reload_base, 0, reload_index, reload_target);
+    if (reload_pending[LANE] && load_target == reload_target) begin
+      reload_pending[LANE] = 0;
+      index = reload_index;
+    end else if (!started || load_target != t) begin
+      return;
+    end
+    loading = 0;
+    started = 1;
+    next_index = index;
+    next_target = load_target + 1;
+  endtask
+
   task automatic program_confirm(int t);
     Page page;
     if (!loading) begin
@@ -360,6 +384,7 @@ module vdc_flash_model #(
 
   // a lane reset clears all but the round position, and abandons the page in progress
   always @(fch_resets) begin
+    take_cut_setup();
     foreach (retired[t]) begin
       if (unchecked[t])
         unchecked_programs[LANE]--;
diff --git a/tb/vdc_tb.sv b/tb/vdc_tb.sv
index 5d87f7b..12e0ade 100644
--- a/tb/vdc_tb.sv
+++ b/tb/vdc_tb.sv
@@ -289,17 +289,9 @@ module vdc_tb;
     reg_write(REG_CTRL, {31'd0, c.arm});
   endtask
 
-  task automatic expect_lane_config(dump_config_t c);
-    // a lane that has begun a record of the running dump takes no configuration until its flush
-    foreach (reload_after_flush[l])
-      reload_after_flush[l] = lane_in_dump[l] && !all_retired(l);
-    page_words = c.page_words;
-    targets = c.targets;
-    poll_interval = c.poll[15:0];
-    poll_limit = c.poll[31:16];
-    reload_base = c.page_base;
-    foreach (reload_pending[l])
-      reload_pending[l] = 1;
+  // a commit during a dump names that dump, whose rest the lanes write in the configuration that it started from
+  task automatic expect_lane_config(dump_config_t c, int after_dump = -1);
+    commit_lane_part(c.page_words, c.targets, c.poll, c.page_base, after_dump);
   endtask
 
   task automatic wait_commit_bits(logic [31:0] mask, realtime limit = 20_000);
@@ -2582,7 +2574,7 @@ module vdc_tb;
     next.page_base = fresh_page_base() + 1000;
     map_blocks(next.base, next.blocks);
     write_config(next);
-    expect_lane_config(next);
+    expect_lane_config(next, dump);
     reg_write(REG_COMMIT, 32'd1);
     begin
       realtime give_up = $realtime + 200_000;
@@ -2669,7 +2661,7 @@ module vdc_tb;
       end
       stop_cycle = requests[mark].presented + stop_offset;
       write_config(next);
-      expect_lane_config(next);
+      expect_lane_config(next, dump);
       reg_write(REG_COMMIT, 32'd1);
       expect_true(core_cycle < stop_cycle, "the commit was written after the stop point");
       while (core_cycle < stop_cycle)
@@ -2739,6 +2731,8 @@ module vdc_tb;
     end
   endtask
 
+`include "vdc_tb_cfg_commit.svh"
+
   // each reset alone in mid-traffic, with an access in the first cycle after it
   task automatic wait_beat(int beat);
     realtime give_up = $realtime + 100_000;
@@ -3099,6 +3093,8 @@ module vdc_tb;
   initial
     if (chosen_test() == "regs") begin
       test_regs();
+      if ($test$plusargs("cfg_commit"))
+        test_cfg_commit();
       finish_run();
     end
 
diff --git a/tb/vdc_tb_cfg_commit.svh b/tb/vdc_tb_cfg_commit.svh
new file mode 100644
index 0000000..65437bc
--- /dev/null
+++ b/tb/vdc_tb_cfg_commit.svh
@@ -0,0 +1,780 @@
+  localparam int COMMIT_LATENCY_LIMIT = 16;
+  localparam int POINT_BEFORE_RECORDS = 0;
+  localparam int POINT_MID_DUMP = 1;
+  localparam int POINT_STOP = 2;
+  localparam int POINT_LAST_CYCLES = 3;
+  localparam int PAGE_BASE_STEP = 1000;
+
+  int latency_worst = -1;
+  int latency_worst_below = -1;
+  int latency_samples = 0;
+  int chain_first_dump = 0;
+
+  function automatic string point_name(int point);
+    case (point)
+      POINT_BEFORE_RECORDS: return "before the lanes' records";
+      POINT_MID_DUMP: return "in mid-dump";
+      POINT_STOP: return "at the stop point";
+      default: return "in the dump's last cycles";
+    endcase
+  endfunction
+
+  // COMMIT read back to back from its acknowledge; a read samples the bits at the edge that raises reg_ack, so the
+  // first read of 7 bounds the latency from above and the read before it from below
+  task automatic commit_timed(dump_config_t c, bit write_all = 1);
+    logic [31:0] value;
+    realtime acked;
+    int cycles;
+    int below = 0;
+    if (write_all)
+      write_config(c);
+    expect_lane_config(c);
+    lanes_configured = 1;
+    reg_write(REG_COMMIT, 32'd1);
+    acked = u_host.last_ack_at;
+    do begin
+      reg_read(REG_COMMIT, value);
+      cycles = int'($rtoi((u_host.last_ack_at - acked) / mgmt_period + 0.5));
+      if (value[2:0] != 3'b111)
+        below = cycles;
+    end while (value[2:0] != 3'b111 && cycles < 100);
+    latency_samples++;
+    if (cycles > latency_worst) begin
+      latency_worst = cycles;
+      latency_worst_below = below;
+    end
+    if (verbose)
+      $display("  commit latency: COMMIT read below 7 at %0d mgmt_clk cycles after the acknowledge, 7 at %0d", below, cycles);
+    expect_true(value[2:0] == 3'b111 && cycles <= COMMIT_LATENCY_LIMIT,
+                $sformatf("COMMIT reads 0x%0h %0d mgmt_clk cycles after its write's acknowledge, 7 is due within %0d",
+                          value, cycles, COMMIT_LATENCY_LIMIT));
+  endtask
+
+  function automatic int lanes_idle_since(realtime since);
+    int count = 0;
+    foreach (last_active_at[l])
+      count += last_active_at[l] < since;
+    return count;
+  endfunction
+
+  function automatic realtime lanes_last_active();
+    realtime latest = 0;
+    foreach (last_active_at[l])
+      if (last_active_at[l] > latest)
+        latest = last_active_at[l];
+    return latest;
+  endfunction
+
+  function automatic realtime programs_end(int dump);
+    realtime latest = 0;
+    foreach (pages[i])
+      if (pages[i].dump == dump && pages[i].programmed_at > latest)
+        latest = pages[i].programmed_at;
+    return latest;
+  endfunction
+
+  function automatic bit lanes_flushed(int dump);
+    foreach (lane_dump[l])
+      if (lane_dump[l] <= dump)
+        return 0;
+    return 1;
+  endfunction
+
+  // the lanes have flushed the dump and read every target back, so the dump is done a few cycles later
+  task automatic wait_lanes_done(int dump, realtime limit);
+    realtime give_up = $realtime + limit;
+    bit open;
+    do begin
+      #100;
+      open = !lanes_flushed(dump);
+      foreach (unchecked_programs[l])
+        open |= unchecked_programs[l] != 0;
+    end while (open && $realtime < give_up);
+    if (open)
+      fail($sformatf("dump %0d: the lanes had not flushed after %0.0f ns", dump, limit));
+    #200;
+  endtask
+
+  function automatic int requests_of(int mark, dump_config_t c);
+    int count = 0;
+    for (int i = mark; i < requests.size(); i++)
+      if (requests[i].address >= c.base && requests[i].address < c.base + c.blocks)
+        count++;
+    return count;
+  endfunction
+
+  // each lane starts the dump at PAGE_BASE on target 0 and writes pages of its own PAGE_WORDS on its own TARGETS
+  // below the next configuration's PAGE_BASE. A lane in reopened had a page open at an fch reset, which it abandons,
+  // so its first confirmed page may be the next one in round order.
+  task automatic check_dump_pages(dump_config_t c, int dump, int unsigned limit, bit [LANES-1:0] reopened = '0);
+    string start = $sformatf("page 0x%0h on target 0", c.page_base);
+    string after = c.targets > 1 ? $sformatf("page 0x%0h on target 1", c.page_base)
+                                 : $sformatf("page 0x%0h on target 0", c.page_base + 1);
+    for (int l = 0; l < LANES; l++) begin
+      int count = 0;
+      int bad = 0;
+      string first = "none";
+      foreach (pages[i]) begin
+        if (pages[i].lane != l || pages[i].dump != dump)
+          continue;
+        if (count == 0)
+          first = $sformatf("page 0x%0h on target %0d", pages[i].index, pages[i].target);
+        if (pages[i].words.size() != c.page_words || pages[i].target >= c.targets || pages[i].index < c.page_base
+            || pages[i].index >= limit) begin
+          if (bad == 0)
+            fail($sformatf("dump %0d lane %0d: page 0x%0h on target %0d of %0d words, the dump's configuration has pages 0x%0h up to 0x%0h of %0d words on %0d targets",
+                           dump, l, pages[i].index, pages[i].target, pages[i].words.size(), c.page_base, limit - 1,
+                           c.page_words, c.targets));
+          bad++;
+        end
+        count++;
+      end
+      checks++;
+      if (count == 0)
+        fail($sformatf("dump %0d lane %0d wrote no page", dump, l));
+      else if (first != start && !(reopened[l] && first == after))
+        fail($sformatf("dump %0d lane %0d starts with %s, PAGE_BASE is 0x%0h", dump, l, first, c.page_base));
+    end
+  endtask
+
+  task automatic recover_running(dump_config_t c, int dump, int started, ref Outcome outcomes [$]);
+    int missing_chunks;
+    Recovery::recover(dump, c.base, started, c.page_words, c.engines & engine_mask, outcomes, missing_chunks);
+    foreach (outcomes[k])
+      expect_true(outcomes[k].kind != KIND_MISSING, $sformatf("dump %0d block %0d not recovered with its own configuration",
+                                                                dump, k));
+  endtask
+
+  // one dump of the chain with the next configuration committed at the given point. The dump's index and first
+  // request are known on entry; the next one, started by power fail with ARM or later by START, is found by its
+  // DUMP_BASE. Registers of the next configuration are written ahead, so that the commit is one write.
+  task automatic chain_dump(input dump_config_t c, input dump_config_t next, input int point, input bit geometry,
+                            input int dump, input int mark, input bit next_by_power, output int next_mark);
+    realtime started_at = requests[mark].seen_at;
+    realtime acked;
+    realtime probe_at = 0;
+    logic [31:0] probe = '0;
+    realtime end_bound;
+    realtime give_up;
+    longint stop_cycle = requests[mark].presented + longint'(c.budget) - longint'(c.reserve);
+    int idle = -1;
+    int requested = 0;
+    int started;
+    Outcome outcomes [$];
+    dump_result_t r;
+    logic [31:0] state;
+    string change = geometry ? "new PAGE_WORDS and TARGETS" : "new PAGE_BASE";
+    string what = $sformatf("dump %0d, %s committed %s", dump, change, point_name(point));
+
+    // the commit point
+    give_up = $realtime + 100_000;
+    case (point)
+      POINT_BEFORE_RECORDS: begin
+        // a dump after the first waits for its first lane cycle, so that some lanes have records and some have none
+        if (dump > chain_first_dump)
+          while (lanes_idle_since(started_at) == LANES && $realtime < give_up)
+            @(posedge core_clk);
+      end
+      POINT_MID_DUMP: begin
+        while ((lanes_idle_since(started_at) > 0 || requests_of(mark, c) < c.blocks / 2) && $realtime < give_up)
+          @(posedge core_clk);
+        expect_true(requests_of(mark, c) < c.blocks, $sformatf("%s: every block requested at the commit", what));
+      end
+      POINT_STOP: begin
+        while (core_cycle < stop_cycle + 20 && $realtime < give_up)
+          @(posedge core_clk);
+      end
+      default: begin
+        realtime programmed;
+        while (!lanes_flushed(dump) && $realtime < give_up)
+          @(posedge mgmt_clk);
+        programmed = programs_end(dump);
+        if (programmed - 40 > $realtime)
+          #(programmed - 40 - $realtime);
+      end
+    endcase
+    expect_lane_config(next, dump);
+    reg_write(REG_COMMIT, 32'd1);
+    acked = u_host.last_ack_at;
+    requested = requests_of(mark, c);
+
+    // every lane would hold the lane part by now if nothing held it back
+    if (point == POINT_BEFORE_RECORDS) begin
+      #(COMMIT_LATENCY_LIMIT * mgmt_period);
+      idle = lanes_idle_since(started_at);
+      expect_true(idle > 0, $sformatf("%s: every lane had sent a cycle %0d mgmt_clk cycles after the commit", what,
+                                      COMMIT_LATENCY_LIMIT));
+    end
+    if (point != POINT_LAST_CYCLES && $realtime < acked + 2 * COMMIT_LATENCY_LIMIT * mgmt_period)
+      #(acked + 2 * COMMIT_LATENCY_LIMIT * mgmt_period - $realtime);
+    reg_read(REG_COMMIT, probe);
+    probe_at = u_host.last_ack_at;
+
+    // the dump's end, and the next dump's start
+    if (next_by_power) begin
+      give_up = $realtime + 200_000;
+      next_mark = -1;
+      while (next_mark < 0 && $realtime < give_up) begin
+        for (int i = mark; i < requests.size() && next_mark < 0; i++)
+          if (requests[i].address == next.base)
+            next_mark = i;
+        if (next_mark < 0)
+          #50;
+      end
+      end_bound = lanes_last_active();
+      if (next_mark < 0) begin
+        fail($sformatf("%s: the next dump did not start", what));
+        return;
+      end
+    end else begin
+      wait_lanes_done(dump, 200_000);
+      end_bound = lanes_last_active();
+    end
+
+    // the running dump, whole in its own configuration
+    started = requests_of(mark, c);
+    expect_true(lanes_flushed(dump), $sformatf("%s: a lane holds no flush record", what));
+    if (c.budget == BUDGET_NONE)
+      expect_eq(started, c.blocks, {what, ": blocks requested"});
+    else
+      expect_true(started < c.blocks, $sformatf("%s: all %0d blocks requested, the dump was not stopped", what, started));
+    check_dump_pages(c, dump, next.page_base);
+    if (next_by_power) begin
+      recover_running(c, dump, started, outcomes);
+      expect_true(requests[next_mark].seen_at > end_bound,
+                  $sformatf("%s: the next dump's first request %0.1f ns before the lanes' last cycle of the running dump",
+                            what, end_bound - requests[next_mark].seen_at));
+    end else begin
+      check_dump(c, dump, mark, 0, c.budget != BUDGET_NONE, outcomes, r);
+    end
+    if (probe_at < end_bound)
+      expect_eq(probe[2:0], 3'b001, {what, ": COMMIT while the commit waits for the dump's end"});
+    else
+      expect_true(point == POINT_LAST_CYCLES, $sformatf("%s: the dump ended before COMMIT was read", what));
+    expect_true(acked < end_bound, $sformatf("%s: commit acknowledged %0.1f ns after the lanes' last cycle of the dump",
+                                             what, acked - end_bound));
+
+    // the commit's place in the dump
+    case (point)
+      POINT_BEFORE_RECORDS:
+        $display("cfg_commit: %s, %0d lanes without a lane cycle %0d mgmt_clk cycles after the commit", what, idle,
+                 COMMIT_LATENCY_LIMIT);
+      POINT_MID_DUMP:
+        $display("cfg_commit: %s, after %0d of %0d requests with every lane writing", what, requested, c.blocks);
+      POINT_STOP: begin
+        int in_flight = 0;
+        foreach (outcomes[k])
+          in_flight += outcomes[k].ended_at > acked;
+        for (int i = mark; i < requests.size(); i++)
+          if (requests[i].address >= c.base && requests[i].address < c.base + c.blocks)
+            expect_true(requests[i].presented < stop_cycle, $sformatf("%s: request for block %0d presented %0d cycles after the stop point",
+                                                                      what, requests[i].address - c.base,
+                                                                      requests[i].presented - stop_cycle));
+        expect_true(in_flight > 0, $sformatf("%s: no block in flight at the commit", what));
+        $display("cfg_commit: %s, %0d cycles after the stop point, %0d of %0d blocks started, %0d still reaching the lanes",
+                 what, cycles_of(acked - requests[mark].seen_at) - (c.budget - c.reserve), started, c.blocks, in_flight);
+      end
+      default:
+        $display("cfg_commit: %s, acknowledged %0d mgmt_clk cycles before the lanes' last cycle of the dump", what,
+                 int'($rtoi((end_bound - acked) / mgmt_period)));
+    endcase
+  endtask
+
+  // the dump that follows a commit, in the new configuration
+  function automatic dump_config_t chain_config(dump_config_t from, int step, int blocks, bit geometry, bit stopped);
+    dump_config_t c = from;
+    c.base = 28'h060_0000 + 28'(step) * 28'h1000;
+    c.blocks = blocks;
+    c.page_base = from.page_base + PAGE_BASE_STEP;
+    c.budget = stopped ? 32'd6500 : BUDGET_NONE;
+    c.reserve = stopped ? 5000 : 0;
+    if (geometry) begin
+      case (from.page_words)
+        128: begin
+          c.page_words = 32;
+          c.targets = 6;
+          c.poll = 32'h0040_0020;
+        end
+        32: begin
+          c.page_words = 96;
+          c.targets = 3;
+          c.poll = 32'h0040_0040;
+        end
+        default: begin
+          c.page_words = 128;
+          c.targets = 4;
+          c.poll = 32'h0040_0040;
+        end
+      endcase
+    end
+    return c;
+  endfunction
+
+  // a commit whose request rises in the first mgmt_clk cycle after a reset ends, with START right behind it. A
+  // configuration committed before the reset has not run, so a dump from it would show at its own DUMP_BASE.
+  task automatic commit_after_reset(string which, dump_config_t earlier, dump_config_t c);
+    int dump = lane_dump[0];
+    int mark;
+    int started;
+    realtime released;
+    realtime raised = 0;
+    logic [31:0] value;
+    Outcome outcomes [$];
+    map_blocks(earlier.base, earlier.blocks);
+    map_blocks(c.base, c.blocks);
+    commit_timed(earlier);
+    if (which != "mgmt")
+      write_config(c);
+    expect_lane_config(c);
+    mark = requests.size();
+    if (which == "core")
+      pulse_core_reset();
+    else if (which == "fch")
+      pulse_fch_reset();
+    else
+      pulse_mgmt_reset();
+    released = $realtime;
+    fork
+      begin
+        @(posedge reg_req);
+        raised = $realtime;
+      end
+      reg_write(REG_COMMIT, 32'd1, which == "mgmt" ? 6 : 16);
+      begin
+        #0.001;
+        start_by_register(0);
+      end
+    join
+    expect_true(raised > released && raised - released < mgmt_period,
+                $sformatf("after the %s reset: COMMIT requested %0.1f ns after the release", which, raised - released));
+
+    // the dump runs once, from the commit, and the lanes start it at its PAGE_BASE
+    wait_lanes_done(dump, 100_000);
+    started = requests_of(mark, c);
+    expect_eq(started, c.blocks, $sformatf("blocks requested after the %s reset", which));
+    expect_eq(requests.size() - mark, started, $sformatf("requests after the %s reset", which));
+    check_dump_pages(c, dump, c.page_base + PAGE_BASE_STEP);
+    recover_running(c, dump, started, outcomes);
+    reg_read(REG_COMMIT, value);
+    expect_eq(value, 7, $sformatf("COMMIT after the dump that followed the %s reset", which));
+    $display("cfg_commit: COMMIT requested %0.1f ns after the %s reset's release and START behind it: dump %0d of %0d blocks from 0x%0h, pages from 0x%0h",
+             raised - released, which, dump, started, c.base, c.page_base);
+  endtask
+
+  // a mgmt reset and then an fch reset in one dump, with nothing committed between them. Engine 0 alone compresses a
+  // random block first, so the lanes lose records of its compressed copy at the fch reset and of no other block.
+  task automatic mgmt_then_fch_reset();
+    dump_config_t c = default_config();
+    Outcome outcomes [$];
+    dump_result_t r;
+    int dump = lane_dump[0];
+    int mark;
+    int resumed = 0;
+    bit [LANES-1:0] open_at_reset = '0;
+    realtime started_at;
+    realtime give_up;
+    c.base = 28'h070_0000;
+    c.blocks = 3;
+    c.engines = 32'h1;
+    c.page_words = 32;
+    c.targets = 6;
+    c.poll = 32'h0040_0020;
+    c.page_base = fresh_page_base() + 100;
+    block_order = '{0, 4, 7};
+    map_blocks(c.base, c.blocks);
+    block_order.delete();
+    commit_timed(c);
+    mark = requests.size();
+    start_by_register(0);
+    give_up = $realtime + 20_000;
+    while (requests.size() <= mark && $realtime < give_up)
+      @(posedge core_clk);
+    if (requests.size() <= mark) begin
+      fail("the dump for the mgmt and fch resets presented no request");
+      return;
+    end
+    started_at = requests[mark].seen_at;
+    pulse_mgmt_reset();
+
+    // three lanes with records of the abandoned block's compressed copy
+    give_up = $realtime + 5_000;
+    while (lanes_idle_since(started_at) > LANES - 3 && $realtime < give_up)
+      @(posedge core_clk);
+    foreach (open_at_reset[l])
+      open_at_reset[l] = last_active_at[l] >= started_at;
+    expect_true($countones(open_at_reset) >= 3, $sformatf("dump %0d: %0d lanes with a lane cycle at the fch reset, 3 wanted",
+                                                          dump, $countones(open_at_reset)));
+    pulse_fch_reset();
+
+    // the dump to its end, in its own configuration
+    wait_lanes_done(dump, 100_000);
+    check_dump_pages(c, dump, c.page_base + PAGE_BASE_STEP, open_at_reset);
+    check_dump(c, dump, mark, 0, 0, outcomes, r);
+    expect_eq(outcomes[0].kind, KIND_ABANDONED, $sformatf("dump %0d: outcome of the random block", dump));
+    foreach (pages[i])
+      if (pages[i].dump == dump && open_at_reset[pages[i].lane] && pages[i].confirmed_at > fch_reset_since
+          && pages[i].index == c.page_base && pages[i].target == 0)
+        fail($sformatf("dump %0d lane %0d: page 0x%0h on target 0 written after the fch reset", dump, pages[i].lane,
+                       pages[i].index));
+    foreach (open_at_reset[l]) begin
+      bit confirmed = 0;
+      foreach (pages[i])
+        confirmed |= pages[i].lane == l && pages[i].dump == dump && pages[i].confirmed_at < fch_reset_since;
+      resumed += open_at_reset[l] && !confirmed;
+    end
+    $display("cfg_commit: mgmt reset and then fch reset in dump %0d with %0d lanes writing, %0d of them with no page confirmed; %0d blocks recovered in PAGE_WORDS %0d from PAGE_BASE 0x%0h, %0d chunks lost",
+             dump, $countones(open_at_reset), resumed, r.started, c.page_words, c.page_base, r.lost);
+  endtask
+
+  // COMMIT read back to back across a core reset with a configuration held
+  logic [31:0] reset_reads [$];
+  realtime reset_reads_issued [$];
+  realtime reset_reads_acked [$];
+  bit reset_reading = 0;
+  bit reset_reader_done = 0;
+
+  task automatic read_commit_until_stopped();
+    while (reset_reading) begin
+      logic [31:0] value;
+      realtime at = $realtime;
+      reg_read(REG_COMMIT, value, 16);
+      reset_reads.push_back(value);
+      reset_reads_issued.push_back(at);
+      reset_reads_acked.push_back(u_host.last_ack_at);
+    end
+    reset_reader_done = 1;
+  endtask
+
+  task automatic commit_around_core_reset(dump_config_t c);
+    commit_timed(c);
+    for (int trial = 0; trial < 4; trial++) begin
+      int without_core = 0;
+      int last;
+      realtime reset_at;
+      realtime phase;
+      realtime released;
+      realtime give_up = $realtime + 5_000;
+      reset_reads.delete();
+      reset_reads_issued.delete();
+      reset_reads_acked.delete();
+      reset_reading = 1;
+      reset_reader_done = 0;
+      fork
+        read_commit_until_stopped();
+      join_none
+      while (reset_reads.size() < 2 && $realtime < give_up)
+        @(posedge mgmt_clk);
+      #(9.1 * trial);
+      reset_at = $realtime;
+      phase = reset_at - u_host.last_ack_at;
+      pulse_core_reset();
+      released = $realtime;
+      give_up = $realtime + 5_000;
+      while (!(reset_reads.size() > 0 && reset_reads_acked[$] > released && reset_reads[$][2:0] == 3'b111)
+             && $realtime < give_up)
+        @(posedge mgmt_clk);
+      reset_reading = 0;
+      while (!reset_reader_done)
+        @(posedge mgmt_clk);
+
+      last = reset_reads.size() - 1;
+      if (last < 0) begin
+        fail($sformatf("core reset %0d: no COMMIT read completed", trial));
+        continue;
+      end
+      foreach (reset_reads[i]) begin
+        checks++;
+        if (reset_reads[i][2] && !reset_reads[i][1])
+          fail($sformatf("core reset %0d: COMMIT reads 0x%0h %0.1f ns after the reset's start", trial, reset_reads[i],
+                         reset_reads_acked[i] - reset_at));
+        if (reset_reads_issued[i] >= reset_at && reset_reads_acked[i] <= released)
+          fail($sformatf("core reset %0d: COMMIT acknowledged %0.1f ns after the reset's start, while the core was in reset",
+                         trial, reset_reads_acked[i] - reset_at));
+        if (reset_reads_acked[i] > reset_at && !reset_reads[i][1])
+          without_core++;
+      end
+      expect_eq(reset_reads[last][2:0], 3'b111,
+                $sformatf("core reset %0d: COMMIT once the core has taken the configuration again", trial));
+      expect_true(without_core > 0, $sformatf("core reset %0d: no COMMIT read without bit 1 after the reset's start", trial));
+      $display("cfg_commit: core reset %0d, %0.1f ns after a read's acknowledge: %0d COMMIT reads, %0d without bit 1, 7 again %0d mgmt_clk cycles after the release",
+               trial, phase, reset_reads.size(), without_core,
+               int'($rtoi((reset_reads_acked[last] - released) / mgmt_period + 0.5)));
+    end
+  endtask
+
+  // a core reset in mid-dump with a commit held for after the dump
+  task automatic core_reset_with_commit_held();
+    dump_config_t c = default_config();
+    dump_config_t next;
+    Outcome outcomes [$];
+    dump_result_t r;
+    logic [31:0] value;
+    int dump = lane_dump[0];
+    int mark;
+    int next_mark = -1;
+    int requested;
+    int reads = 0;
+    int without_core = 0;
+    realtime started_at;
+    realtime released;
+    realtime give_up;
+    c.base = 28'h071_0000;
+    c.blocks = 12;
+    c.page_words = 96;
+    c.targets = 3;
+    c.poll = 32'h0040_0040;
+    c.page_base = fresh_page_base() + 100;
+    c.arm = 1;
+    next = chain_config(c, 18, 4, 1, 0);
+    next.arm = 1;
+    block_order = '{4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
+    map_blocks(c.base, c.blocks);
+    map_blocks(next.base, next.blocks);
+    block_order.delete();
+    commit_timed(c);
+    write_config(next);
+    mark = requests.size();
+    power_fail();
+    give_up = $realtime + 20_000;
+    while (requests.size() <= mark && $realtime < give_up)
+      @(posedge core_clk);
+    if (requests.size() <= mark) begin
+      fail("the dump for the core reset with a commit held presented no request");
+      power_back();
+      return;
+    end
+    started_at = requests[mark].seen_at;
+
+    // the commit once every lane has records, then the core reset
+    give_up = $realtime + 100_000;
+    while ((lanes_idle_since(started_at) > 0 || requests_of(mark, c) < c.blocks / 2) && $realtime < give_up)
+      @(posedge core_clk);
+    expect_lane_config(next, dump);
+    reg_write(REG_COMMIT, 32'd1);
+    reg_read(REG_COMMIT, value);
+    expect_eq(value[2:0], 3'b001, $sformatf("dump %0d: COMMIT with a commit held", dump));
+    requested = requests_of(mark, c);
+    expect_true(requested < c.blocks && lanes_idle_since(started_at) == 0,
+                $sformatf("dump %0d: %0d of %0d blocks requested and %0d lanes without a lane cycle at the core reset", dump,
+                          requested, c.blocks, lanes_idle_since(started_at)));
+    pulse_core_reset();
+    released = $realtime;
+
+    // the running dump ends here without a flush record, so the channel models take the held lane part from now on
+    #20;
+    foreach (lane_dump[l])
+      lane_dump[l]++;
+
+    // COMMIT up to 7
+    give_up = $realtime + 20_000;
+    do begin
+      reg_read(REG_COMMIT, value, 16);
+      reads++;
+      without_core += !value[1];
+      checks++;
+      if (value[2] && !value[1])
+        fail($sformatf("dump %0d: COMMIT reads 0x%0h %0.1f ns after the core reset's release", dump, value,
+                       u_host.last_ack_at - released));
+    end while (value[2:0] != 3'b111 && $realtime < give_up);
+    expect_eq(value[2:0], 3'b111, $sformatf("dump %0d: COMMIT after the core reset", dump));
+
+    // the dump from the held commit
+    give_up = $realtime + 20_000;
+    while (next_mark < 0 && $realtime < give_up) begin
+      for (int i = mark; i < requests.size() && next_mark < 0; i++)
+        if (requests[i].epoch == epoch)
+          next_mark = i;
+      if (next_mark < 0)
+        #50;
+    end
+    if (next_mark < 0) begin
+      fail($sformatf("dump %0d: no dump from the held commit within 20 us of the core reset's COMMIT reads", dump));
+      power_back();
+      return;
+    end
+    wait_lanes_done(dump + 1, 100_000);
+    check_dump_pages(next, dump + 1, next.page_base + PAGE_BASE_STEP);
+    check_dump(next, dump + 1, next_mark, 0, 0, outcomes, r);
+    power_back();
+    $display("cfg_commit: core reset in dump %0d after %0d of %0d requests with a commit held, COMMIT 7 after %0d reads (%0d without bit 1), dump %0d of %0d blocks from 0x%0h in PAGE_WORDS %0d from PAGE_BASE 0x%0h",
+             dump, requested, c.blocks, reads, without_core, dump + 1, r.started, next.base, next.page_words, next.page_base);
+  endtask
+
+  task automatic test_cfg_commit();
+    int points [8] = '{POINT_BEFORE_RECORDS, POINT_BEFORE_RECORDS, POINT_MID_DUMP, POINT_MID_DUMP, POINT_STOP, POINT_STOP,
+                       POINT_LAST_CYCLES, POINT_LAST_CYCLES};
+    // with three engines the last lane sends its first cycle only after 9 or 10 requests, so the dumps with a commit
+    // in mid-dump hold 14 blocks to leave some unrequested at the commit
+    int blocks [9] = '{4, 3, 14, 14, 12, 12, 2, 2, 2};
+    // the next dump starts by power fail with ARM as soon as the running one is done, else by START after its checks
+    bit by_power [9] = '{1, 1, 1, 1, 1, 0, 1, 1, 1};
+    dump_config_t plan [9];
+    dump_config_t c;
+    dump_config_t earlier;
+    Outcome outcomes [$];
+    dump_result_t r;
+    int mark;
+    int next_mark;
+    int dump;
+    int started;
+    logic [31:0] value;
+    realtime give_up;
+    watchdog_ns = $realtime + 400_000;
+
+    // a program time of 400 fch_clk cycles keeps the dumps short, and every geometry below still streams with it
+    foreach (program_cycles[l])
+      program_cycles[l] = 400;
+
+    // latency of a commit while no dump runs, over the phases of the three clocks
+    c = default_config();
+    c.base = 28'h05F_0000;
+    c.blocks = 2;
+    c.page_base = fresh_page_base() + 100;
+    write_config(c);
+    for (int i = 0; i < 8; i++) begin
+      #(1.37 * i);
+      c.page_base++;
+      reg_write(REG_PAGE_BASE, c.page_base);
+      commit_timed(c, 0);
+    end
+
+    // the chain: dump i runs in plan[i], and plan[i + 1] is committed during it
+    plan[0] = default_config();
+    plan[0].base = 28'h060_0000;
+    plan[0].blocks = blocks[0];
+    plan[0].page_base = c.page_base + PAGE_BASE_STEP;
+    plan[0].arm = 1;
+    for (int i = 0; i < 8; i++) begin
+      plan[i + 1] = chain_config(plan[i], i + 1, blocks[i + 1], i % 2 == 1, i + 1 == 4 || i + 1 == 5);
+      plan[i + 1].arm = by_power[i + 1];
+    end
+    foreach (plan[i])
+      map_blocks(plan[i].base, plan[i].blocks);
+
+    // a slow first beat keeps the lanes without records for a while
+    mc_latency = 300;
+    commit_timed(plan[0]);
+    write_config(plan[1]);
+    mark = requests.size();
+    dump = lane_dump[0];
+    chain_first_dump = dump;
+    power_fail();
+    give_up = $realtime + 20_000;
+    while (requests.size() <= mark && $realtime < give_up)
+      @(posedge core_clk);
+    if (requests.size() <= mark) begin
+      fail("the first dump of the chain presented no request");
+      return;
+    end
+    for (int i = 0; i < 8; i++) begin
+      $display("cfg_commit: dump %0d from %0.1f us", dump + i, requests[mark].seen_at / 1000.0);
+      chain_dump(plan[i], plan[i + 1], points[i], i % 2 == 1, dump + i, mark, by_power[i + 1], next_mark);
+      if (by_power[i + 1] && next_mark < 0)
+        return;
+      if (i == 1)
+        mc_latency = 1;
+      if (!by_power[i + 1]) begin
+        next_mark = requests.size();
+        start_by_register(0);
+      end
+      if (i < 7)
+        write_config(plan[i + 2]);
+      give_up = $realtime + 20_000;
+      while (requests.size() <= next_mark && $realtime < give_up)
+        @(posedge core_clk);
+      if (requests.size() <= next_mark) begin
+        fail($sformatf("dump %0d of the chain presented no request", dump + i + 1));
+        return;
+      end
+      mark = next_mark;
+    end
+    wait_lanes_done(dump + 8, 200_000);
+    check_dump_pages(plan[8], dump + 8, plan[8].page_base + PAGE_BASE_STEP);
+    check_dump(plan[8], dump + 8, mark, 0, 0, outcomes, r);
+
+    // an fch reset in a dump whose lanes have no record yet, with a commit waiting: the lanes get the running dump's
+    // lane part again, without a pointer load, and the waiting commit only after the dump, whose end starts the next
+    // dump by power fail with ARM
+    $display("cfg_commit: fch reset with a commit waiting from %0.1f us", $realtime / 1000.0);
+    mc_latency = 600;
+    c = chain_config(plan[8], 10, 2, 0, 0);
+    c.arm = 0;
+    map_blocks(c.base, c.blocks);
+    commit_timed(c);
+    plan[0] = chain_config(c, 11, 2, 1, 0);
+    plan[0].arm = 1;
+    map_blocks(plan[0].base, plan[0].blocks);
+    write_config(plan[0]);
+    mark = requests.size();
+    dump = lane_dump[0];
+    start_by_register(plan[0].arm);
+    while (requests.size() <= mark)
+      @(posedge core_clk);
+    expect_lane_config(plan[0], dump);
+    reg_write(REG_COMMIT, 32'd1);
+    pulse_fch_reset();
+    expect_eq(lanes_idle_since(requests[mark].seen_at), LANES, "lanes without a lane cycle at the fch reset's release");
+    mc_latency = 1;
+    wait_lanes_done(dump, 200_000);
+    started = requests_of(mark, c);
+    expect_eq(started, c.blocks, "blocks requested in the dump with an fch reset");
+    check_dump_pages(c, dump, plan[0].page_base);
+    recover_running(c, dump, started, outcomes);
+    reg_read(REG_CHUNKS_LOST, value);
+    expect_eq(value, 0, "CHUNKS_LOST of a dump reset before any chunk reached the lanes");
+    mark += started;
+    wait_lanes_done(dump + 1, 200_000);
+    started = requests_of(mark, plan[0]);
+    expect_eq(started, plan[0].blocks, "blocks requested in the dump after an fch reset");
+    if (started > 0)
+      expect_true(requests[mark].seen_at > programs_end(dump),
+                  "the dump after an fch reset started before the running dump's flush pages were programmed");
+    check_dump_pages(plan[0], dump + 1, plan[0].page_base + PAGE_BASE_STEP);
+    recover_running(plan[0], dump + 1, started, outcomes);
+    power_back();
+    $display("cfg_commit: fch reset with a commit waiting in dump %0d, lanes held the running dump's PAGE_BASE 0x%0h, next dump from 0x%0h",
+             dump, c.page_base, plan[0].page_base);
+
+    // each reset alone, with the commit in the first cycle after it and START behind it
+    $display("cfg_commit: resets from %0.1f us", $realtime / 1000.0);
+    earlier = chain_config(plan[0], 12, 1, 0, 0);
+    earlier.arm = 0;
+    c = chain_config(earlier, 13, 1, 1, 0);
+    commit_after_reset("core", earlier, c);
+    earlier = chain_config(c, 14, 1, 0, 0);
+    c = chain_config(earlier, 15, 1, 1, 0);
+    commit_after_reset("fch", earlier, c);
+
+    // registers take their reset values, so the commit takes those: no block, and 2048-word pages from page 0
+    earlier = chain_config(c, 16, 1, 0, 0);
+    c.base = 0;
+    c.blocks = 0;
+    c.budget = 0;
+    c.reserve = 0;
+    c.engines = engine_mask;
+    c.page_words = 2048;
+    c.targets = 4;
+    c.page_base = 0;
+    c.poll = 32'h0010_0040;
+    c.arm = 0;
+    commit_after_reset("mgmt", earlier, c);
+
+    // resets in a dump and around a held configuration, on the mixed case for its random blocks
+    $display("cfg_commit: resets around held configurations from %0.1f us", $realtime / 1000.0);
+    load_case("mixed");
+    mc_latency = 1;
+    mgmt_then_fch_reset();
+    c = default_config();
+    c.base = 28'h073_0000;
+    c.blocks = 1;
+    c.page_base = fresh_page_base() + 100;
+    map_blocks(c.base, c.blocks);
+    commit_around_core_reset(c);
+    core_reset_with_commit_held();
+
+    checks++;
+    if (latency_samples == 0)
+      fail("no commit latency measured");
+    $display("cfg_commit: lanes hold a commit within %0d mgmt_clk cycles of its acknowledge over %0d commits (COMMIT read below 7 at %0d cycles in that commit), %0d allowed",
+             latency_worst, latency_samples, latency_worst_below, COMMIT_LATENCY_LIMIT);
+  endtask
diff --git a/tb/vdc_tb_pkg.sv b/tb/vdc_tb_pkg.sv
index d07b34f..48fece7 100644
--- a/tb/vdc_tb_pkg.sv
+++ b/tb/vdc_tb_pkg.sv
@@ -186,6 +186,51 @@ package vdc_tb_pkg;
   bit status_junk = 1;
   bit programs_held = 0;
 
+  // lane parts of commits made during a dump, in commit order. The lanes take such a part only after their flush of
+  // that dump, so a channel model takes it at the first program setup after its own flush, which comes only once the
+  // next dump has started and every lane has flushed.
+  class LanePart;
+    int words;
+    int target_count;
+    logic [31:0] poll;
+    int unsigned base;
+    int after_dump;
+  endclass
+
+  LanePart waiting_parts [$];
+
+  function automatic void take_lane_part(LanePart part);
+    page_words = part.words;
+    targets = part.target_count;
+    poll_interval = int'(part.poll[15:0]);
+    poll_limit = int'(part.poll[31:16]);
+    reload_base = part.base;
+    foreach (reload_pending[l])
+      reload_pending[l] = 1;
+  endfunction
+
+  // after_dump is the running dump's index, or -1 for a commit while no dump runs
+  function automatic void commit_lane_part(int words, int target_count, logic [31:0] poll, int unsigned base,
+                                           int after_dump);
+    LanePart part = new;
+    part.words = words;
+    part.target_count = target_count;
+    part.poll = poll;
+    part.base = base;
+    part.after_dump = after_dump;
+    if (after_dump < 0) begin
+      waiting_parts.delete();
+      take_lane_part(part);
+    end else begin
+      waiting_parts.push_back(part);
+    end
+  endfunction
+
+  function automatic void take_parts_due(int lane);
+    while (waiting_parts.size() > 0 && lane_dump[lane] > waiting_parts[0].after_dump)
+      take_lane_part(waiting_parts.pop_front());
+  endfunction
+
   // end of the hold-up, 0 while none is set: the channels then take nothing more, and a page whose program has not
   // ended by then is lost
   realtime holdup_end = 0;
