`timescale 1ns/1ps

module xbar_tb;

  localparam int N_ENGINES = 6;
  localparam int N_LANES   = 8;
  localparam logic [63:0] FLUSH_TAG = 64'hAF10_0000_0000_0000;

  logic clk = 1'b0;
  logic fch_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fch_rst_n = 1'b0;
  logic fch_rst_core_n;

  logic [N_ENGINES-1:0]       slot_req;
  logic [N_ENGINES-1:0]       grant;
  logic [N_ENGINES-1:0]       wr_valid;
  logic [N_ENGINES-1:0]       wr_tag;
  logic [N_ENGINES-1:0][63:0] wr_data;
  logic [N_ENGINES-1:0]       lost;
  logic [7:0]                 st_we;
  logic [7:0][5:0]            st_waddr;
  logic [7:0][63:0]           st_wdata;
  logic [7:0][1:0]            wr_ptr;
  logic [7:0][1:0]            rd_ptr;
  logic [7:0]                 lane_ready;
  logic                       flush_req = 1'b0;
  logic                       flush_sent;
  logic [7:0]                 lanes_ready;

  vdc_xbar #(.N_ENGINES(N_ENGINES)) dut (.*);

  vdc_rst_sync u_fch_rst_core (
    .clk       (clk),
    .arst_n    (fch_rst_n),
    .rst_n_out (fch_rst_core_n)
  );

  always #0.3448 clk = !clk;
  always #0.625 fch_clk = !fch_clk;

  int errors;
  int cycle;

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("cycle %0d: %s", cycle, text);
  endtask

  // chunk bookkeeping, by chunk number
  localparam int MAX_CHUNKS = 8192;
  int  next_chunk;
  bit  chunk_closed    [MAX_CHUNKS];
  bit  chunk_lost      [MAX_CHUNKS];
  bit  chunk_staged    [MAX_CHUNKS];
  bit  chunk_delivered [MAX_CHUNKS];
  bit  chunk_discarded [MAX_CHUNKS];
  int  chunk_count     [MAX_CHUNKS];
  int  chunk_engine    [MAX_CHUNKS];

  function automatic logic [63:0] data_word(int chunk, int index);
    return {32'(chunk), 8'(index), 24'hD0_0D00 ^ 24'(chunk * 31 + index)};
  endfunction

  function automatic logic [63:0] tag_word(int chunk);
    return {4'hA, 4'(chunk_engine[chunk]), 8'h00, 3'b000, 5'(chunk_count[chunk]), 8'(chunk), 32'(chunk)};
  endfunction

  // engine models, with registered outputs as an engine has
  bit  engine_on   [N_ENGINES];
  int  send_odds   [N_ENGINES];
  bit  engine_open [N_ENGINES];
  bit  engine_has  [N_ENGINES];
  int  engine_chunk[N_ENGINES];
  int  engine_index[N_ENGINES];
  int  engine_last [N_ENGINES];
  int  grants      [N_ENGINES];
  int  lost_count;

  task automatic new_chunk(int e);
    engine_chunk[e] = next_chunk;
    chunk_engine[next_chunk] = e;
    chunk_count[next_chunk] = $urandom_range(0, 31);
    next_chunk++;
    engine_has[e] = 1'b1;
    engine_index[e] = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_req <= '0;
      wr_valid <= '0;
      wr_tag   <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        logic send;
        if (lost[e]) begin
          lost_count++;
          if (engine_open[e]) begin
            chunk_lost[engine_chunk[e]] = 1'b1;
            engine_open[e] = 1'b0;
            engine_has[e] = 1'b0;
          end else if (engine_last[e] >= 0) begin
            chunk_lost[engine_last[e]] = 1'b1;
          end else begin
            fail($sformatf("engine %0d lost with no chunk", e));
          end
        end
        if (grant[e]) begin
          if (engine_open[e] || !engine_has[e]) begin
            fail($sformatf("engine %0d granted while it holds a chunk or asks for none", e));
          end
          engine_open[e] = 1'b1;
          grants[e]++;
        end
        if (!engine_has[e] && engine_on[e]) begin
          new_chunk(e);
        end
        send = engine_open[e] && ($urandom_range(0, 99) < send_odds[e]);
        wr_valid[e] <= send;
        wr_tag[e]   <= send && engine_index[e] == chunk_count[engine_chunk[e]];
        if (send && engine_index[e] == chunk_count[engine_chunk[e]]) begin
          wr_data[e] <= tag_word(engine_chunk[e]);
          chunk_closed[engine_chunk[e]] = 1'b1;
          engine_last[e] = engine_chunk[e];
          engine_open[e] = 1'b0;
          engine_has[e] = 1'b0;
          if (engine_on[e]) begin
            new_chunk(e);
          end
        end else if (send) begin
          wr_data[e] <= data_word(engine_chunk[e], engine_index[e] + 1);
          engine_index[e]++;
        end else begin
          wr_data[e] <= 64'($urandom());
        end
        slot_req[e] <= engine_has[e] && !engine_open[e];
      end
    end
  end

  // staging buffers, written on core_clk
  logic [63:0] staging [N_LANES][64];
  int  slot_chunk [N_LANES][2];
  bit  slot_full  [N_LANES][2];
  int  write_row  [N_LANES];
  int  write_chunk[N_LANES];
  int  flushes    [N_LANES];
  logic [1:0] last_wr_ptr [N_LANES];

  function automatic logic [1:0] gray_next(logic [1:0] value);
    case (value)
      2'b00: return 2'b01;
      2'b01: return 2'b11;
      2'b11: return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < N_LANES; l++) begin
        if (wr_ptr[l] != last_wr_ptr[l] && wr_ptr[l] != gray_next(last_wr_ptr[l]) && !(wr_ptr[l] == 2'b00 && !fch_rst_core_n)) begin
          fail($sformatf("lane %0d write pointer %b after %b", l, wr_ptr[l], last_wr_ptr[l]));
        end
        last_wr_ptr[l] = wr_ptr[l];
        if (st_we[l]) begin
          int slot;
          int row;
          slot = st_waddr[l][5];
          row = st_waddr[l][4:0];
          staging[l][st_waddr[l]] = st_wdata[l];
          if (slot_full[l][slot]) begin
            fail($sformatf("lane %0d slot %0d written before it was read", l, slot));
          end
          if (row == 0) begin
            if (st_wdata[l] == FLUSH_TAG) begin
              if (write_row[l] != 1) fail($sformatf("lane %0d flush inside a chunk", l));
              flushes[l]++;
              slot_chunk[l][slot] = -1;
            end else begin
              int chunk;
              chunk = int'(st_wdata[l][31:0]);
              if (st_wdata[l] !== tag_word(chunk) || write_row[l] != chunk_count[chunk] + 1) begin
                fail($sformatf("lane %0d tag of chunk %0d after %0d rows", l, chunk, write_row[l] - 1));
              end
              if (write_row[l] > 1 && write_chunk[l] != chunk) begin
                fail($sformatf("lane %0d mixes chunks %0d and %0d", l, write_chunk[l], chunk));
              end
              if (chunk_staged[chunk] || chunk_lost[chunk]) begin
                fail($sformatf("chunk %0d staged twice or after it was lost", chunk));
              end
              chunk_staged[chunk] = 1'b1;
              slot_chunk[l][slot] = chunk;
            end
            slot_full[l][slot] = 1'b1;
            write_row[l] = 1;
          end else begin
            if (row != write_row[l]) begin
              fail($sformatf("lane %0d wrote row %0d, expected %0d", l, row, write_row[l]));
            end
            if (row == 1) begin
              write_chunk[l] = int'(st_wdata[l][63:32]);
            end
            if (st_wdata[l] !== data_word(write_chunk[l], row)) begin
              fail($sformatf("lane %0d row %0d holds a word of another chunk", l, row));
            end
            write_row[l]++;
          end
        end
      end
      if (!fch_rst_core_n) begin
        for (int l = 0; l < N_LANES; l++) begin
          write_row[l] = 1;
        end
      end
      cycle++;
    end
  end

  // lane read sides on fch_clk
  logic [1:0] wr_stage1 [N_LANES];
  logic [1:0] wr_stage2 [N_LANES];
  logic [1:0] rd_gray   [N_LANES];
  int  drain_wait [N_LANES];
  int  drain_max  [N_LANES];
  bit  ready_want [N_LANES];
  int  ready_delay[N_LANES];

  always @(posedge fch_clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (!fch_rst_n) begin
        wr_stage1[l] <= '0;
        wr_stage2[l] <= '0;
        rd_gray[l] = '0;
        drain_wait[l] = 0;
        ready_delay[l] = 40;
        lane_ready[l] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (slot_full[l][s] && slot_chunk[l][s] >= 0) chunk_discarded[slot_chunk[l][s]] = 1'b1;
          slot_full[l][s] = 1'b0;
        end
      end else begin
        wr_stage1[l] <= wr_ptr[l];
        wr_stage2[l] <= wr_stage1[l];
        if (ready_delay[l] > 0) begin
          ready_delay[l]--;
        end
        lane_ready[l] <= ready_want[l] && ready_delay[l] == 0;
        if (drain_wait[l] > 0) begin
          drain_wait[l]--;
        end else if (wr_stage2[l] != rd_gray[l]) begin
          int slot;
          slot = rd_gray[l][1] ^ rd_gray[l][0];
          if (!slot_full[l][slot]) begin
            fail($sformatf("lane %0d pointer moved before slot %0d was written", l, slot));
          end else if (slot_chunk[l][slot] >= 0) begin
            int chunk;
            chunk = slot_chunk[l][slot];
            if (staging[l][32 * slot] !== tag_word(chunk)) fail($sformatf("lane %0d read a bad tag", l));
            for (int i = 1; i <= chunk_count[chunk]; i++) begin
              if (staging[l][32 * slot + i] !== data_word(chunk, i)) fail($sformatf("lane %0d read a bad word of chunk %0d", l, chunk));
            end
            if (chunk_delivered[chunk]) fail($sformatf("chunk %0d delivered twice", chunk));
            chunk_delivered[chunk] = 1'b1;
          end
          slot_full[l][slot] = 1'b0;
          rd_gray[l] = gray_next(rd_gray[l]);
          drain_wait[l] = $urandom_range(0, drain_max[l]);
        end
      end
      rd_ptr[l] <= rd_gray[l];
    end
  end

  // a lane grants the first eligible engine after the one it granted last
  int last_granted [N_LANES];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < N_LANES; l++) begin
        if (dut.grant_lane[l]) begin
          int g;
          g = -1;
          for (int e = 0; e < N_ENGINES; e++) if (dut.pick[l][e]) g = e;
          for (int step = 1; step < N_ENGINES; step++) begin
            int e;
            e = (last_granted[l] + step) % N_ENGINES;
            if (e == g) break;
            if (dut.eligible[e]) fail($sformatf("lane %0d granted engine %0d over engine %0d", l, g, e));
          end
          last_granted[l] = g;
        end
      end
    end
  end

  task automatic all_engines(bit on, int odds);
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_on[e] = on;
      send_odds[e] = odds;
    end
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (guard < 20000) begin
      bit busy;
      busy = 1'b0;
      for (int e = 0; e < N_ENGINES; e++) busy |= engine_has[e] || engine_open[e];
      for (int l = 0; l < N_LANES; l++) busy |= slot_full[l][0] || slot_full[l][1];
      if (!busy) break;
      @(negedge clk);
      guard++;
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic fch_reset(int length);
    @(negedge fch_clk);
    fch_rst_n = 1'b0;
    repeat (length) @(negedge fch_clk);
    fch_rst_n = 1'b1;
  endtask

  task automatic flush(int expect_lanes);
    int earlier [N_LANES];
    for (int l = 0; l < N_LANES; l++) earlier[l] = flushes[l];
    flush_req = 1'b1;
    fork
      begin
        wait (flush_sent);
      end
      begin
        repeat (4000) @(negedge clk);
        fail("flush_sent never rose");
      end
    join_any
    disable fork;
    for (int l = 0; l < N_LANES; l++) begin
      if (flushes[l] - earlier[l] != int'(expect_lanes >> l & 1)) begin
        fail($sformatf("lane %0d took %0d flush records", l, flushes[l] - earlier[l]));
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    next_chunk = 0;
    lost_count = 0;
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_open[e] = 1'b0;
      engine_has[e] = 1'b0;
      engine_last[e] = -1;
      grants[e] = 0;
    end
    for (int l = 0; l < N_LANES; l++) begin
      ready_want[l] = 1'b1;
      drain_max[l] = 20;
      write_row[l] = 1;
      flushes[l] = 0;
      last_granted[l] = N_ENGINES - 1;
      last_wr_ptr[l] = '0;
      slot_full[l][0] = 1'b0;
      slot_full[l][1] = 1'b0;
    end
    all_engines(1'b0, 100);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    fch_rst_n = 1'b1;
    repeat (60) @(negedge clk);

    // every engine asking, words back to back and with gaps, lanes fast and slow
    all_engines(1'b1, 100);
    repeat (3000) @(negedge clk);
    all_engines(1'b1, 40);
    for (int l = 0; l < N_LANES; l++) drain_max[l] = 300;
    repeat (6000) @(negedge clk);
    for (int e = 0; e < N_ENGINES; e++) begin
      if (grants[e] < 20) fail($sformatf("engine %0d had only %0d grants", e, grants[e]));
    end

    // a lane that is not ready takes no slot
    ready_want[5] = 1'b0;
    repeat (100) @(negedge clk);
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (dut.grant_lane[5]) fail("lane 5 granted while not ready");
    end

    // flush with a lane out: the others take one record each and lane 5 none
    all_engines(1'b0, 100);
    for (int l = 0; l < N_LANES; l++) drain_max[l] = 20;
    wait_quiet();
    flush(8'hDF);
    // the lane comes back while the flush is asked for and takes its record then
    ready_want[5] = 1'b1;
    repeat (200) @(negedge clk);
    if (flushes[5] != 1) fail("lane 5 took no flush when it came back");
    flush_req = 1'b0;
    repeat (20) @(negedge clk);

    // lane reset in mid-traffic, at several phases of the chunks
    all_engines(1'b1, 60);
    for (int trial = 0; trial < 12; trial++) begin
      repeat ($urandom_range(200, 900)) @(negedge clk);
      fch_reset(8 + trial % 5);
    end
    repeat (2000) @(negedge clk);
    all_engines(1'b0, 100);
    wait_quiet();

    // lane reset during a flush: every lane takes the flush again once it is back
    flush(8'hFF);
    begin
      int earlier [N_LANES];
      fch_reset(8);
      for (int l = 0; l < N_LANES; l++) earlier[l] = flushes[l];
      repeat (600) @(negedge clk);
      for (int l = 0; l < N_LANES; l++) begin
        if (flushes[l] - earlier[l] != 1) fail($sformatf("lane %0d took %0d flush records after its reset", l, flushes[l] - earlier[l]));
      end
      if (!flush_sent) fail("flush_sent low after the lanes took the flush again");
    end
    flush_req = 1'b0;
    repeat (50) @(negedge clk);

    // every chunk that closed is delivered once, or was discarded with its lane, or lost
    begin
      int delivered;
      int lost_chunks;
      delivered = 0;
      lost_chunks = 0;
      for (int c = 0; c < next_chunk; c++) begin
        if (chunk_lost[c]) begin
          lost_chunks++;
          if (chunk_delivered[c]) fail($sformatf("lost chunk %0d was delivered", c));
        end else if (chunk_closed[c] && !chunk_delivered[c] && !chunk_discarded[c]) begin
          fail($sformatf("chunk %0d of engine %0d closed and never delivered", c, chunk_engine[c]));
        end
        delivered += int'(chunk_delivered[c]);
      end
      if (lost_chunks != lost_count) fail($sformatf("%0d lost pulses for %0d lost chunks", lost_count, lost_chunks));
      if (lost_count == 0) fail("no chunk was lost to a lane reset");
      $display("xbar: %0d chunks, %0d delivered, %0d lost, grants %0d %0d %0d %0d %0d %0d", next_chunk, delivered,
               lost_chunks, grants[0], grants[1], grants[2], grants[3], grants[4], grants[5]);
    end
    if (errors == 0) begin
      $display("XBAR PASS");
    end else begin
      $display("XBAR FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("XBAR FAIL: watchdog");
    $fatal(1);
  end

endmodule
