`timescale 1ns/1ps

module vdc_tb;
  import vdc_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FCH_RESET_CYCLES = 8;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int unsigned BUDGET_NONE = 32'hFFFF_FFFF;

  // clocks and resets
  real core_period = 0.6896;
  real fch_period = 1.25;
  real mgmt_period = 10.0;
  real core_actual = 0.0;

  logic core_clk = 1'b0;
  logic fch_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fch_rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;
  logic pwr_fail_n = 1'b1;

  logic          mc_req_valid;
  logic          mc_req_ready;
  logic [27:0]   mc_req_addr;
  logic          mc_rd_valid;
  logic          mc_rd_ready;
  logic [127:0]  mc_rd_data;
  logic          mc_rd_last;
  logic [127:0]  fch_dq;
  logic [31:0]   fch_ctl;
  logic [7:0]    fch_fwd;
  logic [63:0]   fch_status;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_wr;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  vdc dut (
    .core_clk     (core_clk),
    .fch_clk      (fch_clk),
    .mgmt_clk     (mgmt_clk),
    .core_rst_n   (core_rst_n),
    .fch_rst_n    (fch_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data),
    .mc_rd_last   (mc_rd_last),
    .fch_dq       (fch_dq),
    .fch_ctl      (fch_ctl),
    .fch_fwd      (fch_fwd),
    .fch_status   (fch_status),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .pwr_fail_n   (pwr_fail_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  vdc_mc_model u_mc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (mc_req_valid),
    .req_ready  (mc_req_ready),
    .req_addr   (mc_req_addr),
    .rd_valid   (mc_rd_valid),
    .rd_ready   (mc_rd_ready),
    .rd_data    (mc_rd_data),
    .rd_last    (mc_rd_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_channel
    vdc_flash_model #(.LANE(l)) u_channel (
      .fch_clk (fch_clk),
      .fwd     (fch_fwd[l]),
      .dq      (fch_dq[16*l +: 16]),
      .ctl     (fch_ctl[4*l +: 4]),
      .status  (fch_status[8*l +: 8])
    );
  end

  vdc_host_model u_host (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.11;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fch_cycle_time = fch_period;
    #0.37;
    forever #(fch_period / 2.0) fch_clk = ~fch_clk;
  end

  initial begin
    #2.9;
    forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // reset bookkeeping for the models
  // either reset ends each lane's part of the dump
  always @(negedge core_rst_n) begin
    epoch++;
    epoch_since = $realtime;
    foreach (lane_in_dump[l]) begin
      lane_in_dump[l] = 0;
      reload_after_flush[l] = 0;
    end
  end

  always @(negedge fch_rst_n) begin
    fch_resets++;
    fch_reset_since = $realtime;
    for (int l = 0; l < LANES; l++) begin
      seen_failures[l] = 0;
      seen_fail_word[l] = 0;
      seen_retired[l] = '0;
      lane_in_dump[l] = 0;
      reload_after_flush[l] = 0;
    end
  end

  // forwarded clocks stop in lane reset
  bit lanes_configured = 0;

  always @(posedge fch_clk) begin
    if (!fch_rst_n && $realtime - fch_reset_since > 4 * fch_period && fch_fwd !== 8'd0)
      fail($sformatf("fch_fwd is %b with the lanes in reset", fch_fwd));
    if (!lanes_configured && fch_fwd !== 8'd0 && fch_rst_n)
      fail($sformatf("fch_fwd is %b before the lanes have a configuration", fch_fwd));
  end

  // run control
  string test = "workload";
  realtime watchdog_ns = 1_000_000;

  task automatic finish_run();
    $display("test %s: %0d checks, %0d errors, %0d register accesses", test, checks, errors, u_host.accesses);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run took more than %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // core period as the clock runs, for conversions of time to cycles
  initial begin
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    repeat (100) @(posedge core_clk);
    core_actual = ($realtime - first) / 100.0;
  end

  function automatic longint cycles_of(realtime span);
    return longint'(span / (core_actual > 0.0 ? core_actual : core_period));
  endfunction

  // case files
  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int handle;
    foreach (case_expect[i])
      case_expect[i] = '1;
    foreach (case_blocks[i])
      case_blocks[i] = '0;
    foreach (case_tokens[i])
      case_tokens[i] = '0;
    handle = $fopen({folder, "expect.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %sexpect.hex", folder));
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "blocks.hex"}, case_blocks);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "tokens.hex"}, case_tokens);
    case_count = 0;
    while (case_count < MAX_BLOCKS && case_expect[case_count] !== '1)
      case_count++;
    case_name = name;
    if (case_count == 0) begin
      fail($sformatf("no blocks in %s", folder));
      finish_run();
    end
    $display("case %s: %0d blocks", name, case_count);
  endtask

  // register port
  task automatic reg_write(logic [15:0] address, logic [31:0] data, int ack_limit = 4);
    logic [31:0] ignored;
    u_host.access(1'b1, address, data, ignored, ack_limit);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input int ack_limit = 4);
    u_host.access(1'b0, address, 32'd0, data, ack_limit);
  endtask

  // dump configuration as the host writes it
  typedef struct {
    int unsigned base;
    int unsigned blocks;
    int unsigned budget;
    int unsigned reserve;
    int unsigned engines;
    int unsigned page_words;
    int unsigned targets;
    int unsigned page_base;
    int unsigned poll;
    bit arm;
  } dump_config_t;

  function automatic int unsigned fresh_page_base();
    return any_page ? highest_page + 1 : 32'h40;
  endfunction

  function automatic dump_config_t default_config();
    dump_config_t c;
    c.base = 28'h010_0000;
    c.blocks = case_count;
    c.budget = BUDGET_NONE;
    c.reserve = 0;
    c.engines = engine_mask;
    c.page_words = 128;
    c.targets = 4;
    c.page_base = fresh_page_base();
    c.poll = 32'h0040_0040;
    c.arm = 0;
    return c;
  endfunction

  // block k of a dump reads case block k, or block_order[k] where a test sets it
  int block_order [$];

  task automatic map_blocks(int unsigned base, int unsigned blocks);
    for (int unsigned k = 0; k < blocks; k++)
      address_map[base + k] = block_order.size() > 0 ? block_order[k % block_order.size()] : k % case_count;
  endtask

  function automatic int page_transfer_cycles(int words);
    return 4 * words + 4;
  endfunction

  task automatic write_config(dump_config_t c);
    reg_write(REG_DUMP_BASE, c.base);
    reg_write(REG_DUMP_BLOCKS, c.blocks);
    reg_write(REG_BUDGET, c.budget);
    reg_write(REG_RESERVE, c.reserve);
    reg_write(REG_ENGINES, c.engines);
    reg_write(REG_PAGE_WORDS, c.page_words);
    reg_write(REG_TARGETS, c.targets);
    reg_write(REG_PAGE_BASE, c.page_base);
    reg_write(REG_POLL, c.poll);
    reg_write(REG_CTRL, {31'd0, c.arm});
  endtask

  task automatic expect_lane_config(dump_config_t c);
    // a lane that has begun a record of the running dump takes no configuration until its flush
    foreach (reload_after_flush[l])
      reload_after_flush[l] = lane_in_dump[l] && !all_retired(l);
    page_words = c.page_words;
    targets = c.targets;
    poll_interval = c.poll[15:0];
    poll_limit = c.poll[31:16];
    reload_base = c.page_base;
    foreach (reload_pending[l])
      reload_pending[l] = 1;
  endtask

  task automatic wait_commit_bits(logic [31:0] mask, realtime limit = 20_000);
    logic [31:0] value;
    realtime give_up = $realtime + limit;
    checks++;
    do begin
      reg_read(REG_COMMIT, value);
      if ((value & mask) == mask)
        break;
      #50;
    end while ($realtime < give_up);
    if ((value & mask) != mask)
      fail($sformatf("COMMIT reads 0x%0h, bits 0x%0h not set after %0.0f ns", value, mask, limit));
  endtask

  task automatic commit(dump_config_t c, bit wait_taken = 1, int ack_limit = 4);
    write_config(c);
    expect_lane_config(c);
    lanes_configured = 1;
    reg_write(REG_COMMIT, 32'd1, ack_limit);
    if (wait_taken)
      wait_commit_bits(32'h7);
  endtask

  // a commit in mid-dump, once every lane has set up a page of it. The lanes must keep writing the running dump in its
  // own configuration up to their flush, so the commit moves PAGE_BASE alone and leaves ARM clear.
  task automatic commit_in_dump(dump_config_t c, int request_mark);
    bit all_begun;
    realtime give_up = $realtime + 200_000;
    do begin
      #100;
      all_begun = requests.size() > request_mark;
      foreach (lane_in_dump[l])
        all_begun &= lane_in_dump[l];
    end while (!all_begun && $realtime < give_up);
    checks++;
    if (!all_begun) begin
      fail("the lanes did not all begin the dump, so no commit was made in it");
      return;
    end
    c.page_base = fresh_page_base() + 1000;
    c.arm = 0;
    write_config(c);
    expect_lane_config(c);
    reg_write(REG_COMMIT, 32'd1);
  endtask

  task automatic start_by_register(bit arm);
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, arm});
  endtask

  task automatic power_fail();
    pwr_fail_n = 1'b0;
  endtask

  task automatic power_back();
    pwr_fail_n = 1'b1;
  endtask

  // poll STATE until the dump is done; a snapshot taken 2 us after the first request is the dump's own
  task automatic wait_done(int request_mark, realtime limit, output logic [31:0] state);
    realtime give_up = $realtime + limit;
    while (requests.size() <= request_mark && $realtime < give_up)
      #100;
    if (requests.size() <= request_mark) begin
      fail("the dump presented no request");
      state = 0;
      return;
    end
    #2100;
    do begin
      reg_read(REG_STATE, state);
      if (state[2:0] == 3'd3)
        return;
      #500;
    end while ($realtime < give_up);
    fail($sformatf("the dump was not done after %0.0f ns, STATE 0x%0h", limit, state));
  endtask

  typedef struct {
    int dump;
    int request_mark;
    int started;
    int missing_chunks;
    logic [31:0] state;
    logic [31:0] lost;
  } dump_result_t;

  // the requests of one dump, from its mark; each attempt after a core reset starts again from block 0
  function automatic int check_requests(int request_mark, int unsigned base, int unsigned blocks);
    int count = 0;
    int current = -1;
    for (int i = request_mark; i < requests.size(); i++) begin
      if (requests[i].epoch != current) begin
        current = requests[i].epoch;
        count = 0;
      end
      if (requests[i].address != base + count)
        fail($sformatf("request %0d of the attempt is for block address 0x%0h, expected 0x%0h", count, requests[i].address, base + count));
      count++;
    end
    expect_true(count <= blocks, $sformatf("%0d requests for a dump of %0d blocks", count, blocks));
    return count;
  endfunction

  task automatic check_lanes();
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] status;
      logic [31:0] fail_page;
      reg_read(REG_LANE_STATUS + 16'(4 * l), status);
      reg_read(REG_LANE_FAIL_PAGE + 16'(4 * l), fail_page);
      if (verbose)
        $display("  lane %0d: LANE_STATUS 0x%08h LANE_FAIL_PAGE 0x%08h", l, status, fail_page);
      expect_eq(status[24], 1, $sformatf("LANE_STATUS[%0d].flush_done", l));
      expect_eq(status[14:0], seen_retired[l], $sformatf("LANE_STATUS[%0d].retired", l));
      expect_eq(status[23:16], seen_failures[l] > 255 ? 255 : seen_failures[l], $sformatf("LANE_STATUS[%0d].failures", l));
      expect_eq(fail_page, seen_fail_word[l], $sformatf("LANE_FAIL_PAGE[%0d]", l));
      expect_eq(unchecked_programs[l], 0, $sformatf("lane %0d programs left unpolled at flush done", l));
    end
  endtask

  function automatic bit failures_injected();
    foreach (hold_busy_target[l])
      if (hold_busy_target[l] >= 0 || fail_target[l] >= 0 || fail_flush[l])
        return 1;
    return 0;
  endfunction

  // counters, lanes and recovery of a finished dump
  task automatic check_dump(input dump_config_t c, input int dump, input int request_mark, input bit allow_missing,
                            input bit stopped, ref Outcome outcomes [$], output dump_result_t result);
    logic [31:0] value;
    int raw = 0;
    int abandoned = 0;
    int missing = 0;
    #2100;
    result.dump = dump;
    result.request_mark = request_mark;
    result.started = check_requests(request_mark, c.base, c.blocks);
    if (!stopped)
      expect_eq(result.started, c.blocks, "blocks requested");
    reg_read(REG_STATE, result.state);
    expect_eq(result.state[2:0], 3, "STATE.state at the end of the dump");
    expect_eq(result.state[5], stopped, "STATE.stopped");
    expect_eq(result.state[13:12], 0, "STATE reset bits");
    foreach (lane_dump[l])
      if (all_retired(l) && lane_dump[l] == dump)
        lane_dump[l] = dump + 1;
      else
        expect_eq(lane_dump[l], dump + 1, $sformatf("flush records on lane %0d after dump %0d", l, dump));
    check_lanes();
    Recovery::recover(dump, c.base, result.started, c.page_words, c.engines & engine_mask, outcomes, result.missing_chunks);
    foreach (outcomes[k]) begin
      if (verbose)
        $display("  dump %0d block %0d: kind %0d copies %0d damaged %0d", dump, k, outcomes[k].kind, outcomes[k].copies,
                 outcomes[k].damaged);
      if (outcomes[k].damaged && !failures_injected())
        fail($sformatf("dump %0d block %0d lies on a failed page with no failure injected", dump, k));
      if (outcomes[k].kind == KIND_MISSING) begin
        missing++;
        if (!allow_missing && !outcomes[k].damaged)
          fail($sformatf("dump %0d block %0d was not recovered", dump, k));
      end
      raw += outcomes[k].kind == KIND_ABANDONED || outcomes[k].kind == KIND_MARKED_RAW;
      abandoned += outcomes[k].kind == KIND_ABANDONED;
    end
    reg_read(REG_BLOCKS_STARTED, value);
    expect_eq(value, result.started, "BLOCKS_STARTED");
    reg_read(REG_BLOCKS_DONE, value);
    expect_eq(value, result.started, "BLOCKS_DONE");
    reg_read(REG_CHUNKS_LOST, result.lost);
    if (missing == 0) begin
      reg_read(REG_BLOCKS_RAW, value);
      expect_eq(value, raw, "BLOCKS_RAW");
      reg_read(REG_BLOCKS_ABANDONED, value);
      expect_eq(value, abandoned, "BLOCKS_ABANDONED");
    end
    $display("dump %0d: %0d blocks, %0d raw, %0d abandoned, %0d missing, %0d chunks lost, %0d pages so far", dump,
             result.started, raw, abandoned, missing, result.lost, pages.size());
  endtask

  // a dump started where the three clocks meet again in the same phase repeats the timing of an earlier dump started
  // so, since the crossings then see the same edges. The periods are taken as the simulator runs them, in whole ps.
  bit align_start = 0;

  function automatic longint common_multiple(longint a, longint b);
    longint x = a;
    longint y = b;
    while (y != 0) begin
      longint t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  task automatic wait_clocks_aligned();
    realtime from;
    longint core_ps;
    longint step_ps;
    realtime step;
    @(posedge core_clk);
    from = $realtime;
    repeat (1000) @(posedge core_clk);
    core_ps = longint'($realtime - from);
    step_ps = common_multiple(common_multiple(core_ps, longint'(fch_period * 1000.0)), longint'(mgmt_period * 1000.0));
    step = step_ps / 1000.0;
    #(step - ($realtime - step * $floor($realtime / step)));
  endtask

  task automatic run_dump(input dump_config_t c, input bit by_power, ref Outcome outcomes [$], output dump_result_t result,
                          input bit stopped = 0);
    int mark;
    int dump = lane_dump[0];
    logic [31:0] state;
    map_blocks(c.base, c.blocks);
    c.arm = by_power;
    commit(c);
    mark = requests.size();
    if (align_start)
      wait_clocks_aligned();
    if (by_power)
      power_fail();
    else
      start_by_register(0);
    wait_done(mark, 2_000_000, state);
    if (by_power)
      power_back();
    check_dump(c, dump, mark, 0, stopped, outcomes, result);
    if (c.budget == BUDGET_NONE)
      check_ratio_rule(outcomes, mark);
  endtask

  // power-on: every reset at its minimum length
  task automatic power_on();
    foreach (program_cycles[l]) begin
      program_cycles[l] = 3 * page_transfer_cycles(128);
      hold_busy_target[l] = -1;
      hold_busy_after[l] = 0;
      fail_target[l] = -1;
      fail_program[l] = 0;
      reload_pending[l] = 0;
      lane_dump[l] = 0;
      seen_failures[l] = 0;
      seen_fail_word[l] = 0;
      seen_retired[l] = '0;
      unchecked_programs[l] = 0;
      idle_cycles[l] = 0;
      data_cycles[l] = 0;
    end
    // the resets fall just after time 0, so that their asynchronous clear acts before any clock edge
    #0.05;
    core_rst_n = 1'b0;
    fch_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period / 4.0) core_rst_n = 1'b1;
      end
      begin
        repeat (FCH_RESET_CYCLES) @(posedge fch_clk);
        #(fch_period / 4.0) fch_rst_n = 1'b1;
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #(mgmt_period / 4.0) mgmt_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge mgmt_clk);
    learn_engines();
  endtask

  // the engine count is read from the ENGINES reset value, a mask of 3 to 6 engines from engine 0
  task automatic learn_engines();
    logic [31:0] value;
    reg_read(REG_ENGINES, value);
    engine_count = $countones(value);
    engine_mask = value;
    checks++;
    if (value != (32'd1 << engine_count) - 1 || engine_count < MIN_ENGINES || engine_count > MAX_ENGINES) begin
      fail($sformatf("ENGINES reads 0x%0h after reset, not a mask of %0d to %0d engines from engine 0", value, MIN_ENGINES,
                     MAX_ENGINES));
      engine_mask = value & ((1 << MAX_ENGINES) - 1);
    end
    $display("ENGINES reads 0x%02h after reset: %0d engines", value, engine_count);
  endtask

  // reset pulses at an exact length, released between edges of their own clock
  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0) core_rst_n = 1'b1;
  endtask

  task automatic pulse_fch_reset(int cycles = FCH_RESET_CYCLES);
    @(negedge fch_clk);
    fch_rst_n = 1'b0;
    repeat (cycles) @(posedge fch_clk);
    #(fch_period / 4.0) fch_rst_n = 1'b1;
  endtask

  task automatic pulse_mgmt_reset(int cycles = MGMT_RESET_CYCLES);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (cycles) @(posedge mgmt_clk);
    #(mgmt_period / 4.0) mgmt_rst_n = 1'b1;
  endtask

  // background poll of STATE.raw_mode during a dump, with the blocks in flight: each engine's block and at most
  // two more reserved, so BLOCKS_STARTED, read first, exceeds BLOCKS_DONE by at most the engine count plus 2
  bit state_poll_on = 0;
  bit raw_mode_seen = 0;
  bit raw_mode_left = 0;

  task automatic start_state_poll();
    raw_mode_seen = 0;
    raw_mode_left = 0;
    state_poll_on = 1;
    fork
      begin
        logic [31:0] state;
        logic [31:0] started;
        logic [31:0] done;
        while (state_poll_on) begin
          reg_read(REG_STATE, state);
          if (state[2:0] == 3'd1 || state[2:0] == 3'd2) begin
            if (state[4])
              raw_mode_seen = 1;
            else if (raw_mode_seen)
              raw_mode_left = 1;
          end
          reg_read(REG_BLOCKS_STARTED, started);
          reg_read(REG_BLOCKS_DONE, done);
          expect_true(started >= done && started - done <= engine_count + 2,
                      $sformatf("BLOCKS_STARTED %0d with BLOCKS_DONE %0d, more than %0d blocks in flight", started, done,
                                engine_count + 2));
          #700;
        end
      end
    join_none
  endtask

  // the ratio rule, checked wherever the known results bound S on one side of the limit
  function automatic int result_bytes(Outcome outcome);
    if (outcome.kind == KIND_KEPT)
      return 8 * Recovery::words_for_tokens(outcome.tokens) + 16;
    return outcome.abandoned_bytes + 4112;
  endfunction

  function automatic int window_sum(int values [$], bit largest);
    int total = 0;
    if (largest)
      values.rsort();
    else
      values.sort();
    for (int i = 0; i < 8; i++)
      total += values[i];
    return total;
  endfunction

  task automatic check_ratio_rule(ref Outcome outcomes [$], input int request_mark);
    int decided = 0;
    foreach (outcomes[j]) begin
      realtime decide = requests[request_mark + j].seen_at - 4 * core_actual;
      int low [$];
      int high [$];
      int definite = 0;
      int s_min;
      int s_max;
      foreach (outcomes[i]) begin
        realtime earliest;
        if (i == j || (outcomes[i].kind != KIND_KEPT && outcomes[i].kind != KIND_ABANDONED))
          continue;
        earliest = requests[request_mark + i].first_beat_at + (outcomes[i].kind == KIND_KEPT ? 1280 : 768) * core_actual;
        if (earliest > decide)
          continue;
        low.push_back(result_bytes(outcomes[i]));
        high.push_back(result_bytes(outcomes[i]));
        if (outcomes[i].finished_by < decide)
          definite++;
      end
      for (int i = definite; i < 8; i++) begin
        low.push_back(2048);
        high.push_back(2048);
      end
      s_min = window_sum(low, 0);
      s_max = window_sum(high, 1);
      if (j % 16 == 0) begin
        if (outcomes[j].kind == KIND_MARKED_RAW)
          fail($sformatf("block %0d, a multiple of 16, was marked raw", j));
      end else if (s_min > RATIO_LIMIT) begin
        decided++;
        if (outcomes[j].kind != KIND_MARKED_RAW)
          fail($sformatf("block %0d was compressed with S at least %0d", j, s_min));
      end else if (s_max <= RATIO_LIMIT) begin
        decided++;
        if (outcomes[j].kind == KIND_MARKED_RAW)
          fail($sformatf("block %0d was marked raw with S at most %0d", j, s_max));
      end
      checks++;
    end
    $display("ratio rule: %0d of %0d blocks decided by the bounds on S", decided, outcomes.size());
  endtask

  task automatic check_cycles_left(int unsigned budget, realtime first_presented);
    logic [31:0] value;
    longint newest;
    longint oldest;
    reg_read(REG_CYCLES_LEFT, value);
    newest = longint'(budget) - cycles_of(u_host.last_ack_at - first_presented);
    oldest = longint'(budget) - cycles_of(u_host.last_ack_at - 2000 - first_presented);
    if (newest < 0)
      newest = 0;
    expect_true(longint'(value) >= newest - 4 && longint'(value) <= oldest + 4,
                $sformatf("CYCLES_LEFT reads %0d, expected %0d to %0d", value, newest, oldest));
  endtask

  function automatic realtime presented_start(int request);
    return requests[request].seen_at - core_actual;
  endfunction

  // a block's start at the pins is its last beat less 255, which is its first beat unless that beat waited
  // in the input buffer, and its first history write follows 2 + e / 2 cycles later; both hold only while
  // the controller sends the block's beats without a gap
  function automatic longint first_write(int request, int engine);
    return requests[request].last_beat - 255 + 2 + engine / 2;
  endfunction

  // start-to-start timing on each engine, in a dump whose beats come without gaps: the request for an engine's
  // next block comes no earlier than 1221 cycles after its block's first history write if that block was kept
  // with its bound after group 959 at most 4088, else not before the engine frees: 1280 cycles after it for a
  // kept block, 1284 for one whose bound after group 1020 is also above 4088, which waits for its last accept,
  // and after the 514 words of a raw stream for the others. The next first write after a kept block
  // comes no sooner than 1280 cycles after its own. A request made before the free is made ahead, which is
  // allowed only while no enabled engine is free, so no enabled engine may be certainly idle then: one with no
  // block yet, or whose last stream was on a confirmed page. Returns the requests made ahead; period[k] is the
  // start-to-start period of block k on its engine, or -1.
  function automatic int check_engine_timing(ref Outcome outcomes [$], input int request_mark, input int unsigned base,
                                             input int unsigned engines, output int period [$], output bit ahead [$]);
    int made_ahead = 0;
    period.delete();
    ahead.delete();
    foreach (outcomes[k]) begin
      period.push_back(-1);
      ahead.push_back(0);
    end
    foreach (outcomes[k]) begin
      int engine = outcomes[k].engine;
      int previous = -1;
      longint written;
      longint presented = requests[request_mark + k].presented;
      bit kept;
      bit soon;
      int earliest;
      if (engine < 0)
        continue;
      for (int j = k - 1; j >= 0 && previous < 0; j--)
        if (outcomes[j].engine == engine)
          previous = j;
      if (previous < 0)
        continue;
      written = first_write(request_mark + previous, engine);
      kept = outcomes[previous].kind == KIND_KEPT;
      soon = kept && bound_after(address_map[base + previous], SOON_GROUP) <= 4088;
      if (soon)
        earliest = SOON_PRESENT;
      else if (kept)
        earliest = BLOCK_PERIOD + 1 + (bound_after(address_map[base + previous], 1020) > 4088 ? 4 : 0);
      else
        earliest = 256 + 514;
      period[previous] = int'(first_write(request_mark + k, engine) - written);
      checks++;
      if (presented < written + earliest)
        fail($sformatf("block %0d presented %0d cycles after the first history write of block %0d on engine %0d", k,
                       presented - written, previous, engine));
      if (kept) begin
        checks++;
        if (period[previous] < BLOCK_PERIOD)
          fail($sformatf("block %0d started %0d cycles after block %0d on engine %0d", k, period[previous], previous, engine));
      end
      if (!soon || presented >= written + BLOCK_PERIOD + 1)
        continue;
      made_ahead++;
      ahead[k] = 1;
      for (int other = 0; other < MAX_ENGINES; other++) begin
        int last = -1;
        if (other == engine || !engines[other])
          continue;
        for (int j = 0; j < k; j++)
          if (outcomes[j].engine == other)
            last = j;
        checks++;
        if (last < 0 || (outcomes[last].finished_by > 0 && outcomes[last].finished_by < requests[request_mark + k].seen_at))
          fail($sformatf("block %0d requested ahead on engine %0d while engine %0d was idle", k, engine, other));
      end
    end
    return made_ahead;
  endfunction

  // sustained dump of 2:1 data
  task automatic test_workload();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int first;
    int last;
    longint span;
    int period [$];
    bit ahead [$];
    int made_ahead;
    watchdog_ns = 300_000;
    load_case("workload");
    power_on();
    mc_latency = 24;
    c = default_config();
    c.page_words = 256;
    void'($value$plusargs("page_words=%d", c.page_words));
    foreach (program_cycles[l])
      program_cycles[l] = 3 * page_transfer_cycles(c.page_words);

    // status reads must outlast the program time, else the targets retire and their pages count as failed
    c.poll = {16'd64, 16'(c.page_words / 2)};

    // lane activity over the window, to tell a lane-bound rate from lanes that wait
    fork
      begin
        longint idle [LANES];
        longint data [LANES];
        wait (beats_taken >= 8 * 256);
        idle = idle_cycles;
        data = data_cycles;
        wait (beats_taken >= 40 * 256);
        for (int l = 0; l < LANES; l++)
          $display("lane %0d over the window: %0d data cycles, %0d idle cycles", l, data_cycles[l] - data[l],
                   idle_cycles[l] - idle[l]);
      end
    join_none
    run_dump(c, 0, outcomes, r);

    foreach (outcomes[k])
      expect_eq(outcomes[k].kind, KIND_KEPT, $sformatf("kind of workload block %0d", k));

    // every engine starts idle, so blocks take the engines in turn, and engine 0 is soon free first. While the port
    // carries every engine's load in less than a period (fewer than five engines), they keep their turns, and
    // each later block is requested ahead of its engine's free, as no engine is ever idle.
    made_ahead = check_engine_timing(outcomes, r.request_mark, c.base, c.engines & engine_mask, period, ahead);
    for (int k = 0; k < r.started; k++) begin
      bit port_room = engine_count * 256 < BLOCK_PERIOD;
      if (k <= engine_count || port_room)
        expect_eq(outcomes[k].engine, k % engine_count, $sformatf("engine of workload block %0d", k));
      if (k >= engine_count && port_room)
        expect_true(ahead[k], $sformatf("workload block %0d was not requested ahead of its engine's free", k));
    end
    $display("%0d of %0d requests made ahead of the engine's free", made_ahead, r.started);

    first = 8;
    last = r.started > 40 ? 40 : r.started - 1;
    if (last <= first) begin
      fail("too few blocks for the steady-state window");
      return;
    end
    span = requests[r.request_mark + last].first_beat - requests[r.request_mark + first].first_beat;
    if (verbose)
      for (int k = 0; k < r.started; k++)
        $display("  block %0d: presented %0d accepted %0d first beat %0d last beat %0d engine %0d first write %0d period %0d", k,
                 requests[r.request_mark + k].presented, requests[r.request_mark + k].accepted,
                 requests[r.request_mark + k].first_beat, requests[r.request_mark + k].last_beat, outcomes[k].engine,
                 first_write(r.request_mark + k, outcomes[k].engine), period[k]);
    $display("steady state: blocks %0d to %0d, %0d cycles", first, last, span);
    $display("FIGURE input_bytes_per_kcycle %0d", longint'(last - first) * 4096 * 1000 / span);
  endtask

  // occupancy of one engine by a compressed block
  task automatic test_rate();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int worst = 0;
    int measured = 0;
    int near = 0;
    int rises = 0;
    int made_ahead = 0;
    string held = "";
    int split;
    int period [$];
    bit ahead [$];
    watchdog_ns = 300_000;
    load_case("rate");
    power_on();
    mc_latency = 1;

    // two dumps, so that the abandoned results never lift S over the ratio limit and every block is compressed
    split = case_count > 8 ? 8 : case_count;
    for (int part = 0; part < 2; part++) begin
      int first = part == 0 ? 0 : split;
      int count = part == 0 ? split : case_count - split;
      if (count == 0)
        continue;
      block_order.delete();
      for (int k = 0; k < count; k++)
        block_order.push_back(first + k);
      c = default_config();
      c.base = 28'h010_0000 + 28'(first);
      c.blocks = count;
      c.engines = 32'h01;
      run_dump(c, 0, outcomes, r);
      made_ahead += check_engine_timing(outcomes, r.request_mark, c.base, c.engines, period, ahead);
      foreach (outcomes[k]) begin
        int block = first + k;
        int early = bound_after(block, SOON_GROUP);
        int bound = bound_after(block, 1020);
        expect_true(outcomes[k].kind == (expect_kind(block) == 0 ? KIND_KEPT : KIND_ABANDONED),
                    $sformatf("rate block %0d: kind %0d, the model's is %0d", block, outcomes[k].kind, expect_kind(block)));
        near += expect_tokens(block) >= 4000;
        $display("block %0d: kind %0d T %0d bound %0d after group 959 and %0d after group 1020, next block %0d cycles after its start",
                 block, outcomes[k].kind, expect_tokens(block), early, bound, period[k]);
        if (period[k] >= 0 && outcomes[k].kind == KIND_KEPT && early <= 4088) begin
          measured++;
          rises += bound > 4088;
          if (period[k] > worst)
            worst = period[k];
          expect_true(ahead[k + 1], $sformatf("rate block %0d was not requested ahead of its engine's free", block + 1));
        end
        if (period[k] >= 0 && outcomes[k].kind == KIND_KEPT && early > 4088)
          held = {held, $sformatf(" block %0d (U %0d after group 959, %0d after group 1020) %0d,", block, early, bound, period[k])};
      end
    end
    block_order.delete();
    expect_true(measured > 0, "no compressed block to measure");
    expect_true(near > 0, "the rate case holds no block near the raw limit");
    expect_true(rises > 0, "no block measured whose bound passes after group 959 but not after group 1020");
    expect_true(made_ahead > 0, "no request made ahead of the engine's free");
    expect_true(mc_ready_low > 0, "mc_rd_ready never fell, so no block waited in the input buffer");
    $display("%0d requests made ahead, mc_rd_ready low for %0d cycles", made_ahead, mc_ready_low);
    $display("FIGURE block_cycles %0d", worst);
    $display("kept blocks that are not soon free:%s", held.len() > 0 ? held.substr(0, held.len() - 2) : " none");
    rate_time_rule();
  endtask

  // time rule with S above 16384, where (N S) >> 6 sets need_c. On one engine the last of three blocks is requested
  // ahead, before the second block's last history read, so S then holds the first block's result and seven starting
  // shares. A is set one cycle below need_c and at need_c.
  localparam int TIME_RULE_BLOCKS [3] = '{13, 0, 8};

  task automatic rate_time_rule();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int s;
    int need_c;
    longint delta;
    longint ahead_of_end;
    block_order.delete();
    foreach (TIME_RULE_BLOCKS[k])
      block_order.push_back(TIME_RULE_BLOCKS[k]);
    s = 7 * 2048 + model_figure(TIME_RULE_BLOCKS[0]);
    need_c = (s >> 6 > 256 ? s >> 6 : 256) + 1280;
    c = default_config();
    c.base = 28'h030_0000;
    c.blocks = 3;
    c.engines = 32'h01;
    run_dump(c, 0, outcomes, r);
    delta = requests[r.request_mark + 2].presented - requests[r.request_mark].presented;
    ahead_of_end = requests[r.request_mark + 2].presented - first_write(r.request_mark + 1, 0);
    expect_true(ahead_of_end < 1278, $sformatf("time rule: block 2 presented %0d cycles after the first history write of block 1, so block 1's result may be in S",
                                               ahead_of_end));
    expect_true(outcomes[0].kind == KIND_KEPT && outcomes[0].ended_at < requests[r.request_mark + 2].seen_at - 4 * core_actual,
                "time rule: block 0 was not kept and on the lane pins before block 2 was decided, so S is not known");
    for (int a = need_c - 1; a <= need_c; a++) begin
      c.budget = int'(delta) + a;
      c.page_base = fresh_page_base();
      run_dump(c, 0, outcomes, r);
      if (requests[r.request_mark + 2].presented - requests[r.request_mark].presented != delta) begin
        fail("time rule: request timing differs from the reference dump, so S and A are not known");
        continue;
      end
      for (int k = 0; k < 2; k++)
        expect_true(outcomes[k].kind == KIND_KEPT, $sformatf("time rule with S = %0d, A = %0d: block %0d not kept", s, a, k));
      if (a < need_c)
        expect_eq(outcomes[2].kind, KIND_MARKED_RAW, $sformatf("time rule with S = %0d, A = %0d: block 2 kind, raw by the time rule", s, a));
      else
        expect_eq(outcomes[2].kind, KIND_KEPT, $sformatf("time rule with S = %0d, A = %0d: block 2 kind", s, a));
    end
    block_order.delete();
    $display("time rule: S %0d, need_c %0d, block 2 presented %0d cycles after the first request", s, need_c, delta);
  endtask

  // random data: every block abandoned, or marked raw once the ratio rule is in force, with every 16th a sample
  task automatic test_incompressible();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int first_raw = -1;
    watchdog_ns = 300_000;
    load_case("incompressible");
    power_on();
    mc_latency = 8;
    c = default_config();
    c.blocks = 34;
    start_state_poll();
    run_dump(c, 0, outcomes, r);
    state_poll_on = 0;
    foreach (outcomes[k]) begin
      if (outcomes[k].kind == KIND_KEPT)
        fail($sformatf("block %0d of random data was kept compressed", k));
      if (outcomes[k].kind == KIND_MARKED_RAW && first_raw < 0)
        first_raw = k;
      if (first_raw >= 0 && k > first_raw)
        expect_eq(outcomes[k].kind, k % 16 == 0 ? KIND_ABANDONED : KIND_MARKED_RAW, $sformatf("kind of block %0d in raw mode", k));
    end
    expect_true(first_raw >= 3, $sformatf("first block marked raw is %0d, three abandoned results are needed first", first_raw));
    expect_true(raw_mode_seen, "STATE.raw_mode never read 1 during the dump");
  endtask

  // long repeats, byte for byte against the model
  task automatic test_repeats();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    longint tokens = 0;
    watchdog_ns = 200_000;
    load_case("repeats");
    power_on();
    mc_latency = 8;
    c = default_config();
    run_dump(c, 0, outcomes, r);
    foreach (outcomes[k]) begin
      expect_true(outcomes[k].kind == KIND_KEPT || expect_kind(k) != 0, $sformatf("block %0d of repeats was not kept", k));
      tokens += outcomes[k].tokens;
    end
    $display("repeats: %0d token bytes for %0d input bytes, ratio %0.2f", tokens, outcomes.size() * 4096,
             real'(outcomes.size() * 4096) / real'(tokens > 0 ? tokens : 1));
  endtask

  function automatic string list_of(int values [$]);
    string text = "";
    foreach (values[i])
      text = {text, i > 0 ? " " : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // a block's share of S as the reference model gives it
  function automatic int model_figure(int case_block);
    if (expect_kind(case_block) == 0)
      return 8 * ((expect_tokens(case_block) + 7) / 8) + 16;
    return 8 * (1 + expect_tokens(case_block) / 8) + 4112;
  endfunction

  // ratio rule: three random blocks lift S over the limit, and the sample at block 16 brings it back
  task automatic test_mixed();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int randoms [$];
    int fillers [$];
    int samples [$];
    int lowest = RATIO_LIMIT;
    int abandoned = 0;
    int filler_high = 2048;
    int marked = 0;
    int returned = 0;
    int raw_ahead = 0;
    int period [$];
    bit ahead [$];
    realtime sample_in;
    watchdog_ns = 300_000;
    load_case("mixed");
    power_on();
    mc_latency = 8;

    // case blocks by their share of S
    for (int b = 0; b < case_count; b++)
      if (expect_kind(b) != 0 && randoms.size() < 3) begin
        randoms.push_back(b);
        abandoned += model_figure(b);
      end else if (expect_kind(b) == 0 && model_figure(b) < lowest)
        lowest = model_figure(b);

    // fillers keep S over the limit beside the three abandoned results, and under it once a sample joins them
    for (int b = 0; b < case_count; b++) begin
      int figure = model_figure(b);
      if (expect_kind(b) == 0 && abandoned + 5 * (figure < 2048 ? figure : 2048) > RATIO_LIMIT
          && abandoned + lowest + 4 * (figure > 2048 ? figure : 2048) <= RATIO_LIMIT) begin
        fillers.push_back(b);
        filler_high = figure > filler_high ? figure : filler_high;
      end
    end
    for (int b = 0; b < case_count; b++)
      if (expect_kind(b) == 0 && abandoned + model_figure(b) + 4 * filler_high <= RATIO_LIMIT)
        samples.push_back(b);
    if (randoms.size() < 3 || fillers.size() == 0 || samples.size() == 0) begin
      fail($sformatf("the mixed case has %0d random blocks, %0d fillers and %0d samples", randoms.size(), fillers.size(),
                     samples.size()));
      return;
    end
    $display("mixed dump: random blocks %s, fillers %s, samples %s", list_of(randoms), list_of(fillers), list_of(samples));

    c = default_config();
    c.blocks = 32;
    for (int k = 0; k < c.blocks; k++)
      if (k < 3)
        block_order.push_back(randoms[k]);
      else if (k % 16 == 0)
        block_order.push_back(samples[k / 16 % samples.size()]);
      else
        block_order.push_back(fillers[k % fillers.size()]);
    start_state_poll();
    fork
      commit_in_dump(c, requests.size());
    join_none
    run_dump(c, 0, outcomes, r);
    state_poll_on = 0;

    for (int k = 0; k < 3; k++)
      expect_eq(outcomes[k].kind, KIND_ABANDONED, $sformatf("kind of random block %0d", k));
    expect_eq(outcomes[16].kind, KIND_KEPT, "kind of the sample at block 16");
    foreach (outcomes[k])
      marked += outcomes[k].kind == KIND_MARKED_RAW;

    // once the sample is in S, no later window can exceed the limit
    sample_in = outcomes[16].finished_by + 3 * core_actual;
    for (int k = 17; k < r.started; k++)
      if (k % 16 != 0 && requests[r.request_mark + k].seen_at - 4 * core_actual > sample_in) begin
        returned++;
        expect_eq(outcomes[k].kind, KIND_KEPT, $sformatf("kind of block %0d, decided after the sample at block 16 reached S", k));
      end
    // a block marked raw may be reserved on an engine that is soon free, and loads when that engine frees
    void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines & engine_mask, period, ahead));
    foreach (outcomes[k])
      raw_ahead += ahead[k] && outcomes[k].kind == KIND_MARKED_RAW;
    expect_true(marked > 0, "no block was marked raw after the random blocks");
    expect_true(returned > 0, "compression did not resume after raw mode");
    expect_true(raw_mode_seen, "STATE.raw_mode never read 1 during the dump");
    expect_true(raw_mode_left, "STATE.raw_mode never read 0 again during the dump");
    $display("mixed: %0d blocks marked raw, %0d of them requested ahead, %0d blocks decided after the sample at block 16 reached S",
             marked, raw_ahead, returned);
  endtask

  // each engine's packer fifo position from the words of its streams since the power-on reset, and the entries that
  // closed an abandoned stream, which takes the entry after its kept words
  int fifo_at [MAX_ENGINES];

  function automatic void fifo_words_seen(ref Outcome outcomes [$], ref bit [11:0] ends [MAX_ENGINES]);
    foreach (outcomes[k]) begin
      int e = outcomes[k].engine;
      if (e < 0)
        continue;
      case (outcomes[k].kind)
        KIND_KEPT:
          fifo_at[e] += 2 + Recovery::words_for_tokens(outcomes[k].tokens);
        KIND_ABANDONED: begin
          ends[e][(fifo_at[e] + outcomes[k].abandoned_bytes / 8) % 12] = 1'b1;
          fifo_at[e] += outcomes[k].abandoned_bytes / 8 + 515;
        end
        default:
          fifo_at[e] += 514;
      endcase
    end
  endfunction

  // blocks built at the rules' limits, on each engine alone. Once the abandoned block's result is in, S holds the
  // figures of blocks 0 to 7, one over the ratio limit, so block 9 must be marked raw. A last dump with 8 bytes
  // less in S must compress it.
  task automatic test_limits();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    int order [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1};
    int window = 0;
    int period [$];
    bit ahead [$];
    bit [11:0] ends [MAX_ENGINES];
    int walk_dumps [$];
    int walk_marks [$];
    watchdog_ns = 500_000;
    load_case("limits");
    power_on();
    mc_latency = 8;
    for (int k = 0; k < 8; k++)
      window += model_figure(order[k]);
    expect_eq(window, RATIO_LIMIT + 1, "figures of limits blocks 0 to 7 in S");

    for (int pass = 0; pass <= engine_count; pass++) begin
      bit below = pass == engine_count;
      string what = below ? "with S at 33744" : $sformatf("on engine %0d", pass);
      block_order.delete();
      foreach (order[k])
        block_order.push_back(below && order[k] == 6 ? 8 : order[k]);
      c = default_config();
      c.base = 28'h040_0000 + 28'(64 * pass);
      c.blocks = 10;
      c.engines = below ? 32'h1 : 32'h1 << pass;
      run_dump(c, 0, outcomes, r);
      for (int k = 0; k < 8; k++)
        expect_eq(outcomes[k].kind, expect_kind(block_order[k]) == 0 ? KIND_KEPT : KIND_ABANDONED,
                  $sformatf("kind of limits block %0d %s", k, what));

      // the abandoned block is reserved while the block before it finishes, and its raw copy is read from
      // the history that it loaded
      void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines, period, ahead));
      expect_true(ahead[7], $sformatf("abandoned block 7 %s was not requested ahead of its engine's free", what));
      if (below)
        expect_eq(outcomes[9].kind, KIND_KEPT, $sformatf("kind of block 9 %s", what));
      else
        expect_eq(outcomes[9].kind, KIND_MARKED_RAW, $sformatf("kind of block 9 %s, with S at 33752", what));
      fifo_words_seen(outcomes, ends);
    end

    // case block 9 passes the bound after group 1020 only by the match that it takes there, and case block 10, requested
    // at its engine's free, reaches the keep limit with a carry, each on every engine
    block_order = '{9, 10};
    for (int e = 0; e < engine_count; e++) begin
      c = default_config();
      c.base = 28'h044_0000 + 28'(16 * e);
      c.blocks = 2;
      c.engines = 32'h1 << e;
      run_dump(c, 0, outcomes, r);
      foreach (outcomes[k])
        expect_eq(outcomes[k].kind, KIND_KEPT, $sformatf("kind of block %0d, case block %0d, on engine %0d", k, 9 + k, e));
      void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines, period, ahead));
      fifo_words_seen(outcomes, ends);
    end

    // every engine closes an abandoned stream at each entry of its packer fifo. Block 7 keeps 505 words before it is
    // abandoned, so its streams move its engine's fifo by 1021 words, one more than a multiple of 12, and twelve dumps
    // of block 7 on every engine, whose results reach S only after the last request, walk every entry. Each dump's
    // successor is committed once every lane has written its flush record, and its START follows once COMMIT shows the
    // commit taken, that is once the dump is done.
    block_order.delete();
    for (int e = 0; e < engine_count; e++)
      block_order.push_back(7);
    foreach (program_cycles[l])
      program_cycles[l] = 3 * page_transfer_cycles(32);
    c = default_config();
    c.blocks = engine_count;
    c.page_words = 32;
    for (int round = 0; round < 12; round++) begin
      int mark = requests.size();
      c.base = 28'h048_0000 + 28'(16 * round);
      map_blocks(c.base, c.blocks);
      if (round == 0) begin
        commit(c);
      end else begin
        bit flushed;
        realtime give_up = $realtime + 100_000;
        do begin
          #50;
          flushed = 1;
          foreach (lane_dump[l])
            flushed &= lane_dump[l] > walk_dumps[round - 1];
        end while (!flushed && $realtime < give_up);
        expect_true(flushed, $sformatf("round %0d of block 7 has no flush record on every lane", round - 1));
        c.page_base = fresh_page_base();
        write_config(c);
        expect_lane_config(c);
        reg_write(REG_COMMIT, 32'd1);
        wait_commit_bits(32'h7, 100_000);
      end
      walk_dumps.push_back(lane_dump[0]);
      walk_marks.push_back(mark);
      start_by_register(0);
      while (requests.size() < mark + c.blocks)
        #100;
    end
    begin
      logic [31:0] state;
      wait_done(walk_marks[11], 100_000, state);
    end
    #2100;
    foreach (walk_dumps[round]) begin
      int missing;
      c.base = 28'h048_0000 + 28'(16 * round);
      for (int k = 0; k < c.blocks; k++)
        expect_eq(requests[walk_marks[round] + k].address, c.base + k, $sformatf("address of request %0d in round %0d", k, round));
      expect_eq(requests.size() - walk_marks[round], c.blocks * (12 - round), $sformatf("requests from round %0d on", round));
      Recovery::recover(walk_dumps[round], c.base, c.blocks, c.page_words, engine_mask, outcomes, missing);
      foreach (outcomes[k]) begin
        expect_eq(outcomes[k].kind, KIND_ABANDONED, $sformatf("kind of block %0d in round %0d of block 7", k, round));
        expect_eq(outcomes[k].engine, k, $sformatf("engine of block %0d in round %0d of block 7", k, round));
      end
      fifo_words_seen(outcomes, ends);
    end
    for (int e = 0; e < engine_count; e++)
      expect_eq(ends[e], 12'hFFF, $sformatf("fifo entries of engine %0d that closed an abandoned stream", e));
    block_order.delete();
  endtask

  // windows in which blocks on least_waiting engines are presented and not yet started at the pins, from a dump's
  // requests and the engines that its recovered blocks came from; a block starts at its last beat less 255
  longint two_waiting_from [$];
  longint two_waiting_to [$];

  function automatic void find_waiting_windows(input dump_result_t r, ref Outcome outcomes [$], input int least_waiting = 2);
    longint first = requests[r.request_mark].presented;
    longint last = first;
    bit open = 0;
    two_waiting_from.delete();
    two_waiting_to.delete();
    for (int k = 0; k < r.started; k++)
      if (requests[r.request_mark + k].last_beat - 255 > last)
        last = requests[r.request_mark + k].last_beat - 255;
    for (longint cycle = first; cycle <= last; cycle++) begin
      bit [MAX_ENGINES-1:0] engines = '0;
      for (int k = 0; k < r.started; k++) begin
        Request request = requests[r.request_mark + k];
        if (k < outcomes.size() && request.presented <= cycle && request.last_beat - 255 > cycle && outcomes[k].engine >= 0)
          engines[outcomes[k].engine] = 1'b1;
      end
      if ($countones(engines) >= least_waiting && !open) begin
        two_waiting_from.push_back(cycle);
        open = 1;
      end else if ($countones(engines) < least_waiting && open) begin
        two_waiting_to.push_back(cycle);
        open = 0;
      end
    end
  endfunction

  // stop point and the time rule's raw switch, one cycle either side
  task automatic test_deadline();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    longint delta;
    longint offsets [$];
    int edges [4] = '{1297, 1298, 1535, 1536};
    int stop_at;
    watchdog_ns = 500_000;
    load_case("deadline");
    power_on();
    mc_latency = 8;

    // time rule on the last of four blocks, while S still holds its starting 16384
    c = default_config();
    c.blocks = 4;
    c.reserve = 2000;
    run_dump(c, 0, outcomes, r);
    delta = requests[r.request_mark + 3].presented - requests[r.request_mark].presented;
    foreach (edges[i]) begin
      c.budget = c.reserve + int'(delta) + edges[i];
      c.page_base = fresh_page_base();
      run_dump(c, 0, outcomes, r);
      if (requests[r.request_mark + 3].presented - requests[r.request_mark].presented != delta) begin
        fail("request timing differs from the reference dump, so the time rule cannot be checked");
        continue;
      end
      for (int k = 0; k < 3; k++)
        expect_true(outcomes[k].kind != KIND_MARKED_RAW, $sformatf("A = %0d: block %0d marked raw", edges[i], k));
      if (edges[i] >= 1298 && edges[i] < 1536)
        expect_eq(outcomes[3].kind, KIND_MARKED_RAW, $sformatf("A = %0d: block 3 kind, raw by the time rule", edges[i]));
      else
        expect_true(outcomes[3].kind != KIND_MARKED_RAW, $sformatf("A = %0d: block 3 marked raw", edges[i]));
    end

    // stop point at one request, then one cycle later; two engines keep the lanes from backing up, so that the
    // request timing repeats from dump to dump
    c = default_config();
    c.blocks = case_count > 10 ? 10 : case_count;
    c.engines = 32'h03;
    c.reserve = 5000;
    run_dump(c, 0, outcomes, r);
    stop_at = c.blocks / 2;
    for (int k = 0; k <= stop_at; k++)
      offsets.push_back(requests[r.request_mark + k].presented - requests[r.request_mark].presented);
    for (int extra = 0; extra < 2; extra++) begin
      c.budget = c.reserve + int'(offsets[stop_at]) + extra;
      c.page_base = fresh_page_base();
      run_dump(c, 0, outcomes, r, 1);
      expect_eq(r.started, stop_at + extra, $sformatf("blocks started with BUDGET = RESERVE + %0d", offsets[stop_at] + extra));
      for (int k = 0; k < r.started && k <= stop_at; k++)
        if (requests[r.request_mark + k].presented - requests[r.request_mark].presented != offsets[k]) begin
          fail($sformatf("request %0d came %0d cycles after the first, %0d in the reference dump, so the stop point cannot be checked",
                         k, requests[r.request_mark + k].presented - requests[r.request_mark].presented, offsets[k]));
          break;
        end
    end

    // stop point while two engines hold reservations
    deadline_two_reserved();

    // raw block loaded behind a compressed one that waits on a full fifo
    if (engine_count > 3)
      deadline_raw_behind_held();

    // stop point with the lanes holding the engines' output, and the hold-up ended at the budget
    deadline_holdup();
  endtask

  // stop point while two engines hold reservations. Every target reads busy for a while, so the lanes back up and hold
  // the engines' output. As they drain again, one engine can stay soon free until the next has passed its early bound,
  // and a second block is then requested ahead before the first reserved engine has loaded. A reference dump shows
  // where both reservations are held, and C reaches RESERVE in the middle of that window in a dump with the same hold.
  localparam int FLIGHT_BOUND = 2115;
  localparam int STAGING_CYCLES = 470;
  localparam int TIMING_SLACK = 32;

  longint hold_from = 0;
  longint hold_cycles = 0;
  longint stop_cycle = -1;
  longint hold_start = -1;
  longint hold_end = -1;

  // every target busy over a window counted from the dump's first request
  task automatic hold_programs(int mark, longint stop_offset);
    fork
      begin
        longint first;
        stop_cycle = -1;
        hold_start = -1;
        hold_end = -1;
        while (requests.size() <= mark)
          @(posedge core_clk);
        first = requests[mark].presented;
        if (stop_offset >= 0)
          stop_cycle = first + stop_offset;
        while (core_cycle < first + hold_from)
          @(posedge core_clk);
        hold_start = core_cycle;
        hold_end = first + hold_from + hold_cycles;
        programs_held = 1;
        while (core_cycle < hold_end)
          @(posedge core_clk);
        programs_held = 0;
      end
    join_none
  endtask

  // stop rule, the bound on each block in flight at the stop point, and the reserve against the dump's end
  task automatic check_stop(input dump_config_t c, input dump_result_t r, ref Outcome outcomes [$], input longint offsets [$],
                            input longint stop_offset, input int dump);
    int least = 0;
    int most = 0;
    int in_flight = 0;
    int judged = 0;
    realtime last_confirm = 0;
    longint end_offset;

    // no request presented with C at or below RESERVE, and none held back while the reference dump, within the cycles
    // by which the lanes move the timing, shows a request before the stop point
    foreach (offsets[k]) begin
      least += offsets[k] < stop_offset - TIMING_SLACK;
      most += offsets[k] < stop_offset + TIMING_SLACK;
    end
    for (int k = 0; k < r.started; k++) begin
      longint offset = requests[r.request_mark + k].presented - requests[r.request_mark].presented;
      expect_true(offset < stop_offset, $sformatf("request %0d presented %0d cycles after the first, with C %0d and RESERVE %0d",
                                                  k, offset, longint'(c.budget) - offset, c.reserve));
    end
    expect_true(r.started >= least && r.started <= most,
                $sformatf("%0d blocks started with C reaching RESERVE %0d cycles after the first request, the reference dump gives %0d to %0d",
                          r.started, stop_offset, least, most));

    // every block in flight at the stop point, presented after the targets were released, ends on the lanes within the
    // bound of its presentation, less its wait for mc_req_ready. The bound holds only while no output is held, so a
    // block presented while the targets were held busy is not judged. A block counts as in flight when it was presented
    // before the stop point and its last word reached the lanes after it, which can only overcount.
    for (int k = 0; k < r.started; k++) begin
      Request request = requests[r.request_mark + k];
      longint ended = request.presented + cycles_of(outcomes[k].ended_at - request.seen_at);
      longint took = ended - request.accepted;
      if (ended <= stop_cycle)
        continue;
      in_flight++;
      if (verbose)
        $display("  block %0d on engine %0d: presented %0d cycles before the stop point, on the lanes %0d cycles after it", k,
                 outcomes[k].engine, stop_cycle - request.presented, ended - request.presented);
      if (request.presented < hold_end)
        continue;
      judged++;
      expect_true(took <= FLIGHT_BOUND, $sformatf("block %0d, in flight at the stop point, ended on the lanes %0d cycles after its presentation, %0d after its transfer",
                                                  k, ended - request.presented, took));
    end
    expect_true(judged >= 2, $sformatf("%0d blocks in flight at the stop point were presented after the targets were released", judged));
    expect_true(in_flight <= engine_count + 2,
                $sformatf("%0d blocks in flight at the stop point, %0d allowed", in_flight, engine_count + 2));

    // the reserve covers the dump's end: the last flush page and a status read are done before C reaches 0
    foreach (pages[i])
      if (pages[i].dump == dump && pages[i].confirmed_at > last_confirm)
        last_confirm = pages[i].confirmed_at;
    end_offset = cycles_of(last_confirm - requests[r.request_mark].seen_at + (program_cycles[0] + 16) * fch_period);
    $display("dump %0d: %0d blocks in flight at the stop point, flush done %0d cycles after the first request, BUDGET %0d",
             dump, in_flight, end_offset, c.budget);
    expect_true(end_offset <= longint'(c.budget), $sformatf("dump %0d: flush done %0d cycles after the first request, past BUDGET %0d",
                                                            dump, end_offset, c.budget));
  endtask

  // the state poll starts 200 ns after the dump's first request. A read in flight at the START write would move the
  // start off the aligned edge, and until the status snapshot has crossed after the start, BLOCKS_STARTED can still read
  // the last dump's count while BLOCKS_DONE reads the new one.
  task automatic poll_from_first_request();
    int mark = requests.size();
    fork
      begin
        while (requests.size() <= mark)
          @(posedge core_clk);
        #200;
        start_state_poll();
      end
    join_none
  endtask

  // blocks presented after the targets were released and not yet started at the pins in a cycle of a dump
  function automatic int released_waiting(dump_result_t r, longint cycle);
    int count = 0;
    for (int k = 0; k < r.started; k++)
      count += requests[r.request_mark + k].presented >= hold_end && requests[r.request_mark + k].presented <= cycle
             && requests[r.request_mark + k].last_beat - 255 > cycle;
    return count;
  endfunction

  task automatic deadline_two_reserved();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    longint offsets [$];
    longint stop_offset = -1;
    longint longest = 0;
    longint first;
    longint holds [6][2] = '{'{1500, 3000}, '{1500, 4500}, '{2500, 3000}, '{2500, 4500}, '{3500, 3000}, '{3500, 4500}};
    int dump;
    int waiting = 0;
    int waiting_engines [$];
    load_case("workload");
    c = default_config();
    c.blocks = 24;
    c.targets = 1;
    c.poll = {16'd2000, 16'd4};
    foreach (program_cycles[l])
      program_cycles[l] = 16;
    align_start = 1;

    // reserve from its stated terms: the longest block in flight, two staging slots, the flush page at 4 fch_clk cycles
    // a word, the program time of the last page and a status read
    c.reserve = FLIGHT_BOUND + STAGING_CYCLES
              + int'($ceil((page_transfer_cycles(c.page_words) + program_cycles[0] + 16) * fch_period / core_period));

    // reference dumps, until one has two blocks waiting on two engines for 16 cycles or more, both presented after the
    // targets were released, since only those are judged
    foreach (holds[h]) begin
      hold_from = holds[h][0];
      hold_cycles = holds[h][1];
      c.page_base = fresh_page_base();
      hold_programs(requests.size(), -1);
      run_dump(c, 0, outcomes, r);
      first = requests[r.request_mark].presented;
      find_waiting_windows(r, outcomes);
      foreach (two_waiting_from[i]) begin
        longint ended = i < two_waiting_to.size() ? two_waiting_to[i] : core_cycle;
        if (ended - two_waiting_from[i] > longest && two_waiting_from[i] > first
            && released_waiting(r, (two_waiting_from[i] + ended) / 2) >= 2) begin
          longest = ended - two_waiting_from[i];
          stop_offset = two_waiting_from[i] + longest / 2 - first;
        end
      end
      if (longest >= 16)
        break;
    end
    if (longest < 16) begin
      fail($sformatf("two blocks waited on two engines for at most %0d cycles in the reference dumps, so no stop point can be placed",
                     longest));
      align_start = 0;
      return;
    end
    for (int k = 0; k < r.started; k++)
      offsets.push_back(requests[r.request_mark + k].presented - first);
    $display("reference dump with every target busy for %0d cycles from %0d: two blocks waiting for %0d cycles up to %0d",
             hold_cycles, hold_from, longest, stop_offset + longest / 2);

    // stopped dumps. Like the reference, each starts where the three clocks meet in the same phase, so that it repeats
    // the reference's request timing. A dump in which the window has still moved off the stop point is run again, up to
    // five times, with the stop point in the middle of the dump's own window where it shows one before its stop point,
    // and that dump's requests as the reference.
    for (int attempt = 0; attempt < 5 && waiting < 2; attempt++) begin
      c.budget = c.reserve + int'(stop_offset);
      c.page_base = fresh_page_base();
      dump = lane_dump[0];
      hold_programs(requests.size(), stop_offset);
      poll_from_first_request();
      run_dump(c, 0, outcomes, r, 1);
      state_poll_on = 0;
      if (stop_cycle < 0) begin
        fail("the stopped dump presented no request");
        align_start = 0;
        return;
      end
      check_stop(c, r, outcomes, offsets, stop_offset, dump);

      // at the stop point, two blocks presented and not started at the pins, on two engines
      waiting = 0;
      waiting_engines.delete();
      for (int k = 0; k < r.started; k++) begin
        Request request = requests[r.request_mark + k];
        if (request.presented <= stop_cycle && request.last_beat - 255 > stop_cycle) begin
          waiting++;
          waiting_engines.push_back(outcomes[k].engine);
        end
      end
      $display("stop point %0d cycles after the first request: %0d blocks presented and not started, on engines %s",
               stop_offset, waiting, list_of(waiting_engines));
      if (waiting == 2)
        break;
      first = requests[r.request_mark].presented;
      find_waiting_windows(r, outcomes);
      foreach (two_waiting_from[i]) begin
        longint ended = i < two_waiting_to.size() ? two_waiting_to[i] : core_cycle;
        if (ended - two_waiting_from[i] >= 16 && ended + TIMING_SLACK < stop_cycle && two_waiting_from[i] > first
            && released_waiting(r, (two_waiting_from[i] + ended) / 2) >= 2) begin
          stop_offset = two_waiting_from[i] + (ended - two_waiting_from[i]) / 2 - first;
          offsets.delete();
          for (int k = 0; k < r.started; k++)
            offsets.push_back(requests[r.request_mark + k].presented - first);
          break;
        end
      end
    end
    expect_true(waiting == 2 && waiting_engines[0] != waiting_engines[1],
                $sformatf("%0d blocks presented and not started at the stop point, on engines %s", waiting,
                          list_of(waiting_engines)));
    align_start = 0;
  endtask

  // stop point while the lanes hold the engines' output, with the hold-up ended when C reaches 0. Blocks are rate block
  // 12, kept at T = 4088 and soon free after group 959, so the engines make output faster than the lanes carry it and
  // soon free engines take reservations. From the first block waiting at the stop point on, blocks are rate block 5,
  // abandoned at group 1023, so both reserved blocks send an abandoned stream and a raw one. The dump is long enough
  // that the time rule marks nothing raw, and no abandoned result reaches S before the stop point. The channels take
  // nothing after C reaches 0, and a page counts only if its program has ended by then.
  localparam int HOLDUP_KEPT_BLOCK = 12;
  localparam int HOLDUP_MIXED_BLOCK = 2;
  localparam int HOLDUP_MIXED_REFERENCE_BLOCKS = 60;
  localparam int HOLDUP_SHORT_WINDOW = 16;
  localparam int HOLDUP_ABANDONED_BLOCK = 5;
  localparam int HOLDUP_REFERENCE_BLOCKS = 40;
  localparam int HOLDUP_BLOCKS = 64;
  localparam int HOLDUP_ATTEMPTS = 5;
  localparam int HOLDUP_WINDOW = 32;
  localparam int BLOCK_LANE_WORDS = 1067;
  localparam int PACKER_WORDS = 13;
  localparam int PAGE_COMMAND_CYCLES = 17;
  localparam int STATUS_READ_CYCLES = 13;
  localparam int CROSSING_CYCLES = 16;
  localparam int HOLDUP_FEW_TARGETS = 2;
  localparam int HOLDUP_FEW_TARGETS_STOP = 3000;

  // RESERVE by the stated rule, or by the rule of release 1.1 where +old_reserve is given. The controller's term is 0
  // here, since it takes every request at once and returns the first beat within 59 cycles.
  function automatic int unsigned stated_reserve(dump_config_t c, bit old_rule);
    int words;
    int lane_words;
    int pages;
    int transfer = page_transfer_cycles(c.page_words);
    int wait_cycles = 0;
    longint lane_cycles;
    if (old_rule)
      return FLIGHT_BOUND + STAGING_CYCLES + int'($ceil((transfer + program_cycles[0] + 16) * fch_period / core_period));
    words = (engine_count + 2) * BLOCK_LANE_WORDS + engine_count * PACKER_WORDS;
    lane_words = (words + LANES - 1) / LANES;
    pages = (lane_words + c.page_words - 32) / (c.page_words - 31) + 1;
    if (program_cycles[0] > (c.targets - 1) * transfer)
      wait_cycles = program_cycles[0] - (c.targets - 1) * transfer + c.poll[15:0] + STATUS_READ_CYCLES;
    lane_cycles = 4 * lane_words + pages * (4 * 31 + PAGE_COMMAND_CYCLES) + (pages + 1) * wait_cycles
                + transfer + STATUS_READ_CYCLES + program_cycles[0] + c.poll[15:0] + STATUS_READ_CYCLES * c.targets
                + CROSSING_CYCLES;
    return FLIGHT_BOUND + STAGING_CYCLES + (engine_count * FLIGHT_BOUND + 15) / 16
         + int'($ceil(lane_cycles * fch_period / core_period));
  endfunction

  // the longest window after the first cycles in which two blocks wait on two engines, or one block where waiting is 1,
  // and its first waiting block
  function automatic void holdup_window(input dump_result_t r, ref Outcome outcomes [$], input longint window_end,
                                        input int waiting, output longint stop_offset, output longint longest,
                                        output int first_waiting);
    longint first = requests[r.request_mark].presented;
    longint settled = requests[r.request_mark + 2 * engine_count + 2].presented;
    longint middle;
    stop_offset = -1;
    longest = 0;
    first_waiting = -1;
    find_waiting_windows(r, outcomes, waiting);
    foreach (two_waiting_from[i]) begin
      longint closed = i < two_waiting_to.size() ? two_waiting_to[i] : core_cycle;
      if (closed - two_waiting_from[i] > longest && two_waiting_from[i] > settled && closed < window_end) begin
        longest = closed - two_waiting_from[i];
        stop_offset = two_waiting_from[i] + longest / 2 - first;
      end
    end
    middle = first + stop_offset;
    for (int k = 0; k < r.started && stop_offset >= 0; k++)
      if (requests[r.request_mark + k].presented <= middle && requests[r.request_mark + k].last_beat - 255 > middle) begin
        first_waiting = k;
        break;
      end
  endfunction

  // one stopped dump with the hold-up ended when C reaches 0, and the blocks waiting at its stop point
  task automatic holdup_dump(input dump_config_t c, input longint stop_offset, input longint reference_offsets [$],
                             ref Outcome outcomes [$], output dump_result_t r, output int waiting,
                             output int waiting_engines [$]);
    longint first;
    longint stop_at;
    realtime ended = 0;
    realtime stop_time;
    int dump = lane_dump[0];
    int in_flight = 0;
    int lost_pages = 0;
    int late = 0;
    int words_after = 0;
    int words_bound;
    c.budget = c.reserve + int'(stop_offset);
    c.page_base = fresh_page_base();
    foreach (late_lane_cycles[l]) begin
      late_lane_cycles[l] = 0;
      last_active_at[l] = 0;
    end
    fork
      begin
        int mark = requests.size();
        while (requests.size() <= mark)
          @(posedge core_clk);
        holdup_end = requests[mark].seen_at + c.budget * core_period;
      end
    join_none
    run_dump(c, 0, outcomes, r, 1);
    first = requests[r.request_mark].presented;
    stop_at = first + stop_offset;

    // the channels took nothing after C reached 0, every page of the dump was programmed by then, and no target
    // was retired or failed
    foreach (late_lane_cycles[l]) begin
      late += late_lane_cycles[l];
      if (last_active_at[l] > ended)
        ended = last_active_at[l];
      expect_eq(seen_retired[l], 0, $sformatf("dump %0d: targets retired on lane %0d", dump, l));
      expect_eq(seen_failures[l], 0, $sformatf("dump %0d: failures on lane %0d", dump, l));
    end
    foreach (pages[i])
      lost_pages += pages[i].dump == dump && pages[i].programmed_at > holdup_end;
    ended += 4 * fch_period;
    expect_eq(late, 0, $sformatf("dump %0d: lane cycles after C reached 0", dump));
    expect_eq(lost_pages, 0, $sformatf("dump %0d: pages whose program ended after C reached 0", dump));
    expect_true(ended <= holdup_end, $sformatf("dump %0d: last status sample %0.1f ns after C reached 0", dump, ended - holdup_end));

    // the dump repeats the reference's request timing up to its stop point
    for (int k = 0; k < r.started && k < reference_offsets.size(); k++)
      if (requests[r.request_mark + k].presented - first != reference_offsets[k]) begin
        $display("hold-up dump %0d: request %0d came %0d cycles after the first, %0d in the reference dump", dump, k,
                 requests[r.request_mark + k].presented - first, reference_offsets[k]);
        break;
      end

    // blocks in flight and blocks waiting at the stop point
    waiting = 0;
    waiting_engines.delete();
    for (int k = 0; k < r.started; k++) begin
      Request request = requests[r.request_mark + k];
      longint on_lanes = request.presented + cycles_of(outcomes[k].ended_at - request.seen_at);
      expect_true(request.presented - first < stop_offset,
                  $sformatf("dump %0d: request %0d presented %0d cycles after the first, with C at or below RESERVE", dump, k,
                            request.presented - first));
      in_flight += on_lanes > stop_at;
      if (request.presented <= stop_at && request.last_beat - 255 > stop_at) begin
        waiting++;
        waiting_engines.push_back(outcomes[k].engine);
      end
    end

    // words of records sent after the stop point, against the bound that the rule takes: the blocks in flight, the
    // packer fifos and the staging slots
    stop_time = requests[r.request_mark].seen_at + stop_offset * core_period;
    foreach (pages[i]) begin
      if (pages[i].dump != dump)
        continue;
      for (int at = 0; at < pages[i].words.size(); ) begin
        logic [63:0] tag = pages[i].words[at];
        int count;
        if (tag == 64'd0 || tag[63:60] != 4'hA)
          break;
        count = 1 + int'(tag[44:40]);
        if (!tag[52])
          for (int j = at; j < at + count && j < pages[i].word_at.size(); j++)
            words_after += pages[i].word_at[j] > stop_time;
        at += count;
      end
    end
    words_bound = (engine_count + 2) * BLOCK_LANE_WORDS + engine_count * PACKER_WORDS + LANES * 2 * 32;
    expect_true(words_after <= words_bound, $sformatf("dump %0d: %0d words sent after the stop point, the rule takes %0d", dump,
                                                      words_after, words_bound));
    $display("hold-up dump %0d: %0d targets, %0d blocks, %0d in flight and %0d waiting on engines %s at the stop point, %0d words sent after it, last status sample %0d cycles after it, RESERVE %0d, margin %0d cycles",
             dump, c.targets, r.started, in_flight, waiting, list_of(waiting_engines), words_after,
             cycles_of(ended - requests[r.request_mark].seen_at) - stop_offset, c.reserve,
             longint'(c.budget) - cycles_of(ended - requests[r.request_mark].seen_at));
    holdup_end = 0;
  endtask

  function automatic string waiting_text(int reserved_ahead, int first_waiting);
    if (reserved_ahead == 2)
      return $sformatf("two blocks from block %0d waiting on two engines", first_waiting);
    return $sformatf("block %0d waiting on its engine", first_waiting);
  endfunction

  task automatic deadline_holdup();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    longint stop_offset;
    longint longest;
    longint reference_offsets [$];
    longint none [$];
    int first_waiting;
    int waiting = 0;
    int waiting_engines [$];
    int reserved_ahead = 2;
    int reference_order [$] = '{HOLDUP_KEPT_BLOCK};
    int window = HOLDUP_WINDOW;
    bit old_rule = $test$plusargs("old_reserve");
    string rule;
    load_case("rate");
    align_start = 1;
    c = default_config();
    foreach (program_cycles[l])
      program_cycles[l] = 3 * page_transfer_cycles(c.page_words);

    // reference dump of kept blocks with no budget
    c.blocks = HOLDUP_REFERENCE_BLOCKS;
    block_order = reference_order;
    run_dump(c, 0, outcomes, r);
    holdup_window(r, outcomes, requests[r.request_mark + r.started - 1].presented, 2, stop_offset, longest, first_waiting);

    // second reference with every third block kept at T = 3364, since block 12 alone gives no such window at three
    // engines. Its window is shorter, so it is taken from 16 cycles.
    if (longest < HOLDUP_WINDOW) begin
      $display("hold-up: two blocks waited on two engines for at most %0d cycles in the reference dump of block %0d",
               longest, HOLDUP_KEPT_BLOCK);
      reference_order = '{HOLDUP_KEPT_BLOCK, HOLDUP_KEPT_BLOCK, HOLDUP_MIXED_BLOCK};
      window = HOLDUP_SHORT_WINDOW;
      c.blocks = HOLDUP_MIXED_REFERENCE_BLOCKS;
      c.page_base = fresh_page_base();
      block_order = reference_order;
      run_dump(c, 0, outcomes, r);
      holdup_window(r, outcomes, requests[r.request_mark + r.started - 1].presented, 2, stop_offset, longest, first_waiting);
    end

    // with no such window the two-reservation case stays a failure, and the part goes on with the stop point while one
    // block waits, so that the drain is still checked against RESERVE
    if (longest < window) begin
      fail($sformatf("hold-up: two blocks waited on two engines for at most %0d cycles in the reference dumps", longest));
      reserved_ahead = 1;
      window = HOLDUP_WINDOW;
      holdup_window(r, outcomes, requests[r.request_mark + r.started - 1].presented, 1, stop_offset, longest, first_waiting);
    end
    if (longest < window) begin
      fail($sformatf("hold-up: a block waited on its engine for at most %0d cycles in the reference dump", longest));
      block_order.delete();
      align_start = 0;
      return;
    end
    for (int k = 0; k < r.started; k++)
      reference_offsets.push_back(requests[r.request_mark + k].presented - requests[r.request_mark].presented);
    c.reserve = stated_reserve(c, old_rule);
    rule = old_rule ? "the rule of release 1.1" : "the stated rule";
    $display("hold-up reference dump: %s for %0d cycles, RESERVE %0d by %s", waiting_text(reserved_ahead, first_waiting),
             longest, c.reserve, rule);

    // stopped dumps, with the stop point moved into a dump's own window where the lanes have moved it
    c.blocks = HOLDUP_BLOCKS;
    for (int attempt = 0; attempt < HOLDUP_ATTEMPTS && waiting < reserved_ahead; attempt++) begin
      block_order.delete();
      for (int k = 0; k < c.blocks; k++)
        block_order.push_back(k < first_waiting ? reference_order[k % reference_order.size()] : HOLDUP_ABANDONED_BLOCK);
      holdup_dump(c, stop_offset, attempt == 0 ? reference_offsets : none, outcomes, r, waiting, waiting_engines);
      if (waiting >= reserved_ahead)
        break;
      holdup_window(r, outcomes, requests[r.request_mark].presented + stop_offset - TIMING_SLACK, reserved_ahead, stop_offset,
                    longest, first_waiting);
      if (longest < window)
        break;
      $display("hold-up: %s for %0d cycles before the stop point", waiting_text(reserved_ahead, first_waiting), longest);
    end
    if (reserved_ahead == 2)
      expect_true(waiting == 2 && waiting_engines[0] != waiting_engines[1],
                  $sformatf("hold-up: %0d blocks presented and not started at the stop point, on engines %s", waiting,
                            list_of(waiting_engines)));
    else
      expect_true(waiting == 1, $sformatf("hold-up: %0d blocks presented and not started at the stop point, on engines %s, one expected",
                                          waiting, list_of(waiting_engines)));

    // two targets a lane, too few to cover the program time, so that every page after the first round waits
    c.targets = HOLDUP_FEW_TARGETS;
    c.reserve = stated_reserve(c, old_rule);
    holdup_dump(c, HOLDUP_FEW_TARGETS_STOP, none, outcomes, r, waiting, waiting_engines);
    block_order.delete();
    align_start = 0;
  endtask

  // raw block loaded on engine 3 while the compressed block ahead of it waits on a full packer fifo. With every target
  // busy from the first request the lanes take about 25 chunks and then grant no slot. Blocks 25 and 1 leave block 5 eight
  // chunks, up to its word 248, so its fifo fills with word 260, packed just after the last history read that starts the
  // reserved block's load, and the raw stream of the last block, marked raw by the time rule, is ready before block 5's
  // last record is packed.
  localparam int RAW_HOLD_CYCLES = 6000;

  task automatic deadline_raw_behind_held();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    longint offset;
    load_case("workload");
    block_order = '{25, 1, 5, 1};
    foreach (program_cycles[l])
      program_cycles[l] = 16;
    c = default_config();
    c.blocks = 4;
    c.engines = 32'h8;
    c.page_words = 32;
    c.targets = 1;
    c.poll = {16'd2000, 16'd4};
    c.reserve = 2000;
    hold_from = 0;
    hold_cycles = RAW_HOLD_CYCLES;

    // reference dump for the last request's time, then A = 1417 at that request with N = 1 and S at most 16384
    hold_programs(requests.size(), -1);
    run_dump(c, 0, outcomes, r);
    offset = requests[r.request_mark + 3].presented - requests[r.request_mark].presented;
    c.budget = c.reserve + int'(offset) + 1417;
    c.page_base = fresh_page_base();
    hold_programs(requests.size(), -1);
    run_dump(c, 0, outcomes, r);
    expect_eq(requests[r.request_mark + 3].presented - requests[r.request_mark].presented, offset,
              "cycles from the first request to the fourth, against the reference dump");
    for (int k = 0; k < 3; k++)
      expect_eq(outcomes[k].kind, KIND_KEPT, $sformatf("kind of block %0d ahead of the raw one", k));
    expect_eq(outcomes[3].kind, KIND_MARKED_RAW, "kind of block 3, raw by the time rule");
    foreach (outcomes[k])
      expect_eq(outcomes[k].engine, 3, $sformatf("engine of block %0d", k));

    // the raw block must have loaded while the targets were held and block 2's stream waited for them, else the case no
    // longer holds a record behind the raw block
    begin
      Request held = requests[r.request_mark + 2];
      longint held_ended = held.presented + cycles_of(outcomes[2].ended_at - held.seen_at);
      expect_true(requests[r.request_mark + 3].last_beat < hold_end && held_ended > hold_end,
                  $sformatf("raw block 3 loaded at cycle %0d and block 2's stream ended on the lanes at cycle %0d, with the targets released at cycle %0d",
                            requests[r.request_mark + 3].last_beat, held_ended, hold_end));
    end
    $display("raw block behind a held compressed block: %0d cycles from the first request to the fourth", offset);

    // the same hold on every other engine, which stops block 2 on its full fifo in its last groups
    for (int e = 0; e < engine_count; e++) begin
      if (e == 3)
        continue;
      c.engines = 32'h1 << e;
      c.budget = BUDGET_NONE;
      c.page_base = fresh_page_base();
      hold_programs(requests.size(), -1);
      run_dump(c, 0, outcomes, r);
      foreach (outcomes[k])
        expect_eq(outcomes[k].engine, e, $sformatf("engine of block %0d in the held dump on engine %0d", k, e));
      begin
        Request held = requests[r.request_mark + 2];
        longint held_ended = held.presented + cycles_of(outcomes[2].ended_at - held.seen_at);
        longint last_read = first_write(r.request_mark + 2, e) + 1278;
        expect_true(last_read < hold_end && held_ended > hold_end,
                    $sformatf("block 2 on engine %0d made its last history read at cycle %0d and ended on the lanes at cycle %0d, with the targets released at cycle %0d",
                              e, last_read, held_ended, hold_end));
      end
    end
    block_order.delete();
  endtask

  // unsolicited beat, then request channel with ready held high, toggling and random
  task automatic test_reqchan();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] state;
    realtime give_up;
    watchdog_ns = 300_000;
    load_case("workload");
    power_on();
    c = default_config();
    c.blocks = 12;
    commit(c);
    #2100;
    reg_read(REG_STATE, state);
    expect_eq(state[6], 0, "STATE.port_error before any beat");
    mc_inject = 1;
    give_up = $realtime + 2000;
    while (mc_inject && $realtime < give_up)
      #10;
    expect_eq(mc_inject, 0, "the unsolicited beat transferred");
    #2100;
    reg_read(REG_STATE, state);
    expect_eq(state[6], 1, "STATE.port_error after a beat with no request outstanding");

    // the random mode also holds back beat 253 of every block, so that the next block's first groups wait on its load,
    // and its latency of 60 outlasts the lead of a request made ahead
    mc_latency = 4;
    for (int mode = 0; mode < 3; mode++) begin
      int period [$];
      bit ahead [$];
      mc_ready_mode = mode;
      mc_stall_percent = mode == 2 ? 20 : 0;
      mc_latency = mode == 2 ? 60 : 4;
      mc_gap_beat = mode == 2 ? 253 : -1;
      mc_gap_cycles = 12;
      c.page_base = fresh_page_base();
      c.base = 28'h020_0000 + 28'(mode * 64);
      run_dump(c, 0, outcomes, r);
      expect_eq(requests.size() - r.request_mark, c.blocks, $sformatf("requests transferred with ready mode %0d", mode));
      if (mode < 2)
        void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines & engine_mask, period, ahead));
    end

    // one engine and two blocks, with ready held low for 400 cycles after each presentation: the second block is
    // requested ahead, and its engine finishes the first block and loads before the request transfers, which the
    // flush must wait for; then the same with a gap of 300 cycles before beat 0 of each block, and with a budget
    // that leaves A = 1400 at the second request, so that the time rule marks the block reserved ahead raw
    // (need_c = 1536 with S at its start of 16384, need_r = 1298)
    begin
      longint delta = 0;
      for (int pass = 0; pass < 3; pass++) begin
        int period [$];
        bit ahead [$];
        longint written;
        mc_ready_mode = 3;
        mc_ready_hold = 400;
        mc_stall_percent = 0;
        mc_latency = 4;
        mc_gap_beat = pass == 1 ? 0 : -1;
        mc_gap_cycles = 300;
        c = default_config();
        c.blocks = 2;
        c.engines = 32'h1;
        c.base = 28'h020_0000 + 28'(192 + pass * 64);
        if (pass == 2) begin
          c.reserve = 2000;
          c.budget = c.reserve + int'(delta) + 1400;
        end

        // in the first pass a stray beat comes while the first request waits for mc_req_ready, when none is outstanding
        if (pass == 0)
          fork
            begin
              wait (mc_req_valid === 1'b1);
              repeat (100) @(posedge core_clk);
              mc_inject = 1;
            end
          join_none
        run_dump(c, 0, outcomes, r);
        reg_read(REG_STATE, state);
        expect_eq(state[6], pass == 0, $sformatf("STATE.port_error after pass %0d with ready held", pass));
        if (pass == 0)
          expect_eq(mc_inject, 0, "the beat sent while the first request waited transferred");
        void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines, period, ahead));
        written = first_write(r.request_mark, 0);
        expect_true(ahead[1], $sformatf("pass %0d with ready held: block 1 was not requested ahead of its engine's free", pass));
        expect_true(requests[r.request_mark + 1].accepted > written + BLOCK_PERIOD,
                    $sformatf("pass %0d with ready held: block 1 transferred before its engine freed", pass));
        if (pass == 0)
          delta = requests[r.request_mark + 1].presented - requests[r.request_mark].presented;
        if (pass == 2 && requests[r.request_mark + 1].presented - requests[r.request_mark].presented != delta)
          fail("request timing differs from the reference dump, so the time rule cannot be checked");
        expect_eq(outcomes[1].kind, pass == 2 ? KIND_MARKED_RAW : KIND_KEPT, $sformatf("kind of block 1 in pass %0d", pass));
      end
    end
    mc_ready_mode = 0;
    mc_gap_beat = -1;
  endtask

  // a target held busy until retired, a failed program, slow programs and status read timing
  task automatic test_lanes();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] state;
    int mark;
    int dump;
    watchdog_ns = 400_000;
    load_case("workload");
    power_on();
    mc_latency = 8;
    c = default_config();
    c.blocks = 16;
    c.page_words = 64;
    foreach (program_cycles[l])
      program_cycles[l] = 6 * page_transfer_cycles(64);
    hold_busy_target[2] = 1;
    hold_busy_target[4] = 3;

    // one failed program on every other lane, found before the next setup on its target
    for (int l = 0; l < LANES; l++)
      if (l != 2 && l != 4) begin
        fail_target[l] = l % 4;
        fail_program[l] = 2;
      end
    run_dump(c, 0, outcomes, r);
    expect_eq(seen_retired[2], 15'b10, "targets retired on lane 2");
    expect_eq(seen_retired[4], 15'b1000, "targets retired on lane 4");
    for (int l = 0; l < LANES; l++) begin
      expect_eq(seen_failures[l], 1, $sformatf("failures reported on lane %0d", l));
      if (l != 2 && l != 4)
        expect_eq(seen_retired[l], 0, $sformatf("targets retired on lane %0d", l));
    end

    // an fch reset clears the failures and retired targets, twice over
    for (int pass = 0; pass < 2; pass++) begin
      pulse_fch_reset();
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] status;
        reg_read(REG_LANE_STATUS + 16'(4 * l), status, 400);
        expect_eq(status[23:0], 0, $sformatf("LANE_STATUS[%0d] after fch reset %0d", l, pass + 1));
      end
    end

    // one target a lane, and the only one of lane 3 held busy: the lane drops the records in its slots when it retires
    // the target, and after a commit with a second target it writes only records of the next dump
    for (int l = 0; l < LANES; l++) begin
      program_cycles[l] = 3 * page_transfer_cycles(64);
      hold_busy_target[l] = l == 3 ? 0 : -1;
      fail_target[l] = -1;
    end
    hold_busy_after[3] = g_channel[3].u_channel.programs[0];
    c = default_config();
    c.blocks = 4;
    c.page_words = 64;
    c.targets = 1;
    c.poll = {16'd32, 16'd32};
    map_blocks(c.base, c.blocks);
    commit(c);
    mark = requests.size();
    dump = lane_dump[0];
    start_by_register(0);
    wait_done(mark, 300_000, state);
    expect_eq(seen_retired[3], 15'b1, "targets retired on lane 3");
    check_dump(c, dump, mark, 1, 0, outcomes, r);
    c.targets = 2;
    c.page_base = fresh_page_base();
    foreach (fail_flush[l])
      fail_flush[l] = 1;
    run_dump(c, 0, outcomes, r);
    lanes_failure_before_reset(c);

    // every lane retires a target held busy, so that each lane's own count of status reads is seen to end
    pulse_fch_reset();
    for (int l = 0; l < LANES; l++) begin
      hold_busy_target[l] = 1;
      fail_flush[l] = 0;
      fail_target[l] = -1;
      program_cycles[l] = 3 * page_transfer_cycles(64);
    end
    hold_busy_after[0] = g_channel[0].u_channel.programs[1];
    hold_busy_after[1] = g_channel[1].u_channel.programs[1];
    hold_busy_after[2] = g_channel[2].u_channel.programs[1];
    hold_busy_after[3] = g_channel[3].u_channel.programs[1];
    hold_busy_after[4] = g_channel[4].u_channel.programs[1];
    hold_busy_after[5] = g_channel[5].u_channel.programs[1];
    hold_busy_after[6] = g_channel[6].u_channel.programs[1];
    hold_busy_after[7] = g_channel[7].u_channel.programs[1];
    c = default_config();
    c.blocks = 16;
    c.page_words = 64;
    c.poll = {16'd24, 16'd32};
    run_dump(c, 0, outcomes, r);
    for (int l = 0; l < LANES; l++) begin
      expect_eq(seen_retired[l], 15'b10, $sformatf("targets retired on lane %0d with target 1 held busy", l));
      expect_eq(seen_failures[l], 1, $sformatf("failures reported on lane %0d with target 1 held busy", l));
    end

    lanes_poll_commit();
    lanes_geometry();
    lanes_retired_reset();
  endtask

  // the dump before it again with 24 blocks after an fch reset, with target 1 held from its second program on, and a
  // commit in mid-dump with POLL.limit of 40 before any lane has read that target busy. Every lane keeps the limit of 24
  // of its dump up to its flush.
  task automatic lanes_poll_commit();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    pulse_fch_reset();
    hold_busy_after[0] = g_channel[0].u_channel.programs[1] + 1;
    hold_busy_after[1] = g_channel[1].u_channel.programs[1] + 1;
    hold_busy_after[2] = g_channel[2].u_channel.programs[1] + 1;
    hold_busy_after[3] = g_channel[3].u_channel.programs[1] + 1;
    hold_busy_after[4] = g_channel[4].u_channel.programs[1] + 1;
    hold_busy_after[5] = g_channel[5].u_channel.programs[1] + 1;
    hold_busy_after[6] = g_channel[6].u_channel.programs[1] + 1;
    hold_busy_after[7] = g_channel[7].u_channel.programs[1] + 1;
    foreach (held_busy_reads[l])
      held_busy_reads[l] = 0;
    c = default_config();
    c.blocks = 24;
    c.page_words = 64;
    c.poll = {16'd24, 16'd32};
    fork
      commit_poll_limit(c, requests.size());
    join_none
    run_dump(c, 0, outcomes, r);
    for (int l = 0; l < LANES; l++) begin
      expect_eq(seen_retired[l], 15'b10, $sformatf("targets retired on lane %0d with a commit in mid-dump", l));
      expect_eq(seen_failures[l], 1, $sformatf("failures reported on lane %0d with a commit in mid-dump", l));
    end
  endtask

  // the registers are written ahead, and the commit is made once every lane has set up a page of the dump
  task automatic commit_poll_limit(dump_config_t c, int request_mark);
    bit all_begun;
    realtime give_up = $realtime + 200_000;
    c.poll = {16'd40, 16'd32};
    c.page_base = fresh_page_base() + 1000;
    c.arm = 0;
    while (requests.size() <= request_mark && $realtime < give_up)
      #100;
    write_config(c);
    do begin
      #20;
      all_begun = 1;
      foreach (lane_in_dump[l])
        all_begun &= lane_in_dump[l];
    end while (!all_begun && $realtime < give_up);
    checks++;
    if (!all_begun) begin
      fail("the lanes did not all begin the dump, so no commit was made in it");
      return;
    end
    expect_lane_config(c);
    reg_write(REG_COMMIT, 32'd1);
    #100;
    foreach (held_busy_reads[l])
      expect_eq(held_busy_reads[l], 0, $sformatf("lane %0d: busy reads of its held target before the commit in mid-dump", l));
  endtask

  // fifteen targets and pages of 33 words: each lane reads target 14 at its flush, unchecked since the fch reset, and
  // every page takes 132 data cycles
  task automatic lanes_geometry();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] state;
    int mark;
    int dump;
    pulse_fch_reset();
    foreach (hold_busy_target[l])
      hold_busy_target[l] = -1;
    c = default_config();
    c.blocks = 8;
    c.page_words = 33;
    c.targets = 15;
    map_blocks(c.base, c.blocks);
    commit(c);
    mark = requests.size();
    dump = lane_dump[0];
    start_by_register(0);
    wait_done(mark, 20_000, state);

    // a lane that never ends its flush leaves nothing more to check
    if (state[2:0] != 3'd3)
      finish_run();
    check_dump(c, dump, mark, 0, 0, outcomes, r);
  endtask

  // round robin of a lane that is the only one to grant: between two chunks of one engine, every other engine whose
  // stream goes on after them takes a chunk, because it asks for a slot again as soon as its last chunk closes and the
  // lane cannot keep up with the engines. Returns the pairs of chunks judged.
  function automatic int check_round_robin(ref Chunk chunks [$]);
    int judged = 0;
    for (int i = 0; i < chunks.size(); i++) begin
      int j = -1;
      for (int k = i - 1; k >= 0 && j < 0; k--)
        if (chunks[k].engine == chunks[i].engine)
          j = k;
      if (j < 0)
        continue;
      for (int f = 0; f < MAX_ENGINES; f++) begin
        int next = -1;
        bit between = 0;
        if (f == chunks[i].engine)
          continue;
        for (int k = j + 1; k < i; k++)
          between |= chunks[k].engine == f;
        for (int k = i + 1; k < chunks.size() && next < 0; k++)
          if (chunks[k].engine == f)
            next = k;
        if (next < 0 || chunks[next].sequence_number == 0)
          continue;
        judged++;
        if (!between)
          fail($sformatf("lane %0d alone gave engine %0d chunks %0d and %0d of block %0d in turn while chunk %0d of block %0d waited on engine %0d",
                         chunks[i].lane, chunks[i].engine, chunks[j].sequence_number, chunks[i].sequence_number,
                         chunks[i].block, chunks[next].sequence_number, chunks[next].block, f));
      end
    end
    return judged;
  endfunction

  // one target a lane, held busy from its next program until retired, so that every lane retires its last target in
  // mid-dump while it selects a target for its next page. Lane 6 is held ten programs later and grants alone for a
  // while. An fch reset then clears the retired targets, and the lanes get the dump's configuration again without a
  // pointer load, so each writes the rest of the dump from the round position at which it stopped, which the channel
  // models check
  localparam int ALONE_LANE = 6;

  task automatic lanes_retired_reset();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] state;
    int mark;
    int dump;
    bit retired_all;
    realtime give_up;
    realtime reset_at;
    realtime alone_from = 0;
    int after [LANES];
    Chunk alone [$];
    int skipped = 0;
    foreach (program_cycles[l]) begin
      program_cycles[l] = 100;
      hold_busy_target[l] = 0;
    end
    hold_busy_after[0] = g_channel[0].u_channel.programs[0];
    hold_busy_after[1] = g_channel[1].u_channel.programs[0];
    hold_busy_after[2] = g_channel[2].u_channel.programs[0];
    hold_busy_after[3] = g_channel[3].u_channel.programs[0];
    hold_busy_after[4] = g_channel[4].u_channel.programs[0];
    hold_busy_after[5] = g_channel[5].u_channel.programs[0];
    hold_busy_after[6] = g_channel[6].u_channel.programs[0] + 10;
    hold_busy_after[7] = g_channel[7].u_channel.programs[0];
    c = default_config();
    c.blocks = 16;
    c.page_words = 64;
    c.targets = 1;
    c.poll = {16'd8, 16'd32};
    map_blocks(c.base, c.blocks);
    commit(c);
    mark = requests.size();
    dump = lane_dump[0];
    start_by_register(0);
    give_up = $realtime + 100_000;
    do begin
      bit others = 1;
      #20;
      retired_all = 1;
      foreach (seen_retired[l]) begin
        retired_all &= seen_retired[l][0];
        if (l != ALONE_LANE)
          others &= seen_retired[l][0];
      end
      if (others && alone_from == 0)
        alone_from = $realtime;
    end while (!retired_all && $realtime < give_up);
    checks++;
    if (!retired_all) begin
      fail("not every lane retired its held target");
      return;
    end
    foreach (lane_dump[l])
      expect_eq(lane_dump[l], dump, $sformatf("flush records on lane %0d when every lane had retired its target", l));

    // the hold ends with the reset, and the failed pages still count as injected
    #200;
    foreach (hold_busy_after[l])
      hold_busy_after[l] = 32'h7FFF_FFFF;
    reset_at = $realtime;
    pulse_fch_reset();
    wait_done(mark, 100_000, state);
    check_dump(c, dump, mark, 1, 0, outcomes, r);
    foreach (pages[i])
      if (pages[i].confirmed_at > reset_at)
        after[pages[i].lane]++;
    foreach (after[l])
      expect_true(after[l] > 0, $sformatf("lane %0d wrote no page after the fch reset", l));

    // the slots and the open chunk of the lane were granted before it was alone
    foreach (pages[i])
      if (pages[i].lane == ALONE_LANE && pages[i].confirmed_at > alone_from && pages[i].confirmed_at < reset_at) begin
        Chunk found [$];
        Recovery::parse_page(pages[i], found, c.page_words);
        foreach (found[k])
          if (!found[k].flush && found[k].pins_at > alone_from) begin
            if (skipped >= 3)
              alone.push_back(found[k]);
            skipped++;
          end
      end
    begin
      string order = "";
      foreach (alone[k])
        order = {order, $sformatf(" %0d:%0d.%0d", alone[k].engine, alone[k].block, alone[k].sequence_number)};
      $display("lane %0d alone, engine:block.chunk of each chunk:%s", ALONE_LANE, order);
    end
    expect_true(check_round_robin(alone) > 0, $sformatf("lane %0d took %0d chunks alone, and no stream went on across two chunks of one engine",
                                                       ALONE_LANE, alone.size()));
  endtask

  // the page of each lane's flush record failed in the last dump, so that target's last program failed. after an fch
  // reset the lane reads it again and must report nothing for it, and lane 3's target 0, still held busy, is retired
  // without a report
  task automatic lanes_failure_before_reset(dump_config_t c);
    Outcome outcomes [$];
    dump_result_t r;
    int stale_before [LANES];
    pulse_fch_reset();
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] status;
      reg_read(REG_LANE_STATUS + 16'(4 * l), status, 400);
      expect_eq(status[23:0], 0, $sformatf("LANE_STATUS[%0d] after the fch reset", l));
      stale_before[l] = stale_fail_reads[l];
      fail_flush[l] = 0;
    end
    c.targets = 4;
    c.page_base = fresh_page_base();
    run_dump(c, 0, outcomes, r);
    expect_eq(seen_retired[3], 15'b1, "targets retired on lane 3 after the fch reset");
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] status;
      logic [31:0] fail_page;
      expect_true(stale_fail_reads[l] > stale_before[l], $sformatf("no FAIL read on lane %0d for a program from before the fch reset", l));
      reg_read(REG_LANE_STATUS + 16'(4 * l), status);
      reg_read(REG_LANE_FAIL_PAGE + 16'(4 * l), fail_page);
      expect_eq(status[23:16], 0, $sformatf("LANE_STATUS[%0d].failures after the fch reset", l));
      expect_eq(fail_page, 0, $sformatf("LANE_FAIL_PAGE[%0d] after the fch reset", l));
    end
    foreach (outcomes[k])
      expect_true(!outcomes[k].damaged, $sformatf("block %0d of the dump after the fch reset lies on a failed page", k));
  endtask

  // register map as the host sees it
  localparam int RW_COUNT = 10;
  localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{REG_CTRL, REG_DUMP_BASE, REG_DUMP_BLOCKS, REG_BUDGET, REG_RESERVE,
                                                    REG_PAGE_WORDS, REG_TARGETS, REG_PAGE_BASE, REG_POLL, REG_ENGINES};
  localparam logic [31:0] RW_RESET [RW_COUNT - 1] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'd2048, 32'd4, 32'h0, 32'h0010_0040};
  localparam logic [31:0] RW_MASK [RW_COUNT - 1] = '{32'h0000_0001, 32'h0FFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
                                                     32'h0000_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam int UNMAPPED_COUNT = 10;
  localparam logic [15:0] UNMAPPED [UNMAPPED_COUNT] = '{16'h00C, 16'h034, 16'h038, 16'h03C, 16'h05C, 16'h0A0, 16'h0FC, 16'h100,
                                                        16'h400, 16'hFFFC};

  // ENGINES, listed last, resets to and keeps the bits of the engines built
  function automatic logic [31:0] reset_value(int i);
    return i == RW_COUNT - 1 ? engine_mask : RW_RESET[i];
  endfunction

  function automatic logic [31:0] writable_bits(int i);
    return i == RW_COUNT - 1 ? engine_mask : RW_MASK[i];
  endfunction

  task automatic check_reset_values(string when);
    logic [31:0] value;
    reg_read(REG_ID, value);
    expect_eq(value, 32'h5644_4301, {"ID ", when});
    reg_read(REG_COMMIT, value);
    expect_eq(value, 0, {"COMMIT ", when});
    foreach (RW_ADDRESS[i]) begin
      reg_read(RW_ADDRESS[i], value);
      expect_eq(value, reset_value(i), $sformatf("register 0x%03h %s", RW_ADDRESS[i], when));
    end
  endtask

  task automatic expect_no_request(realtime span, string why);
    int previous = requests.size();
    bit raised = 0;
    realtime give_up = $realtime + span;
    while ($realtime < give_up) begin
      @(posedge core_clk);
      raised |= mc_req_valid === 1'b1;
    end
    expect_true(!raised && requests.size() == previous, $sformatf("a request was presented %s", why));
  endtask

  task automatic test_regs();
    dump_config_t c;
    dump_config_t next;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] value;
    logic [31:0] state;
    logic [31:0] patterns [3] = '{32'hFFFF_FEFF, 32'hA5A5_A4A5, 32'h5A5A_5A5A};
    int mark;
    int dump;
    int started;
    realtime flushed = 0;
    watchdog_ns = 300_000;
    load_case("workload");
    power_on();

    // reset values, with status snapshots renewed
    #2100;
    check_reset_values("after reset");
    for (logic [15:0] address = REG_STATE; address <= 16'h09C; address += 4) begin
      if (address == 16'h05C)
        continue;
      reg_read(address, value);
      expect_eq(value, 0, $sformatf("status register 0x%03h after reset", address));
    end

    // read-write registers keep their own bits
    foreach (patterns[p])
      foreach (RW_ADDRESS[i]) begin
        reg_write(RW_ADDRESS[i], patterns[p]);
        reg_read(RW_ADDRESS[i], value);
        expect_eq(value, patterns[p] & writable_bits(i), $sformatf("register 0x%03h written with 0x%08h", RW_ADDRESS[i],
                                                                   patterns[p]));
      end
    foreach (RW_ADDRESS[i])
      reg_write(RW_ADDRESS[i], reset_value(i));

    // unmapped addresses and read-only registers ignore writes
    foreach (UNMAPPED[i]) begin
      reg_read(UNMAPPED[i], value);
      expect_eq(value, 0, $sformatf("unmapped address 0x%04h", UNMAPPED[i]));
      reg_write(UNMAPPED[i], 32'hFFFF_FFFF);
      reg_read(UNMAPPED[i], value);
      expect_eq(value, 0, $sformatf("unmapped address 0x%04h after a write", UNMAPPED[i]));
    end
    reg_write(REG_ID, 32'h0);
    for (logic [15:0] address = REG_STATE; address <= 16'h09C; address += 4)
      reg_write(address, 32'hFFFF_FFFF);
    #2100;
    check_reset_values("after writes to unmapped and read-only addresses");
    for (logic [15:0] address = REG_STATE; address <= 16'h09C; address += 4) begin
      reg_read(address, value);
      expect_eq(value, 0, $sformatf("status register 0x%03h after a write", address));
    end

    // START before any configuration starts nothing
    start_by_register(0);
    reg_read(REG_CTRL, value);
    expect_eq(value, 0, "CTRL after writing START");
    expect_no_request(3000, "after START with no configuration");

    // power fail during a register access: both proceed
    c = default_config();
    c.blocks = 12;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    commit(c);
    mark = requests.size();
    dump = lane_dump[0];
    fork
      begin
        wait (reg_req === 1'b1);
        #1;
        power_fail();
      end
    join_none
    reg_read(REG_ID, value);
    expect_eq(value, 32'h5644_4301, "ID read while the power failed");
    wait (requests.size() > mark);

    // snapshots during the dump are at most 2 us old
    wait (requests.size() >= mark + 4);
    #2500;
    reg_read(REG_BLOCKS_STARTED, value);
    begin
      int newest = 0;
      int oldest = 0;
      for (int i = mark; i < requests.size(); i++) begin
        newest += requests[i].seen_at - core_actual <= u_host.last_ack_at;
        oldest += requests[i].seen_at <= u_host.last_ack_at - 2000;
      end
      expect_true(value >= oldest && value <= newest, $sformatf("BLOCKS_STARTED reads %0d, expected %0d to %0d", value, oldest, newest));
    end
    check_cycles_left(c.budget, presented_start(mark));
    reg_read(REG_STATE, state);
    expect_true(state[2:0] == 3'd1 || state[2:0] == 3'd2, $sformatf("STATE during the dump is 0x%0h", state));
    expect_eq(state[14], 1, "STATE.power_fail during the dump");

    // START during the dump is ignored, and a commit during it waits for its end
    start_by_register(1);
    next = c;
    next.base = 28'h030_0000;
    next.blocks = 6;
    next.page_base = fresh_page_base() + 1000;
    map_blocks(next.base, next.blocks);
    write_config(next);
    expect_lane_config(next);
    reg_write(REG_COMMIT, 32'd1);
    begin
      realtime give_up = $realtime + 200_000;
      while (requests.size() < mark + c.blocks + next.blocks && $realtime < give_up)
        #500;
    end
    wait_done(mark + c.blocks, 200_000, state);
    started = 0;
    for (int i = mark; i < requests.size(); i++) begin
      int unsigned wanted = i < mark + c.blocks ? c.base + (i - mark) : next.base + (i - mark - c.blocks);
      expect_eq(requests[i].address, wanted, $sformatf("address of request %0d around a commit during a dump", i - mark));
    end
    expect_eq(requests.size() - mark, c.blocks + next.blocks, "requests of the dump and of the one committed during it");
    foreach (pages[i])
      if (pages[i].dump == dump && pages[i].confirmed_at > flushed)
        flushed = pages[i].confirmed_at;
    if (requests.size() > mark + c.blocks)
      expect_true(requests[mark + c.blocks].seen_at > flushed, "the committed dump started before the running one was done");
    Recovery::recover(dump, c.base, c.blocks, c.page_words, c.engines & engine_mask, outcomes, started);
    foreach (outcomes[k])
      expect_true(outcomes[k].kind != KIND_MISSING, $sformatf("block %0d of the first dump not recovered", k));
    check_dump(next, dump + 1, mark + c.blocks, 0, 0, outcomes, r);

    // START without a new commit after the dump starts nothing
    start_by_register(1);
    expect_no_request(4000, "after START with a configuration that has run");

    // a commit that waits in a dump whose stop point comes while an engine holds a reservation. With two engines the
    // request timing repeats from dump to dump, so a reference dump gives a block requested ahead, and C reaches
    // RESERVE 8 cycles after its request, before its engine's last history read. The committed configuration disables
    // that engine, and must take effect only once the dump is done, with the reserved block sent by its own engine.
    begin
      int period [$];
      bit ahead [$];
      int reserved = -1;
      int engine = -1;
      int previous = -1;
      longint offsets [$];
      longint stop_offset;
      longint stop_cycle;
      longint written;
      realtime give_up;
      c = default_config();
      c.base = 28'h040_0000;
      c.blocks = 8;
      c.engines = 32'h3;
      c.reserve = 5000;
      run_dump(c, 0, outcomes, r);
      void'(check_engine_timing(outcomes, r.request_mark, c.base, c.engines, period, ahead));
      for (int k = 0; k < r.started; k++)
        offsets.push_back(requests[r.request_mark + k].presented - requests[r.request_mark].presented);
      for (int k = 0; k < r.started && reserved < 0; k++)
        if (ahead[k] && offsets[k] > 1500)
          reserved = k;
      checks++;
      if (reserved < 0) begin
        fail("no block requested ahead in the reference dump for the stop point");
        return;
      end
      engine = outcomes[reserved].engine;
      stop_offset = offsets[reserved] + 8;

      // the stopped dump, with the next configuration committed early in it
      c.budget = c.reserve + int'(stop_offset);
      c.page_base = fresh_page_base();
      next = default_config();
      next.base = 28'h050_0000;
      next.blocks = 4;
      next.engines = engine_mask & ~(32'd1 << engine);
      next.arm = 1;
      next.page_base = c.page_base + 1000;
      map_blocks(c.base, c.blocks);
      map_blocks(next.base, next.blocks);
      commit(c);
      mark = requests.size();
      dump = lane_dump[0];
      start_by_register(0);
      give_up = $realtime + 20_000;
      while (requests.size() <= mark && $realtime < give_up)
        @(posedge core_clk);
      if (requests.size() <= mark) begin
        fail("the dump with a reservation at its stop point presented no request");
        return;
      end
      stop_cycle = requests[mark].presented + stop_offset;
      write_config(next);
      expect_lane_config(next);
      reg_write(REG_COMMIT, 32'd1);
      expect_true(core_cycle < stop_cycle, "the commit was written after the stop point");
      while (core_cycle < stop_cycle)
        @(posedge core_clk);
      reg_read(REG_COMMIT, value);
      expect_eq(value[2:0], 3'b001, "COMMIT after the stop point with the commit waiting");

      give_up = $realtime + 200_000;
      while (requests.size() < mark + reserved + 1 + next.blocks && $realtime < give_up)
        #500;
      wait_done(mark + reserved + 1, 200_000, state);

      // the stop rule repeats the reference: the reserved block is the last one presented
      for (int i = mark; i < requests.size(); i++) begin
        int unsigned wanted = i <= mark + reserved ? c.base + (i - mark) : next.base + (i - mark - reserved - 1);
        expect_eq(requests[i].address, wanted, $sformatf("address of request %0d around a commit waiting at a stop point", i - mark));
        if (i <= mark + reserved && requests[i].presented - requests[mark].presented != offsets[i - mark])
          fail($sformatf("request %0d came %0d cycles after the first, %0d in the reference dump, so the stop point cannot be checked",
                         i - mark, requests[i].presented - requests[mark].presented, offsets[i - mark]));
      end

      // at the stop point the reserved block is presented and not started at the pins, and its engine has not reached
      // the last history read of its block before, which comes 1278 cycles after its first history write at the earliest
      Recovery::recover(dump, c.base, reserved + 1, c.page_words, c.engines, outcomes, started);
      foreach (outcomes[k])
        expect_true(outcomes[k].kind != KIND_MISSING, $sformatf("block %0d of the stopped dump not recovered", k));
      for (int k = 0; k < reserved; k++)
        if (outcomes[k].engine == outcomes[reserved].engine)
          previous = k;
      checks++;
      if (previous < 0) begin
        fail($sformatf("block %0d of the stopped dump has no block before it on engine %0d", reserved, outcomes[reserved].engine));
      end else begin
        written = first_write(mark + previous, outcomes[reserved].engine);
        expect_true(requests[mark + reserved].presented <= stop_cycle && requests[mark + reserved].last_beat - 255 > stop_cycle
                    && stop_cycle < written + 1278,
                    $sformatf("block %0d presented %0d cycles and started %0d cycles after the stop point, which is %0d cycles after the first history write of block %0d",
                              reserved, requests[mark + reserved].presented - stop_cycle,
                              requests[mark + reserved].last_beat - 255 - stop_cycle, stop_cycle - written, previous));
      end
      expect_eq(outcomes[reserved].engine, engine, $sformatf("engine of block %0d, reserved at the stop point", reserved));
      $display("stop point %0d cycles after the first request: block %0d reserved on engine %0d",
               stop_offset, reserved, engine);

      // the committed configuration took effect after the dump's flush, and its dump leaves the reserved engine out
      flushed = 0;
      foreach (pages[i])
        if (pages[i].dump == dump && pages[i].confirmed_at > flushed)
          flushed = pages[i].confirmed_at;
      if (requests.size() > mark + reserved + 1)
        expect_true(requests[mark + reserved + 1].seen_at > flushed, "the committed dump started before the stopped one was done");
      check_dump(next, dump + 1, mark + reserved + 1, 0, 0, outcomes, r);
      reg_read(REG_COMMIT, value);
      expect_eq(value, 7, "COMMIT after the committed dump");
    end

    // power fail seen across a mgmt reset: the filter starts from high and needs 8 samples
    for (int level = 0; level < 2; level++) begin
      pwr_fail_n = level;
      #2100;
      pulse_mgmt_reset();
      reg_read(REG_STATE, state);
      expect_eq(state[14], 0, $sformatf("STATE.power_fail in the first access after a mgmt reset, input %0d", level));
      #2100;
      reg_read(REG_STATE, state);
      expect_eq(state[14], !level, $sformatf("STATE.power_fail 2 us after a mgmt reset, input %0d", level));
    end
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic wait_beat(int beat);
    realtime give_up = $realtime + 100_000;
    do begin
      @(posedge core_clk);
      #0.01;
    end while (!(mc_outstanding == 2 && mc_beat == beat && mc_rd_valid === 1'b1) && $realtime < give_up);
    if ($realtime >= give_up)
      fail($sformatf("beat %0d never came with two requests outstanding", beat));
  endtask

  // a block requested ahead of its engine's free waits in the input buffer, which drops mc_rd_ready
  task automatic wait_buffer_full();
    realtime give_up = $realtime + 100_000;
    do begin
      @(posedge core_clk);
      #0.01;
    end while (!(mc_outstanding > 0 && mc_rd_ready === 1'b0) && $realtime < give_up);
    if ($realtime >= give_up)
      fail("no block waited in the input buffer");
  endtask

  task automatic test_resets();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] value;
    logic [31:0] state;
    int beats [4] = '{0, 128, 255, -1};
    int mark;
    int dump;
    int previous;
    watchdog_ns = 600_000;
    load_case("workload");
    power_on();

    // core reset at the first, a middle and the last beat of a block with two requests outstanding, then with a
    // latency of 8 while a block requested ahead waits in the input buffer for its engine to free
    mc_latency = 300;
    c = default_config();
    c.blocks = 24;
    c.budget = 3_000_000;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    commit(c);
    mark = requests.size();
    dump = lane_dump[0];
    power_fail();
    foreach (beats[i]) begin
      if (beats[i] < 0) begin
        mc_latency = 8;
        wait_buffer_full();
      end else begin
        wait_beat(beats[i]);
      end
      #(core_period * 0.3);
      previous = requests.size();
      pulse_core_reset();
      // the first snapshot after the reset is sent before the core's own filter has seen the input low
      reg_read(REG_STATE, value, 12);
      expect_eq(value[14], 1, "STATE.power_fail in the first access after a core reset with the input held low");
      reg_read(REG_BLOCKS_STARTED, value, 12);
      reg_read(REG_STATE, value, 12);
      expect_eq(value[14], 1, "STATE.power_fail after a core reset with the input held low");
      begin
        realtime give_up = $realtime + 50_000;
        while (requests.size() <= previous && $realtime < give_up)
          #50;
      end
      if (requests.size() > previous)
        expect_eq(requests[previous].address, c.base, "first request after a core reset");
      else
        fail("the dump did not start again after a core reset");
      while (requests.size() < previous + 4)
        #100;
    end
    #2100;
    check_cycles_left(c.budget, presented_start(previous));
    wait_done(previous, 400_000, state);
    check_dump(c, dump, mark, 0, 0, outcomes, r);

    // core reset while every engine compresses, then the dump again from block 0
    mc_latency = 8;
    c = default_config();
    c.blocks = 16;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    mark = requests.size();
    dump = lane_dump[0];
    commit(c);
    while (requests.size() < mark + engine_count + 2)
      #100;
    #(600 * core_period);
    previous = requests.size();
    pulse_core_reset();
    begin
      realtime give_up = $realtime + 50_000;
      while (requests.size() <= previous && $realtime < give_up)
        #50;
    end
    if (requests.size() > previous)
      expect_eq(requests[previous].address, c.base, "first request after a core reset with every engine busy");
    else
      fail("the dump did not start again after a core reset with every engine busy");
    wait_done(previous, 400_000, state);
    check_dump(c, dump, mark, 0, 0, outcomes, r);

    // fch reset in mid-dump: chunks lost and counted, lanes go on after their pages
    mc_latency = 20;
    c = default_config();
    c.blocks = 24;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    mark = requests.size();
    dump = lane_dump[0];
    commit(c);
    while (requests.size() < mark + 8)
      #100;
    #($urandom_range(1000) / 1000.0 * fch_period);
    pulse_fch_reset();
    reg_read(REG_LANE_STATUS + 16'd12, value, 16);
    wait_done(mark, 400_000, state);
    check_dump(c, dump, mark, 1, 0, outcomes, r);
    expect_true(r.lost >= 1, "CHUNKS_LOST is 0 after an fch reset in mid-dump");
    expect_true(r.lost <= r.missing_chunks, $sformatf("CHUNKS_LOST %0d with %0d chunks missing", r.lost, r.missing_chunks));

    // mgmt reset in mid-dump: reg_ack falls at once, the dump goes on
    c = default_config();
    c.blocks = 16;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    mark = requests.size();
    dump = lane_dump[0];
    commit(c);
    while (requests.size() < mark + 4)
      #100;
    fork
      begin
        logic [31:0] id;
        reg_read(REG_ID, id, 64);
        expect_eq(id, 32'h5644_4301, "ID read across a mgmt reset");
      end
    join_none
    wait (reg_ack === 1'b1);
    #(mgmt_period * 0.2);
    pulse_mgmt_reset();
    wait (u_host.busy == 0);
    pulse_mgmt_reset();
    reg_read(REG_ID, value, 6);
    expect_eq(value, 32'h5644_4301, "ID read in the first cycle after a mgmt reset");
    check_reset_values("after a mgmt reset in mid-dump");
    wait_done(mark, 400_000, state);
    check_dump(c, dump, mark, 0, 0, outcomes, r);
    expect_no_request(4000, "after a dump whose configuration the mgmt reset forgot");

    // core reset with no configuration held: no dump until the host commits one
    pulse_core_reset();
    expect_no_request(4000, "after a core reset with no configuration held");
    c = default_config();
    c.blocks = 4;
    c.arm = 1;
    map_blocks(c.base, c.blocks);
    mark = requests.size();
    dump = lane_dump[0];
    commit(c);
    wait_done(mark, 200_000, state);
    expect_eq(state[14], 1, "STATE.power_fail");
    check_dump(c, dump, mark, 0, 0, outcomes, r);

    // the register file's filter takes 8 high samples behind its synchronizer, so an access sampled at the ninth
    // mgmt_clk edge after the input rises still reads the power fail, by which time the core's snapshot has cleared
    @(posedge mgmt_clk);
    #(mgmt_period / 4.0);
    power_back();
    repeat (8) @(posedge mgmt_clk);
    reg_read(REG_STATE, value);
    expect_eq(value[14], 1, "STATE.power_fail in the access sampled 9 mgmt_clk edges after the input rose");
    #2100;
    reg_read(REG_STATE, value);
    expect_eq(value[14], 0, "STATE.power_fail 2 us after the input rose");
  endtask

  // minimum-length resets, alone and together, swept over configuration transfers
  task automatic test_resets_min();
    dump_config_t c;
    Outcome outcomes [$];
    dump_result_t r;
    logic [31:0] state;
    watchdog_ns = 500_000;
    load_case("workload");
    power_on();

    // from a random point of a dump, all three together
    c = default_config();
    c.blocks = 8;
    map_blocks(c.base, c.blocks);
    commit(c);
    start_by_register(0);
    repeat ($urandom_range(3000, 200)) @(posedge core_clk);
    #(core_period * 0.3);
    fork
      pulse_core_reset();
      pulse_fch_reset();
      pulse_mgmt_reset();
    join
    wait (u_host.busy == 0);
    c.page_base = fresh_page_base() + 100;
    commit(c);

    // core reset swept over the cycles of a commit's transfer to the core
    for (int offset = 0; offset < 80; offset++) begin
      fork
        reg_write(REG_COMMIT, 32'd1, 400);
      join_none
      wait (reg_req === 1'b1);
      repeat (offset) @(posedge core_clk);
      #(core_period * 0.3);
      pulse_core_reset();
      wait (u_host.busy == 0);
      wait_commit_bits(32'h7);
    end

    // fch reset swept over the cycles of a commit's transfer to the lanes
    for (int offset = 0; offset < 56; offset++) begin
      fork
        reg_write(REG_COMMIT, 32'd1, 400);
      join_none
      wait (reg_req === 1'b1);
      repeat (offset) @(posedge fch_clk);
      #(fch_period * 0.3);
      pulse_fch_reset();
      wait (u_host.busy == 0);
      wait_commit_bits(32'h7);
    end

    // mgmt reset swept over the cycles of a commit; the configuration is forgotten
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      realtime reset_at;
      bit acknowledged;
      fork
        reg_write(REG_COMMIT, 32'd1, 400);
      join_none
      wait (reg_req === 1'b1);
      repeat (offset) @(posedge mgmt_clk);
      #(mgmt_period * 0.3);
      reset_at = $realtime;
      pulse_mgmt_reset();
      wait (u_host.busy == 0);
      // a commit still waiting for its acknowledge is performed after the reset, on reset values
      acknowledged = u_host.last_ack_at < reset_at;
      reg_read(REG_COMMIT, value);
      if (acknowledged)
        expect_eq(value[0], 0, "COMMIT.held after a mgmt reset");
      commit(c);
    end

    // all three together, at random points of a commit
    for (int trial = 0; trial < 8; trial++) begin
      fork
        reg_write(REG_COMMIT, 32'd1, 400);
      join_none
      wait (reg_req === 1'b1);
      repeat ($urandom_range(80)) @(posedge core_clk);
      #(core_period * 0.3);
      fork
        pulse_core_reset();
        pulse_fch_reset();
        pulse_mgmt_reset();
      join
      wait (u_host.busy == 0);
      commit(c);
    end

    // then a clean dump
    c.page_base = fresh_page_base() + 100;
    run_dump(c, 0, outcomes, r);
  endtask

  // one process for each test keeps every process small enough to compile quickly
  function automatic string chosen_test();
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  initial begin
    test = chosen_test();
    verbose = $test$plusargs("verbose");
    $display("test %s, core_clk period %0.4f ns", test, core_period);
    if (!(test inside {"workload", "rate", "incompressible", "repeats", "deadline", "mixed", "resets", "resets_min", "reqchan", "lanes", "regs",
                       "limits"})) begin
      fail($sformatf("no test named %s", test));
      finish_run();
    end
  end

  initial
    if (chosen_test() == "workload") begin
      test_workload();
      finish_run();
    end

  initial
    if (chosen_test() == "rate") begin
      test_rate();
      finish_run();
    end

  initial
    if (chosen_test() == "incompressible") begin
      test_incompressible();
      finish_run();
    end

  initial
    if (chosen_test() == "repeats") begin
      test_repeats();
      finish_run();
    end

  initial
    if (chosen_test() == "deadline") begin
      test_deadline();
      finish_run();
    end

  initial
    if (chosen_test() == "mixed") begin
      test_mixed();
      finish_run();
    end

  initial
    if (chosen_test() == "resets") begin
      test_resets();
      finish_run();
    end

  initial
    if (chosen_test() == "resets_min") begin
      test_resets_min();
      finish_run();
    end

  initial
    if (chosen_test() == "reqchan") begin
      test_reqchan();
      finish_run();
    end

  initial
    if (chosen_test() == "lanes") begin
      test_lanes();
      finish_run();
    end

  initial
    if (chosen_test() == "regs") begin
      test_regs();
      finish_run();
    end

  initial
    if (chosen_test() == "limits") begin
      test_limits();
      finish_run();
    end

endmodule
