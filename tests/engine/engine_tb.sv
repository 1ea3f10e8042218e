`timescale 1ns/1ps

module engine_tb;

  localparam int ID            = 5;
  localparam int MAX_BLOCKS    = 64;
  localparam int MAX_WORDS     = 2 * MAX_BLOCKS * 514;
  localparam int BLOCK_BASE    = 32'h3C000000;
  localparam int EARLY         = 1280;
  localparam int CHUNK_TIMEOUT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bus_valid = 1'b0;
  logic [2:0]   bus_engine = '0;
  logic [127:0] bus_data = '0;
  logic         rsv_valid = 1'b0;
  logic [31:0]  rsv_block = '0;
  logic         rsv_raw = 1'b0;
  logic         free;
  logic         soon;
  logic         open;
  logic         idle;
  logic         done_valid;
  logic [1:0]   done_kind;
  logic [13:0]  done_bytes;
  logic         slot_req;
  logic         grant = 1'b0;
  logic         wr_valid;
  logic         wr_tag;
  logic [63:0]  wr_data;
  logic         lost = 1'b0;
  logic         lost_pulse;

  vdc_engine #(.ID(ID)) dut (.*);

  // settings
  string       case_name;
  int          gaps;
  int          stall;
  int          lost_rate;
  int          raw_every;
  int          delay;
  int          latency;
  bit          ahead;
  int          limit;
  int          seed;
  real         period_ns;

  // case data written by the reference model
  logic [63:0] block_words [MAX_BLOCKS*512];
  logic [63:0] expect_words [MAX_BLOCKS];
  logic [63:0] token_words [MAX_BLOCKS*512];
  int          blocks;

  // expected streams in the order the engine sends them
  logic [63:0] stream_word [MAX_WORDS];
  int          stream_start [2*MAX_BLOCKS];
  int          stream_size [2*MAX_BLOCKS];
  int          stream_block_index [2*MAX_BLOCKS];
  bit          stream_raw [2*MAX_BLOCKS];
  bit          stream_abandoned [2*MAX_BLOCKS];
  int          streams;
  int          words_total;

  // expected results per block
  bit          block_raw [MAX_BLOCKS];
  bit          block_kept [MAX_BLOCKS];
  bit          block_early [MAX_BLOCKS];
  bit          block_soon [MAX_BLOCKS];
  int          block_length [MAX_BLOCKS];
  int          block_bound [MAX_BLOCKS];
  int          expect_kind [MAX_BLOCKS];
  int          expect_bytes [MAX_BLOCKS];

  // measurements
  longint      now;
  longint      first_beat [MAX_BLOCKS];
  longint      free_at [MAX_BLOCKS];
  int          loaded;
  int          beat_count;
  int          waiting_free;
  int          reserved_ahead;
  int          errors;
  int          dones;
  int          chunks;
  int          chunk_words;
  int          lost_chunks;
  int          lost_pulses;
  int          lost_sent;
  int          decoded;
  bit          driver_done;

  // collector
  int          current;
  int          position;
  int          chunk_seq;
  int          chunk_count;

  function automatic logic [31:0] crc32(int b);
    logic [31:0] crc;
    logic [7:0]  octet;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 4096; i++) begin
      octet = block_words[b*512 + i/8][8*(i%8) +: 8];
      for (int k = 0; k < 8; k++) begin
        crc = (crc >> 1) ^ ((crc[0] ^ octet[k]) ? 32'hEDB88320 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] block_byte(int b, int i);
    return block_words[b*512 + i/8][8*(i%8) +: 8];
  endfunction

  function automatic logic [7:0] stream_byte(int s, int i);
    return stream_word[stream_start[s] + 1 + i/8][8*(i%8) +: 8];
  endfunction

  // bound from the token stream after a group g: the cursor and the token bytes follow from the last match
  // that starts at or below position 4g + 3
  function automatic int bound_of(int s, int length, int group);
    int index;
    int at;
    int cursor;
    int emitted;
    int run;
    int remaining;
    int first;
    index   = 0;
    at      = 0;
    cursor  = 0;
    emitted = 0;
    while (index < length) begin
      first = stream_byte(s, index);
      if (first < 16) begin
        index += first + 2;
        at    += first + 1;
      end else begin
        if (at > 4 * group + 3) begin
          break;
        end
        index  += 2;
        at     += (first >> 4) + 3;
        cursor  = at;
        emitted = index;
      end
    end
    run       = (cursor > 4 * group + 4 ? cursor : 4 * group + 4) - cursor;
    remaining = 4096 - (cursor > 4 * group + 4 ? cursor : 4 * group + 4);
    return emitted + run + (run + 15) / 16 + remaining + (remaining + 15) / 16;
  endfunction

  // own decoder: every kept stream must give back its block
  function automatic int decode_errors(int s, int b, int length);
    logic [7:0] out [4096];
    int         index;
    int         size;
    int         first;
    int         count;
    int         distance;
    int         bad;
    index = 0;
    size  = 0;
    bad   = 0;
    while ((index < length) && (bad == 0)) begin
      first = stream_byte(s, index);
      if (first < 16) begin
        count = first + 1;
        for (int k = 0; k < count; k++) begin
          if ((size < 4096) && (index + 1 + k < length)) begin
            out[size] = stream_byte(s, index + 1 + k);
          end
          size++;
        end
        index += count + 1;
      end else if (first < 224) begin
        count    = (first >> 4) + 3;
        distance = ((first & 15) << 8) | stream_byte(s, index + 1);
        if ((distance == 0) || (distance > size)) begin
          bad = 1;
        end
        for (int k = 0; (k < count) && (bad == 0); k++) begin
          if (size < 4096) begin
            out[size] = out[size - distance];
          end
          size++;
        end
        index += 2;
      end else begin
        bad = 1;
      end
    end
    if ((bad != 0) || (size != 4096)) begin
      return 1;
    end
    for (int i = 0; i < 4096; i++) begin
      if (out[i] != block_byte(b, i)) begin
        bad++;
      end
    end
    return bad;
  endfunction

  task automatic add_word(logic [63:0] word);
    stream_word[words_total] = word;
    words_total++;
    stream_size[streams]++;
  endtask

  task automatic open_stream(int b, bit raw, bit abandoned);
    stream_start[streams]       = words_total;
    stream_size[streams]        = 0;
    stream_block_index[streams] = b;
    stream_raw[streams]         = raw;
    stream_abandoned[streams]   = abandoned;
  endtask

  task automatic add_raw_stream(int b, logic [31:0] crc);
    open_stream(b, 1'b1, 1'b0);
    add_word({32'(BLOCK_BASE + b), 32'h02});
    for (int w = 0; w < 512; w++) begin
      add_word(block_words[b*512 + w]);
    end
    add_word({crc, 32'd4096});
    streams++;
  endtask

  task automatic build_expectation();
    logic [31:0] crc;
    int          kind;
    int          sent;
    int          count;
    streams     = 0;
    words_total = 0;
    for (int b = 0; b < blocks; b++) begin
      kind = int'(expect_words[b][63:56]);
      sent = int'(expect_words[b][47:32]);
      crc  = expect_words[b][31:0];
      if (crc != crc32(b)) begin
        $display("ERROR: case CRC of block %0d is %08x, the bench computes %08x", b, crc, crc32(b));
        errors++;
      end
      block_raw[b]    = (raw_every > 0) && (b % raw_every == raw_every - 1);
      block_kept[b]   = !block_raw[b] && (kind == 0);
      block_early[b]  = 1'b0;
      block_soon[b]   = 1'b0;
      block_length[b] = sent;
      if (block_raw[b]) begin
        add_raw_stream(b, crc);
        expect_kind[b]  = 2;
        expect_bytes[b] = 4112;
      end else begin
        count = (kind == 0) ? (sent + 7) / 8 : sent / 8;
        open_stream(b, 1'b0, kind != 0);
        add_word({32'(BLOCK_BASE + b), 32'h01});
        for (int w = 0; w < count; w++) begin
          add_word(token_words[b*512 + w]);
        end
        if (kind == 0) begin
          add_word({crc, 32'(sent)});
          block_bound[b]  = bound_of(streams, sent, 1020);
          block_soon[b]   = bound_of(streams, sent, 959) <= 4088;
          block_early[b]  = block_bound[b] <= 4088 || block_soon[b];
          expect_kind[b]  = 0;
          expect_bytes[b] = 8 * count + 16;
        end else begin
          expect_kind[b]  = 1;
          expect_bytes[b] = 8 * (count + 1) + 4112;
        end
        streams++;
        if (kind != 0) begin
          add_raw_stream(b, crc);
        end
      end
    end
  endtask

  // clock and reset
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6896;
    end
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  // block loads, as the distributor and the input bus present them
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("lost=%d", lost_rate)) begin
      lost_rate = 0;
    end
    if (!$value$plusargs("raw=%d", raw_every)) begin
      raw_every = 0;
    end
    if (!$value$plusargs("delay=%d", delay)) begin
      delay = 0;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 0;
    end
    ahead = $test$plusargs("ahead");
    if (!$value$plusargs("blocks=%d", limit)) begin
      limit = MAX_BLOCKS;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < MAX_BLOCKS; i++) begin
      expect_words[i] = '1;
    end
    $readmemh({"tests/cases/", case_name, "/blocks.hex"}, block_words);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_words);
    $readmemh({"tests/cases/", case_name, "/tokens.hex"}, token_words);
    blocks = 0;
    while ((blocks < MAX_BLOCKS) && (blocks < limit) && (expect_words[blocks] != '1)) begin
      blocks++;
    end
    if (blocks == 0) begin
      $display("BENCH FAIL: no blocks in case %s", case_name);
      $finish;
    end
    build_expectation();
    $display("case %s: %0d blocks, %0d streams, gaps %0d%%, stall %0d%%, lost %0d%%, raw every %0d, grant latency %0d",
             case_name, blocks, streams, gaps, stall, lost_rate, raw_every, latency);

    // inputs change at the falling edge, so that the engine samples them at the next rising edge
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // with +ahead the engine is reserved once it is soon free, and the beats follow its load gate by the
    // two cycles of the port's gate register and a bus stage
    for (int b = 0; b < blocks; b++) begin
      do begin
        @(negedge clk);
      end while (!(free || (ahead && soon)));
      @(negedge clk);
      reserved_ahead += int'(!free);
      rsv_valid = 1'b1;
      rsv_block = 32'(BLOCK_BASE + b);
      rsv_raw   = block_raw[b];
      @(negedge clk);
      rsv_valid = 1'b0;
      if ((free !== 1'b0) || (soon !== 1'b0)) begin
        $display("ERROR: free or soon did not fall in the cycle after rsv_valid, block %0d", b);
        errors++;
      end
      if (ahead) begin
        while (!open) begin
          @(negedge clk);
        end
      end
      repeat (2 + ((delay > 0) ? $urandom_range(delay) : 0)) @(negedge clk);
      for (int k = 0; k < 256; k++) begin
        while ((gaps > 0) && ($urandom_range(99) < gaps)) begin
          bus_valid  = 1'($urandom_range(1));
          bus_engine = 3'(ID + 1 + $urandom_range(6));
          bus_data   = {$urandom, $urandom, $urandom, $urandom};
          @(negedge clk);
        end
        bus_valid  = 1'b1;
        bus_engine = 3'(ID);
        bus_data   = {block_words[b*512 + 2*k + 1], block_words[b*512 + 2*k]};
        @(negedge clk);
      end
      bus_valid = 1'b0;
    end
    driver_done = 1'b1;
  end

  // load and free timing, and no control output unknown once reset has acted
  always @(posedge clk) begin
    now <= now + 1;
    if (rst_n && $isunknown({free, soon, open, idle, done_valid, slot_req, wr_valid, wr_tag, lost_pulse})) begin
      $display("ERROR: unknown control output at cycle %0d", now);
      errors++;
    end
    if (rst_n & bus_valid & (bus_engine == 3'(ID))) begin
      if (beat_count == 0) begin
        first_beat[loaded] = now;
        if (free !== 1'b0) begin
          $display("ERROR: free is high at the first beat of block %0d", loaded);
          errors++;
        end
      end
      beat_count++;
      if (beat_count == 256) begin
        beat_count   = 0;
        waiting_free = loaded + 1;
        loaded++;
      end
    end
    if ((waiting_free > 0) && (free === 1'b1)) begin
      free_at[waiting_free - 1] = now;
      waiting_free = 0;
    end
  end

  // block results
  always @(posedge clk) begin
    if (rst_n & done_valid) begin
      if (dones >= blocks) begin
        $display("ERROR: done report beyond the last block");
        errors++;
      end else if ((int'(done_kind) != expect_kind[dones])
                   || ((done_kind != 2'd2) && (int'(done_bytes) != expect_bytes[dones]))) begin
        $display("ERROR: block %0d done kind %0d bytes %0d, expected kind %0d bytes %0d", dones,
                 done_kind, done_bytes, expect_kind[dones], expect_bytes[dones]);
        errors++;
      end
      dones++;
    end
  end

  // slot grants, lost chunks and the chunk collector
  typedef enum int {OUT_IDLE, OUT_WAIT, OUT_OPEN, OUT_LOST} out_state_t;

  out_state_t out_state;
  int         wait_left;
  int         stall_left;
  int         age;
  int         lost_at;
  int         after_tag;

  task automatic check_word(logic [63:0] word);
    if (current >= streams) begin
      $display("ERROR: word %016x after the last stream", word);
      errors++;
    end else if (position >= stream_size[current]) begin
      $display("ERROR: stream %0d has more than %0d words", current, stream_size[current]);
      errors++;
    end else if (word !== stream_word[stream_start[current] + position]) begin
      $display("ERROR: stream %0d word %0d is %016x, expected %016x", current, position, word,
               stream_word[stream_start[current] + position]);
      errors++;
    end
    position++;
  endtask

  task automatic end_stream();
    int b;
    b = stream_block_index[current];
    if (!stream_raw[current] && !stream_abandoned[current]) begin
      if (decode_errors(current, b, block_length[b]) != 0) begin
        $display("ERROR: stream of block %0d does not decode to its block", b);
        errors++;
      end
      decoded++;
    end
    current++;
    position  = 0;
    chunk_seq = 0;
  endtask

  task automatic check_tag(logic [63:0] tag);
    bit at_end;
    bit ending;
    if (current >= streams) begin
      $display("ERROR: tag %016x after the last stream", tag);
      errors++;
      return;
    end
    at_end = position == stream_size[current];
    ending = stream_abandoned[current] ? tag[50] : at_end;
    if ((tag[63:60] != 4'hA) || (tag[59:56] != 4'(ID)) || (tag[55:52] != 4'h0) || (tag[47:45] != 3'd0)
        || (tag[31:0] != 32'(BLOCK_BASE + stream_block_index[current]))
        || (int'(tag[39:32]) != chunk_seq % 256) || (int'(tag[44:40]) != chunk_count)
        || (tag[48] != (chunk_seq == 0)) || (tag[51] != stream_raw[current])
        || (tag[49] != (at_end & !stream_abandoned[current]))
        || (tag[50] & !(at_end & stream_abandoned[current]))) begin
      $display("ERROR: stream %0d tag %016x, %0d words at word %0d of %0d, sequence %0d", current, tag,
               chunk_count, position, stream_size[current], chunk_seq);
      errors++;
    end
    chunks++;
    chunk_words += chunk_count;
    chunk_seq++;
    if (ending) begin
      end_stream();
    end
  endtask

  always @(posedge clk) begin
    grant <= 1'b0;
    lost  <= 1'b0;
    if (!rst_n) begin
      out_state <= OUT_IDLE;
    end else begin
      if (stall_left > 0) begin
        stall_left--;
      end else if ((stall > 0) && ($urandom_range(999) < stall)) begin
        stall_left = 50 + $urandom_range(450);
      end
      if (after_tag > 0) begin
        after_tag--;
        if (after_tag == 0) begin
          lost <= 1'b1;
          lost_sent++;
        end
      end
      case (out_state)
        OUT_IDLE: begin
          if (wr_valid) begin
            $display("ERROR: word without a grant");
            errors++;
          end
          if (slot_req && (stall_left == 0) && (after_tag == 0)) begin
            wait_left = latency + $urandom_range((stall > 0) ? 12 : 3);
            out_state <= OUT_WAIT;
          end
        end
        OUT_WAIT: begin
          if (wr_valid) begin
            $display("ERROR: word without a grant");
            errors++;
          end
          if (wait_left > 0) begin
            wait_left--;
          end else begin
            grant       <= 1'b1;
            age         = 0;
            chunk_count = 0;
            lost_at     = ((lost_rate > 0) && ($urandom_range(99) < lost_rate)) ? 1 + $urandom_range(40) : 0;
            out_state <= OUT_OPEN;
          end
        end
        OUT_OPEN: begin
          age++;
          if (age > CHUNK_TIMEOUT + 1) begin
            $display("ERROR: chunk open for more than %0d cycles", CHUNK_TIMEOUT);
            errors++;
          end
          if (wr_valid & wr_tag) begin
            check_tag(wr_data);
            out_state <= OUT_IDLE;
            if ((lost_rate > 0) && ($urandom_range(99) < lost_rate)) begin
              after_tag = 1 + $urandom_range(2);
            end
          end else begin
            if (wr_valid) begin
              chunk_count++;
              if (chunk_count > 31) begin
                $display("ERROR: chunk of more than 31 words");
                errors++;
              end
              check_word(wr_data);
            end
            if (age == lost_at) begin
              lost <= 1'b1;
              lost_sent++;
              out_state <= OUT_LOST;
            end
          end
        end
        default: begin
          if (wr_valid) begin
            $display("ERROR: word in the cycle of lost");
            errors++;
          end
          lost_chunks++;
          chunk_seq++;
          if ((position == stream_size[current]) && !stream_abandoned[current]) begin
            end_stream();
          end
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n & lost_pulse) begin
      lost_pulses++;
    end
  end

  // end of run and watchdog
  initial begin
    int   early_blocks;
    int   late_blocks;
    int   raw_blocks;
    int   abandoned_blocks;
    int   worst;
    wait (rst_n);
    fork
      begin
        wait (driver_done && (current == streams) && (dones == blocks));
        repeat (20) @(posedge clk);
      end
      begin
        repeat (5000 * MAX_BLOCKS) @(posedge clk);
        $display("ERROR: watchdog, stream %0d of %0d, %0d of %0d blocks done", current, streams, dones, blocks);
        errors++;
      end
    join_any
    disable fork;

    if (!idle || !free) begin
      $display("ERROR: engine not idle and free at the end (idle %b, free %b)", idle, free);
      errors++;
    end
    if (lost_pulses != lost_sent) begin
      $display("ERROR: %0d lost pulses for %0d chunks lost", lost_pulses, lost_sent);
      errors++;
    end

    early_blocks     = 0;
    late_blocks      = 0;
    raw_blocks       = 0;
    abandoned_blocks = 0;
    worst            = 0;
    for (int b = 0; b < blocks; b++) begin
      if (block_raw[b]) begin
        raw_blocks++;
      end else if (!block_kept[b]) begin
        abandoned_blocks++;
      end else if (ahead && block_soon[b] && (b + 1 < blocks)) begin
        // reserved ahead, the engine never shows free, and the next block starts 1280 cycles after this one
        early_blocks++;
        if (first_beat[b + 1] - first_beat[b] > longint'(worst)) begin
          worst = int'(first_beat[b + 1] - first_beat[b]);
        end
        if ((first_beat[b + 1] - first_beat[b] < EARLY)
            || ((gaps == 0) && (stall == 0) && (lost_rate == 0) && (delay == 0)
                && (first_beat[b + 1] - first_beat[b] != EARLY))) begin
          $display("ERROR: block %0d (T %0d) soon free, next block %0d cycles after its first history write",
                   b, block_length[b], first_beat[b + 1] - first_beat[b]);
          errors++;
        end
      end else if (block_early[b]) begin
        early_blocks++;
        if (free_at[b] - first_beat[b] > longint'(worst)) begin
          worst = int'(free_at[b] - first_beat[b]);
        end
        if ((gaps == 0) && (stall == 0) && (lost_rate == 0) && (free_at[b] - first_beat[b] != EARLY)) begin
          $display("ERROR: block %0d (T %0d, U %0d) free %0d cycles after its first history write",
                   b, block_length[b], block_bound[b], free_at[b] - first_beat[b]);
          errors++;
        end
      end else begin
        late_blocks++;
        $display("block %0d kept with T %0d and U %0d, free %0d cycles after its first history write",
                 b, block_length[b], block_bound[b], free_at[b] - first_beat[b]);
        if (free_at[b] - first_beat[b] <= EARLY) begin
          $display("ERROR: block %0d is free before its last accept although U > 4088", b);
          errors++;
        end
      end
    end
    for (int b = 0; b < blocks; b++) begin
      if (!block_kept[b]) begin
        $display("block %0d %s, free %0d cycles after its first history write", b,
                 block_raw[b] ? "marked raw" : "abandoned", free_at[b] - first_beat[b]);
      end
    end
    $display("blocks %0d: %0d kept early, %0d kept late, %0d abandoned, %0d marked raw", blocks,
             early_blocks, late_blocks, abandoned_blocks, raw_blocks);
    $display("longest occupancy of a block that passes the bound: %0d cycles, %0d blocks reserved ahead", worst,
             reserved_ahead);
    if (ahead && (reserved_ahead == 0)) begin
      $display("ERROR: no block reserved ahead of the engine's free");
      errors++;
    end
    $display("streams %0d, chunks %0d, lost %0d, decoded %0d, cycles %0d", streams, chunks, lost_chunks,
             decoded, now);
    if ((chunks > 0) && (streams > 0)) begin
      $display("chunk tags: %.2f a stream, %.1f data words a chunk", real'(chunks) / streams,
               real'(chunk_words) / chunks);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
