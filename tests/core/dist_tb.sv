`timescale 1ns/1ps

module dist_tb;

  localparam int N_ENGINES = 6;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;

  always #0.3448 clk = !clk;
  always #5 mgmt_clk = !mgmt_clk;

  vdc_rst_sync u_core_rst (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .rst_n_out (rst_n)
  );

  logic port_rst_n;

  vdc_rst_sync u_port_rst (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .rst_n_out (port_rst_n)
  );

  // memory port
  logic         mc_req_valid;
  logic         mc_req_ready = 1'b0;
  logic [27:0]  mc_req_addr;
  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [127:0] mc_rd_data = '0;
  logic         mc_rd_last = 1'b0;

  // between the units
  logic         req_load;
  logic [27:0]  req_addr;
  logic [2:0]   req_engine;
  logic         req_open;
  logic         queue_empty;
  logic         port_error;
  logic         error_clear;
  logic [2:0]   bus_valid;
  logic [2:0][2:0]   bus_engine;
  logic [2:0][127:0] bus_data;
  logic         in_valid;
  logic [2:0]   in_engine;
  logic [127:0] in_data;

  logic [31:0]  budget;
  logic [23:0]  reserve;
  logic [23:0]  dump_blocks;
  logic         dump_start;
  logic         attempt;
  logic         sample;
  logic         stop_next;
  logic         raw_next;
  logic         raw_mode;
  logic [31:0]  cycles_left;

  // engines
  logic [N_ENGINES-1:0]     free = '0;
  logic [N_ENGINES-1:0]     soon = '0;
  logic [N_ENGINES-1:0]     open;
  logic [N_ENGINES-1:0]     idle = '0;
  logic [N_ENGINES-1:0]     done_valid = '0;
  logic [2*N_ENGINES-1:0]   done_kind = '0;
  logic [14*N_ENGINES-1:0]  done_bytes = '0;
  logic [N_ENGINES-1:0]     lost_pulse = '0;
  logic [N_ENGINES-1:0]     rsv_valid;
  logic [31:0]              rsv_block;
  logic                     rsv_raw;

  // register file side
  logic [114:0] cfg_core = '0;
  logic         cfg_core_tgl = 1'b0;
  logic         cfg_core_ack_tgl;
  logic         start_tgl = 1'b0;
  logic         start_ack_tgl;
  logic [199:0] stat_core;
  logic         stat_core_tgl;
  logic         stat_core_ack_tgl = 1'b0;
  logic         pwr_fail_n = 1'b1;

  logic         flush_req;
  logic         flush_sent = 1'b0;
  logic [7:0]   lane_ready = '1;
  logic [7:0]   flush_done = '0;

  vdc_ingress #(.N_ENGINES(N_ENGINES)) u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .mc_req_valid(mc_req_valid),
    .mc_req_ready(mc_req_ready),
    .mc_req_addr (mc_req_addr),
    .mc_rd_valid (mc_rd_valid),
    .mc_rd_ready (mc_rd_ready),
    .mc_rd_data  (mc_rd_data),
    .mc_rd_last  (mc_rd_last),
    .req_load    (req_load),
    .req_addr    (req_addr),
    .req_engine  (req_engine),
    .req_open    (req_open),
    .queue_empty (queue_empty),
    .open        (open),
    .bus_valid   (in_valid),
    .bus_engine  (in_engine),
    .bus_data    (in_data),
    .error_clear (error_clear),
    .port_error  (port_error)
  );

  for (genvar c = 0; c < 3; c++) begin : g_col
    vdc_bus_stage u_bus_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (c == 0 ? in_valid : bus_valid[c == 0 ? 0 : c - 1]),
      .in_engine  (c == 0 ? in_engine : bus_engine[c == 0 ? 0 : c - 1]),
      .in_data    (c == 0 ? in_data : bus_data[c == 0 ? 0 : c - 1]),
      .out_valid  (bus_valid[c]),
      .out_engine (bus_engine[c]),
      .out_data   (bus_data[c])
    );
  end

  vdc_deadline #(.N_ENGINES(N_ENGINES)) u_deadline (
    .clk         (clk),
    .rst_n       (rst_n),
    .budget      (budget),
    .reserve     (reserve),
    .dump_blocks (dump_blocks),
    .dump_start  (dump_start),
    .attempt     (attempt),
    .present     (req_load),
    .sample      (sample),
    .done_valid  (done_valid),
    .done_kind   (done_kind),
    .done_bytes  (done_bytes),
    .stop_next   (stop_next),
    .raw_next    (raw_next),
    .raw_mode    (raw_mode),
    .cycles_left (cycles_left)
  );

  vdc_dist #(.N_ENGINES(N_ENGINES)) dut (.*);

  int  errors;
  longint cycle;

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("cycle %0d: %s", cycle, text);
  endtask

  // memory controller: requests answered in order after a fixed latency, two at most
  int  ready_mode;
  int  mem_latency;
  int  outstanding;
  int  presented;
  int  beat;
  logic [27:0] mem_queue[$];
  longint      mem_due[$];

  function automatic logic [127:0] beat_data(logic [27:0] addr, int index);
    return {addr, 4'hB, 32'(index), 64'(addr) * 64'd2654435761 + 64'(index)};
  endfunction

  // beats in flight to the engines: engine, block, beat, data, due cycle
  typedef struct packed {
    int engine;
    int block;
    int index;
    logic [127:0] data;
    longint due;
    bit exact;
  } beat_t;
  beat_t expected [N_ENGINES][1024];
  int    expect_head [N_ENGINES];
  int    expect_tail [N_ENGINES];

  int  block_engine[int];
  logic [27:0] block_addr[int];
  int  addr_block[logic [27:0]];
  int  next_request_block;

  // presentation rule at the pins: a request is presented in the cycle after one could be, with
  // the lowest enabled free engine, or the lowest enabled soon one when none is free. It is judged on
  // the state before this edge, then the memory controller takes this edge's transfers.
  logic [N_ENGINES-1:0] enabled;
  logic expect_present;
  int   expect_engine;
  int   stops;
  logic [27:0] active_base;
  int     exact_gaps;
  int     ahead_count;
  int     meets;

  always @(posedge clk) begin
    if (rst_n) begin
      logic [N_ENGINES-1:0] candidates;
      logic could;
      if (expect_present != mc_req_valid_rise()) begin
        fail($sformatf("request %s", expect_present ? "not presented when it could be" : "presented when none could be"));
      end
      if (expect_present && mc_req_valid_rise() && rsv_valid != N_ENGINES'(1 << expect_engine)) begin
        fail($sformatf("engine %b reserved, expected %0d", rsv_valid, expect_engine));
      end
      candidates = ((free & enabled & ~rsv_valid) != '0) ? free & enabled & ~rsv_valid : soon & enabled & ~rsv_valid;
      could = dut.state == 3'd1 && dut.settle == 0 && !dut.stopped && presented < int'(dump_blocks)
              && !mc_req_valid && outstanding < 2 && candidates != '0;
      expect_present = could && !stop_next;
      meets += int'(expect_present && (free & enabled & ~rsv_valid) != '0 && (soon & enabled & ~rsv_valid) != '0);
      stops += int'(could && stop_next);
      expect_engine = 0;
      for (int e = N_ENGINES - 1; e >= 0; e--) if (candidates[e]) expect_engine = e;
      if (req_load) begin
        // the next request of an engine whose block compressed comes 1221 cycles after that block's
        // first history write while it is soon free, or later when something else waits
        if (engine_first[req_engine] >= 0 && engine_kind[req_engine] == 0 && !engine_loading[req_engine]) begin
          longint gap;
          gap = cycle + 1 - engine_first[req_engine];
          if (gap < 1221) fail($sformatf("engine %0d requested again %0d cycles after its first history write", req_engine, gap));
          exact_gaps += int'(gap == 1221);
        end
        block_engine[presented] = int'(req_engine);
        block_addr[presented] = req_addr;
        addr_block[req_addr] = presented;
        if (req_addr != 28'(active_base + 28'(presented))) fail("request address is not DUMP_BASE + block");
        presented++;
      end
      if (rsv_valid != '0 && rsv_block != 32'(presented - 1)) fail("reserved block number out of order");
      previous_valid = mc_req_valid;
      if (mc_req_valid && mc_req_ready) begin
        mem_queue.push_back(mc_req_addr);
        mem_due.push_back(cycle + mem_latency);
        outstanding++;
        if (outstanding > 2) fail("three requests outstanding");
      end
      if (mc_rd_valid && mc_rd_ready) begin
        beat_t b;
        b.block = addr_block[mem_queue[0]];
        b.engine = block_engine[b.block];
        b.index = beat;
        b.data = mc_rd_data;
        // a beat that meets a beat waiting in the buffer, or its engine's gate shut, may come later
        b.due = cycle + 2 + b.engine / 2;
        b.exact = !u_ingress.held_valid && !(u_ingress.pin_valid && !u_ingress.leave) && open[b.engine];
        expected[b.engine][expect_tail[b.engine] % 1024] = b;
        expect_tail[b.engine]++;
        beat++;
        if (beat == 256) begin
          beat = 0;
          void'(mem_queue.pop_front());
          void'(mem_due.pop_front());
          outstanding--;
        end
      end
    end else begin
      expect_present = 1'b0;
      previous_valid = 1'b0;
    end
  end

  // the cycle count moves at the falling edge, so every block at a rising edge sees one value
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
    end
    case (ready_mode)
      0: mc_req_ready = 1'b1;
      1: mc_req_ready = cycle[0];
      default: mc_req_ready = $urandom_range(0, 2) == 0;
    endcase
    if (mem_queue.size() != 0 && mem_due[0] <= cycle) begin
      mc_rd_valid = 1'b1;
      mc_rd_data = beat_data(mem_queue[0], beat);
      mc_rd_last = beat == 255;
    end else begin
      mc_rd_valid = 1'b0;
      mc_rd_last = 1'b0;
    end
  end

  // stub engines
  int     engine_block   [N_ENGINES];
  bit     engine_raw     [N_ENGINES];
  int     engine_beats   [N_ENGINES];
  bit     engine_loading [N_ENGINES];
  longint engine_first   [N_ENGINES];
  longint engine_free_at [N_ENGINES];
  longint engine_done_at [N_ENGINES];
  int     engine_kind    [N_ENGINES];
  bit     engine_pending [N_ENGINES];
  int     pending_block  [N_ENGINES];
  bit     pending_raw    [N_ENGINES];
  logic [N_ENGINES-1:0] loading_q;
  int     engine_bytes   [N_ENGINES];
  int     kind_mode;
  int     done_count;
  int     raw_count;
  int     abandon_count;
  int     lost_count;
  int     raw_blocks[$];
  int     compressed_blocks[$];

  // an engine is soon free from 1220 cycles after the first history write of a compressed block, and
  // holds a reservation made then until it frees, with its load gate shut
  assign open = free | loading_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
      soon <= '0;
      idle <= '0;
      done_valid <= '0;
      lost_pulse <= '0;
      for (int e = 0; e < N_ENGINES; e++) begin
        engine_loading[e] = 1'b0;
        engine_pending[e] = 1'b0;
        engine_free_at[e] = cycle + 3;
        engine_done_at[e] = -1;
        engine_first[e] = -1;
      end
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        int col;
        col = e / 2;
        if (rsv_valid[e]) begin
          if (!free[e] && !soon[e]) fail($sformatf("engine %0d reserved while neither free nor soon", e));
          if (rsv_raw) raw_blocks.push_back(int'(rsv_block));
          else compressed_blocks.push_back(int'(rsv_block));
          if (free[e]) begin
            engine_block[e] = int'(rsv_block);
            engine_raw[e] = rsv_raw;
            engine_beats[e] = 0;
            engine_loading[e] = 1'b1;
            engine_free_at[e] = -1;
          end else begin
            engine_pending[e] = 1'b1;
            pending_block[e] = int'(rsv_block);
            pending_raw[e] = rsv_raw;
            ahead_count++;
          end
        end
        if (bus_valid[col] && bus_engine[col] == 3'(e)) begin
          if (expect_head[e] == expect_tail[e]) begin
            fail($sformatf("engine %0d took a beat it was not owed", e));
          end else begin
            beat_t b;
            b = expected[e][expect_head[e] % 1024];
            expect_head[e]++;
            if (b.due > cycle || (b.exact && b.due != cycle)) fail($sformatf("engine %0d beat %0d of block %0d in cycle %0d, due %0d", e, b.index, b.block, cycle, b.due));
            if (b.data !== bus_data[col]) fail($sformatf("engine %0d beat %0d data", e, b.index));
            if (b.block != engine_block[e] || b.index != engine_beats[e]) fail($sformatf("engine %0d beat of block %0d, reserved %0d", e, b.block, engine_block[e]));
          end
          if (engine_beats[e] == 0) engine_first[e] = cycle;
          engine_beats[e]++;
          if (engine_beats[e] == 256) begin
            engine_loading[e] = 1'b0;
            if (engine_raw[e]) begin
              engine_kind[e] = 2;
              engine_done_at[e] = engine_first[e] + 770;
              engine_free_at[e] = engine_first[e] + 771;
            end else if (kind_mode == 1 || (kind_mode == 2 && engine_block[e] % 3 == 1)) begin
              engine_kind[e] = 1;
              engine_bytes[e] = 4112 + 4000;
              engine_done_at[e] = engine_first[e] + 1800;
              engine_free_at[e] = engine_first[e] + 1801;
            end else begin
              engine_kind[e] = 0;
              engine_bytes[e] = 2064 + 8 * (engine_block[e] % 50);
              engine_free_at[e] = engine_first[e] + 1280;
              engine_done_at[e] = engine_first[e] + 1280 + $urandom_range(20, 400);
            end
          end
        end
        lost_count += int'(lost_pulse[e]);
        lost_pulse[e] <= dut.state == 3'd1 && $urandom_range(0, 499) == 0;
        done_valid[e] <= engine_done_at[e] == cycle;
        done_kind[2*e +: 2] <= 2'(engine_kind[e]);
        done_bytes[14*e +: 14] <= 14'(engine_bytes[e]);
        if (engine_done_at[e] == cycle) begin
          done_count++;
          raw_count += int'(engine_kind[e] != 0);
          abandon_count += int'(engine_kind[e] == 1);
          engine_done_at[e] = -1;
        end
        // free is driven here for the next cycle, so it is high from cycle engine_free_at, unless a
        // reservation is held, whose load starts then
        if (engine_free_at[e] >= 0 && cycle + 1 >= engine_free_at[e] && engine_pending[e]) begin
          engine_block[e] = pending_block[e];
          engine_raw[e] = pending_raw[e];
          engine_beats[e] = 0;
          engine_loading[e] = 1'b1;
          engine_free_at[e] = -1;
          engine_pending[e] = 1'b0;
          free[e] <= 1'b0;
        end else if (engine_free_at[e] >= 0 && cycle + 1 >= engine_free_at[e]) begin
          free[e] <= !rsv_valid[e];
          if (rsv_valid[e]) engine_free_at[e] = -1;
        end else begin
          free[e] <= 1'b0;
        end
        soon[e] <= engine_kind[e] == 0 && engine_free_at[e] >= 0 && cycle + 1 < engine_free_at[e]
                   && cycle + 1 >= engine_first[e] + 1220 && !engine_pending[e] && !rsv_valid[e];
        loading_q[e] = engine_loading[e];
        // idle stays high from a reservation until the first beat, the latest that an engine may drop it
        idle[e] <= engine_done_at[e] < 0 && !(engine_loading[e] && engine_beats[e] > 0) && !engine_pending[e]
                   && (engine_loading[e] || engine_free_at[e] >= 0);
      end
    end
  end

  logic previous_valid;

  function automatic logic mc_req_valid_rise();
    return mc_req_valid && !previous_valid;
  endfunction

  // register file side, on mgmt_clk
  task automatic send_config(bit arm, logic [27:0] base, int blocks, longint cycles, int res, logic [5:0] mask);
    @(posedge mgmt_clk);
    cfg_core = {arm, base, 24'(blocks), 32'(cycles), 24'(res), mask};
    @(posedge mgmt_clk);
    cfg_core_tgl = !cfg_core_tgl;
  endtask

  task automatic wait_config_taken(int limit);
    int waited;
    waited = 0;
    while (cfg_core_ack_tgl != cfg_core_tgl && waited < limit) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (cfg_core_ack_tgl != cfg_core_tgl) fail("configuration not acknowledged");
  endtask

  task automatic send_start();
    @(posedge mgmt_clk);
    start_tgl = !start_tgl;
    while (start_ack_tgl != start_tgl) @(posedge mgmt_clk);
  endtask

  // status snapshots come back through a two-flop synchronizer, as in the register file
  logic [1:0]   stat_stage;
  logic [199:0] snapshot;
  int           snapshots;
  always @(posedge mgmt_clk) begin
    stat_stage <= {stat_stage[0], stat_core_tgl};
    if (stat_stage[1] != stat_core_ack_tgl) begin
      snapshot <= stat_core;
      stat_core_ack_tgl <= stat_stage[1];
      snapshots++;
    end
  end

  // lanes: flush_done a while after flush_sent, cleared by the lanes' first record
  int  lane_flush_delay;
  bit  stale_lane3;
  always @(posedge clk) begin
    if (flush_req) begin
      flush_sent <= 1'b1;
    end else begin
      flush_sent <= 1'b0;
    end
  end

  task automatic run_lanes_flush();
    while (!flush_req) @(negedge clk);
    if (!engines_idle_now() || !queue_empty) fail("flush before the engines were idle");
    if (!stale_lane3) flush_done = '0;
    else flush_done = 8'b0000_1000;
    repeat (lane_flush_delay) @(negedge clk);
    if (dut.state != 3'd2) fail("dump left flushing before the lanes were done");
    if (stale_lane3) begin
      flush_done[3] = 1'b0;
      repeat (50) @(negedge clk);
      if (dut.state != 3'd2) fail("a stale flush_done ended the dump");
    end
    flush_done = '1;
  endtask

  function automatic bit engines_idle_now();
    return &idle;
  endfunction

  task automatic wait_state(int value, int limit);
    int waited;
    waited = 0;
    while (dut.state != 3'(value) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (dut.state != 3'(value)) fail($sformatf("state %0d, waited for %0d", dut.state, value));
  endtask

  task automatic power_fail_samples(int count);
    @(negedge clk);
    pwr_fail_n = 1'b0;
    repeat (count) @(negedge clk);
    pwr_fail_n = 1'b1;
  endtask

  task automatic check_counters(string what);
    int presented_now;
    presented_now = presented;
    if (dut.blocks_started != 32'(presented_now)) fail($sformatf("%s: blocks_started %0d, presented %0d", what, dut.blocks_started, presented_now));
    if (dut.blocks_done != 32'(done_count)) fail($sformatf("%s: blocks_done %0d, expected %0d", what, dut.blocks_done, done_count));
    if (dut.blocks_raw != 32'(raw_count)) fail($sformatf("%s: blocks_raw %0d, expected %0d", what, dut.blocks_raw, raw_count));
    if (dut.blocks_abandoned != 32'(abandon_count)) fail($sformatf("%s: blocks_abandoned %0d, expected %0d", what, dut.blocks_abandoned, abandon_count));
    if (dut.chunks_lost != 32'(lost_count)) fail($sformatf("%s: chunks_lost %0d, expected %0d", what, dut.chunks_lost, lost_count));
  endtask

  task automatic new_dump_counts();
    presented = 0;
    done_count = 0;
    raw_count = 0;
    abandon_count = 0;
    lost_count = 0;
    raw_blocks.delete();
    compressed_blocks.delete();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    outstanding = 0;
    beat = 0;
    stops = 0;
    snapshots = 0;
    ready_mode = 0;
    mem_latency = 6;
    kind_mode = 0;
    lane_flush_delay = 100;
    stale_lane3 = 1'b0;
    enabled = '1;
    new_dump_counts();
    exact_gaps = 0;
    for (int e = 0; e < N_ENGINES; e++) begin
      expect_head[e] = 0;
      expect_tail[e] = 0;
      engine_kind[e] = 0;
    end
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // START before any configuration does nothing
    send_start();
    repeat (20) @(negedge clk);
    if (dut.state != 3'd0) fail("START without a configuration started a dump");

    // a dump by START with every engine, ready held high
    active_base = 28'h123_4560;
    send_config(1'b0, 28'h123_4560, 40, 1_000_000, 5000, 6'b111111);
    wait_config_taken(20);
    send_start();
    fork
      run_lanes_flush();
      wait_state(3, 200000);
    join
    check_counters("first dump");
    if (presented != 40) fail($sformatf("%0d blocks presented of 40", presented));
    if (raw_blocks.size() != 0) fail("blocks sent raw in a dump that compresses");

    // a second START with the same configuration does nothing
    send_start();
    repeat (50) @(negedge clk);
    if (dut.state != 3'd3) fail("a second START ran the configuration again");

    // three engines, power fail with glitches, ready toggling, a commit during the dump
    enabled = 6'b101010;
    ready_mode = 1;
    mem_latency = 20;
    stale_lane3 = 1'b1;
    active_base = 28'h0F0_0000;
    send_config(1'b1, 28'h0F0_0000, 24, 1_000_000, 5000, 6'b101010);
    wait_config_taken(20);
    new_dump_counts();
    power_fail_samples(7);
    repeat (30) @(negedge clk);
    power_fail_samples(5);
    repeat (30) @(negedge clk);
    if (dut.state != 3'd3) fail("power fail shorter than eight samples started a dump");
    power_fail_samples(8);
    repeat (10) @(negedge clk);
    if (dut.state != 3'd1) fail("power fail of eight samples did not start the dump");
    repeat (2000) @(negedge clk);
    send_config(1'b0, 28'h0, 7, 500, 100, 6'b000001);
    send_start();
    repeat (40) @(posedge mgmt_clk);
    if (cfg_core_ack_tgl == cfg_core_tgl) fail("configuration taken during a dump");
    if (dut.dump_base != 28'h0F0_0000) fail("configuration changed during a dump");
    fork
      run_lanes_flush();
      wait_state(3, 200000);
    join
    check_counters("second dump");
    if (presented != 24) fail($sformatf("%0d blocks presented of 24", presented));
    wait_config_taken(20);
    repeat (20) @(negedge clk);
    if (dut.state != 3'd3) fail("the START during the dump was kept");

    // deadline: abandoned blocks push S over the limit, and the budget runs out in mid-dump
    enabled = '1;
    ready_mode = 2;
    mem_latency = 3;
    stale_lane3 = 1'b0;
    kind_mode = 1;
    active_base = 28'h000_0100;
    send_config(1'b0, 28'h000_0100, 400, 30000, 4000, 6'b111111);
    wait_config_taken(20);
    new_dump_counts();
    send_start();
    fork
      run_lanes_flush();
      wait_state(3, 400000);
    join
    check_counters("deadline dump");
    if (!dut.stopped || presented >= 400 || stops == 0) fail($sformatf("dump not stopped: %0d presented", presented));
    begin
      int samples;
      int marked;
      samples = 0;
      marked = 0;
      foreach (compressed_blocks[i]) samples += int'(compressed_blocks[i] % 16 == 0 && compressed_blocks[i] >= 16);
      foreach (raw_blocks[i]) begin
        marked++;
        if (raw_blocks[i] % 16 == 0) fail($sformatf("sample block %0d sent raw", raw_blocks[i]));
      end
      if (marked < 10 || samples < 1) fail($sformatf("%0d raw blocks and %0d samples", marked, samples));
    end

    // a core reset in mid-dump, with the register file's toggles still high for a while after it
    kind_mode = 2;
    ready_mode = 0;
    active_base = 28'h000_0200;
    send_config(1'b1, 28'h000_0200, 60, 1_000_000, 4000, 6'b111111);
    wait_config_taken(20);
    new_dump_counts();
    @(negedge clk);
    pwr_fail_n = 1'b0;
    repeat (3000) @(negedge clk);
    fork
      begin
        // the controller drops every request that it has not completed
        core_rst_n = 1'b0;
        mem_queue.delete();
        mem_due.delete();
        for (int e = 0; e < N_ENGINES; e++) begin
          expect_head[e] = expect_tail[e];
        end
        outstanding = 0;
        beat = 0;
        new_dump_counts();
        #0.05;
        if (mc_req_valid !== 1'b0 || mc_rd_ready !== 1'b0) fail("read handshakes not low at once in reset");
        repeat (8) @(posedge clk);
        core_rst_n = 1'b1;
      end
      begin
        // the register file clears its toggles at its own next edge, after the core is out
        repeat (2) @(posedge mgmt_clk);
        cfg_core_tgl = 1'b0;
        start_tgl = 1'b0;
      end
    join
    repeat (40) @(negedge clk);
    if (dut.state != 3'd0 || dut.has_config) fail("a dump or a configuration survived the core reset");
    send_config(1'b1, 28'h000_0200, 60, 1_000_000, 4000, 6'b111111);
    wait_config_taken(40);
    fork
      run_lanes_flush();
      wait_state(3, 400000);
    join
    pwr_fail_n = 1'b1;
    check_counters("dump after a core reset");
    if (presented != 60) fail($sformatf("%0d blocks presented of 60 after the reset", presented));

    // a lane that is not ready counts as flushed when its flush_done is high
    lane_ready = 8'b1111_1110;
    active_base = 28'h000_0300;
    send_config(1'b0, 28'h000_0300, 3, 1_000_000, 4000, 6'b000100);
    enabled = 6'b000100;
    wait_config_taken(20);
    new_dump_counts();
    send_start();
    while (!flush_req) @(negedge clk);
    if (!engines_idle_now() || !queue_empty) fail("flush before the engines were idle");
    flush_done = 8'b0000_0001;
    repeat (40) @(negedge clk);
    flush_done = '1;
    wait_state(3, 2000);
    lane_ready = '1;

    // the first request of a dump is judged on N and S of this dump: one block with A inside the
    // window of one block is sent raw
    send_config(1'b0, 28'h000_0400, 1, 4000 + 1400, 4000, 6'b000100);
    active_base = 28'h000_0400;
    wait_config_taken(20);
    new_dump_counts();
    send_start();
    fork
      run_lanes_flush();
      wait_state(3, 20000);
    join
    if (raw_blocks.size() != 1 || compressed_blocks.size() != 0) fail("the only block of a late dump was not sent raw");

    // a budget at the reserve stops the first request
    send_config(1'b0, 28'h000_0500, 5, 4000, 4000, 6'b000100);
    wait_config_taken(20);
    new_dump_counts();
    send_start();
    fork
      run_lanes_flush();
      wait_state(3, 20000);
    join
    if (presented != 0 || !dut.stopped) fail("a dump with no time left presented a request");

    // status snapshots are renewed and carry the counters
    repeat (200) @(negedge clk);
    if (snapshots < 10) fail("status snapshots not renewed");
    if (snapshot[199:197] != 3'd3 || snapshot[192:161] != 32'(presented) || snapshot[0] != 1'b1) begin
      fail("status snapshot does not match the dump");
    end
    if (port_error) fail("port error in clean traffic");

    if (exact_gaps < 10) fail($sformatf("only %0d requests came exactly 1221 cycles after the first history write", exact_gaps));
    if (ahead_count < 10) fail($sformatf("only %0d requests made ahead of an engine's free", ahead_count));
    if (meets == 0) fail("no request presented while one engine was free and another soon free");
    $display("dist: %0d errors, %0d stops seen, %0d snapshots, %0d requests at the exact soon point, %0d made ahead, %0d with a free and a soon engine",
             errors, stops, snapshots, exact_gaps, ahead_count, meets);
    if (errors == 0) begin
      $display("DIST PASS");
    end else begin
      $display("DIST FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("DIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
