package vdc_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_COMMIT = 16'h008;
  localparam logic [15:0] REG_DUMP_BASE = 16'h010;
  localparam logic [15:0] REG_DUMP_BLOCKS = 16'h014;
  localparam logic [15:0] REG_BUDGET = 16'h018;
  localparam logic [15:0] REG_RESERVE = 16'h01C;
  localparam logic [15:0] REG_PAGE_WORDS = 16'h020;
  localparam logic [15:0] REG_TARGETS = 16'h024;
  localparam logic [15:0] REG_PAGE_BASE = 16'h028;
  localparam logic [15:0] REG_POLL = 16'h02C;
  localparam logic [15:0] REG_ENGINES = 16'h030;
  localparam logic [15:0] REG_STATE = 16'h040;
  localparam logic [15:0] REG_BLOCKS_STARTED = 16'h044;
  localparam logic [15:0] REG_BLOCKS_DONE = 16'h048;
  localparam logic [15:0] REG_BLOCKS_RAW = 16'h04C;
  localparam logic [15:0] REG_BLOCKS_ABANDONED = 16'h050;
  localparam logic [15:0] REG_CHUNKS_LOST = 16'h054;
  localparam logic [15:0] REG_CYCLES_LEFT = 16'h058;
  localparam logic [15:0] REG_LANE_STATUS = 16'h060;
  localparam logic [15:0] REG_LANE_FAIL_PAGE = 16'h080;

  localparam int LANES = 8;
  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_WORDS = 512;
  localparam int RATIO_LIMIT = 33751;
  localparam int MIN_ENGINES = 3;
  localparam int MAX_ENGINES = 6;

  // engine timing: a block's early bound is taken after group 959, its next request may be presented
  // 1221 cycles after its first history write, and the next first write comes 1280 cycles after it
  localparam int SOON_GROUP = 959;
  localparam int SOON_PRESENT = 1221;
  localparam int BLOCK_PERIOD = 1280;

  // block outcomes
  localparam int KIND_KEPT = 0;
  localparam int KIND_ABANDONED = 1;
  localparam int KIND_MARKED_RAW = 2;
  localparam int KIND_MISSING = -1;

  int errors = 0;
  bit verbose = 0;
  int checks = 0;

  // engines built, as the ENGINES reset value shows them
  int engine_count = 0;
  int unsigned engine_mask = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  function automatic void expect_eq(longint seen, longint wanted, string what);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
  endfunction

  function automatic void expect_true(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // case data, filled with $readmemh by the top
  logic [63:0] case_blocks [MAX_BLOCKS * BLOCK_WORDS];
  logic [63:0] case_expect [MAX_BLOCKS];
  logic [63:0] case_tokens [MAX_BLOCKS * BLOCK_WORDS];
  int case_count = 0;
  string case_name = "";

  // block address to case block; an address outside the map returns a pattern
  int address_map [int unsigned];

  function automatic logic [63:0] filler_word(int unsigned address, int word);
    return {address, 32'hD0D0_0000 | 32'(word)};
  endfunction

  function automatic logic [63:0] memory_word(int unsigned address, int word);
    if (address_map.exists(address))
      return case_blocks[address_map[address] * BLOCK_WORDS + word];
    return filler_word(address, word);
  endfunction

  function automatic int expect_kind(int case_block);
    return int'(case_expect[case_block][63:56]);
  endfunction

  function automatic int expect_tokens(int case_block);
    return int'(case_expect[case_block][47:32]);
  endfunction

  function automatic logic [31:0] expect_crc(int case_block);
    return case_expect[case_block][31:0];
  endfunction

  // crc-32 of ieee 802.3, reflected
  function automatic logic [31:0] crc32_words(ref logic [63:0] words [$], input int first);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int i = 0; i < 8; i++) begin
        crc = crc ^ 32'(words[first + w][8*i +: 8]);
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // bound U = E + R + ceil(R / 16) of a kept stream after a group, from its tokens: after group 1020
  // above 4088 the engine waits for the last accept, and after group 959 at most 4088 makes it soon free
  function automatic int bound_after(int case_block, int group);
    int total = expect_tokens(case_block);
    int position = 0;
    int spent = 0;
    int at = 0;
    int cursor = 0;
    int spent_at_cursor = 0;
    int x;
    int run;
    int rest;
    while (at < total && position < 4096) begin
      logic [7:0] first = case_tokens[case_block * BLOCK_WORDS + at / 8][8*(at%8) +: 8];
      if (first <= 8'h0F) begin
        at += 1 + int'(first) + 1;
        position += int'(first) + 1;
      end else begin
        if (position > 4 * group + 3)
          break;
        at += 2;
        position += int'(first[7:4]) + 3;
        cursor = position;
        spent_at_cursor = at;
      end
    end
    x = cursor > 4 * group + 4 ? cursor : 4 * group + 4;
    run = x - cursor;
    spent = spent_at_cursor + run + (run + 15) / 16;
    rest = 4096 - x;
    return spent + rest + (rest + 15) / 16;
  endfunction

  // confirmed pages, as the channel models record them
  class Page;
    int lane;
    int target;
    int unsigned index;
    int dump;
    int epoch;
    bit failed;
    realtime confirmed_at;
    realtime programmed_at;
    logic [63:0] words [$];
    realtime word_at [$];
  endclass

  Page pages [$];

  // attempt counters: dump index per lane (moves on at each confirmed flush) and core reset count
  int lane_dump [LANES];
  int epoch = 0;
  realtime epoch_since = 0;
  int fch_resets = 0;
  realtime fch_reset_since = 0;

  // settings and expectations of the channel models, by lane
  int page_words = 2048;
  int targets = 4;
  int poll_interval = 64;
  int poll_limit = 16;
  int program_cycles [LANES];
  int hold_busy_target [LANES];
  int hold_busy_after [LANES];
  int fail_target [LANES];
  int fail_program [LANES];
  bit fail_flush [LANES];
  bit reload_pending [LANES];
  bit reload_after_flush [LANES];
  bit lane_in_dump [LANES];
  int unsigned reload_base = 0;
  bit status_junk = 1;
  bit programs_held = 0;

  // end of the hold-up, 0 while none is set: the channels then take nothing more, and a page whose program has not
  // ended by then is lost
  realtime holdup_end = 0;
  realtime fch_cycle_time = 1.25;
  longint late_lane_cycles [LANES];
  realtime last_active_at [LANES];

  // what each channel model has seen
  int unsigned seen_failures [LANES];
  int unsigned seen_fail_word [LANES];
  bit [14:0] seen_retired [LANES];
  int unchecked_programs [LANES];
  int stale_fail_reads [LANES];
  int held_busy_reads [LANES];
  longint idle_cycles [LANES];
  longint data_cycles [LANES];
  int unsigned highest_page = 0;
  bit any_page = 0;

  // a lane with every target retired writes nothing more, not even its flush record
  function automatic bit all_retired(int lane);
    bit [14:0] used = 15'((1 << (targets == 0 ? 1 : targets)) - 1);
    return (seen_retired[lane] & used) == used;
  endfunction

  // memory controller settings and its record of requests
  int mc_ready_mode = 0;
  int mc_latency = 1;
  int mc_stall_percent = 0;
  int mc_gap_beat = -1;
  int mc_gap_cycles = 0;
  int mc_ready_hold = 0;
  longint mc_ready_low = 0;
  longint core_cycle = 0;
  longint beats_taken = 0;
  bit mc_inject = 0;

  class Request;
    int unsigned address;
    longint presented;
    longint accepted;
    longint first_beat = -1;
    longint last_beat = -1;
    realtime seen_at;
    realtime first_beat_at;
    int epoch;
  endclass

  int mc_outstanding = 0;
  int mc_beat = 0;

  Request requests [$];

  // a parsed chunk record
  class Chunk;
    int lane;
    int unsigned block;
    int sequence_number;
    int count;
    bit first;
    bit last;
    bit abandon;
    bit raw;
    bit flush;
    int engine;
    int epoch;
    bit damaged;
    realtime written_at;
    realtime pins_at;
    logic [63:0] data [$];
  endclass

  class Stream;
    Chunk chunks [$];
  endclass

  // outcome of one block after recovery
  class Outcome;
    int kind = KIND_MISSING;
    int copies = 0;
    bit damaged = 0;
    int abandoned_bytes = 0;
    int tokens = 0;
    int engine = -1;
    realtime finished_by = 0;
    realtime ended_at = 0;
  endclass

  // recovery: pages to chunk records, streams by block and kind, each stream checked
  class Recovery;

    static function int words_for_tokens(int count);
      return (count + 7) / 8;
    endfunction

    // parse one page into chunk records; every later word of a padded page must be zero
    static function void parse_page(Page page, ref Chunk found [$], input int page_words_expected);
      int at = 0;
      int size = page.words.size();
      if (size != page_words_expected)
        fail($sformatf("lane %0d page 0x%0h holds %0d words, expected %0d", page.lane, page.index, size, page_words_expected));
      while (at < size) begin
        logic [63:0] tag = page.words[at];
        Chunk chunk;
        if (tag == 64'd0) begin
          for (int rest = at; rest < size; rest++)
            if (page.words[rest] != 64'd0) begin
              fail($sformatf("lane %0d page 0x%0h word %0d is not zero after the padding started", page.lane, page.index, rest));
              break;
            end
          break;
        end
        if (tag[63:60] != 4'hA || tag[47:45] != 3'd0 || tag[55:53] != 3'd0) begin
          fail($sformatf("lane %0d page 0x%0h word %0d is no chunk tag: %016h", page.lane, page.index, at, tag));
          break;
        end
        chunk = new;
        chunk.lane = page.lane;
        chunk.block = tag[31:0];
        chunk.sequence_number = int'(tag[39:32]);
        chunk.count = int'(tag[44:40]);
        chunk.first = tag[48];
        chunk.last = tag[49];
        chunk.abandon = tag[50];
        chunk.raw = tag[51];
        chunk.flush = tag[52];
        chunk.engine = int'(tag[59:56]);
        chunk.epoch = page.epoch;
        chunk.damaged = page.failed;
        chunk.written_at = page.confirmed_at;
        chunk.pins_at = page.word_at.size() > at + chunk.count ? page.word_at[at + chunk.count] : page.confirmed_at;
        if (at + 1 + chunk.count > size) begin
          fail($sformatf("lane %0d page 0x%0h: record at word %0d crosses the page", page.lane, page.index, at));
          break;
        end
        for (int i = 0; i < chunk.count; i++)
          chunk.data.push_back(page.words[at + 1 + i]);
        if (chunk.flush && (chunk.count != 0 || chunk.engine != 15 || chunk.block != 0 || chunk.sequence_number != 0
                            || chunk.first || chunk.last || chunk.abandon || chunk.raw))
          fail($sformatf("lane %0d page 0x%0h: malformed flush tag %016h", page.lane, page.index, tag));
        found.push_back(chunk);
        at += 1 + chunk.count;
      end
    endfunction

    // decode a token stream into 4096 bytes; returns the bytes taken, or -1
    static function int decode_tokens(ref logic [63:0] stream [$], input int first_word, input int total,
                                         ref logic [7:0] bytes [4096], input string what);
      int at = 0;
      int out = 0;
      while (out < 4096) begin
        logic [7:0] head;
        if (at >= total) begin
          fail($sformatf("%s: tokens end after %0d bytes with %0d of 4096 bytes decoded", what, at, out));
          return -1;
        end
        head = stream[first_word + at / 8][8*(at%8) +: 8];
        if (head <= 8'h0F) begin
          int n = int'(head) + 1;
          if (out + n > 4096 || at + 1 + n > total) begin
            fail($sformatf("%s: literal run at token byte %0d overruns", what, at));
            return -1;
          end
          for (int i = 0; i < n; i++) begin
            int where = at + 1 + i;
            bytes[out + i] = stream[first_word + where / 8][8*(where%8) +: 8];
          end
          at += 1 + n;
          out += n;
        end else if (head <= 8'hDF) begin
          int length = int'(head[7:4]) + 3;
          int distance;
          logic [7:0] low;
          if (at + 2 > total) begin
            fail($sformatf("%s: match at token byte %0d is cut", what, at));
            return -1;
          end
          low = stream[first_word + (at + 1) / 8][8*((at+1)%8) +: 8];
          distance = {head[3:0], low};
          if (distance == 0 || distance > out || out + length > 4096) begin
            fail($sformatf("%s: match at token byte %0d has distance %0d length %0d at output %0d", what, at, distance, length, out));
            return -1;
          end
          for (int i = 0; i < length; i++)
            bytes[out + i] = bytes[out + i - distance];
          at += 2;
          out += length;
        end else begin
          fail($sformatf("%s: token byte %0d is 0x%02h, which is never produced", what, at, head));
          return -1;
        end
      end
      return at;
    endfunction

    static function logic [31:0] crc32_bytes(ref logic [7:0] bytes [4096]);
      logic [31:0] crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 4096; i++) begin
        crc = crc ^ 32'(bytes[i]);
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      return ~crc;
    endfunction

    // gather a stream's words if its chunks run from FIRST to LAST without a gap
    static function bit assemble(Stream stream, ref logic [63:0] words [$], output bit has_abandon, output bit has_damage,
                                    input string what);
      Chunk ordered [$];
      int next = 0;
      bit complete = 0;
      has_abandon = 0;
      has_damage = 0;
      words.delete();
      ordered = stream.chunks;
      ordered.sort(c) with (c.sequence_number);
      foreach (ordered[i]) begin
        has_abandon |= ordered[i].abandon;
        has_damage |= ordered[i].damaged;
        if (i > 0 && ordered[i].sequence_number == ordered[i-1].sequence_number)
          fail($sformatf("%s: chunk %0d written twice", what, ordered[i].sequence_number));
        if (ordered[i].first != (ordered[i].sequence_number == 0))
          fail($sformatf("%s: FIRST is %0d on chunk %0d", what, ordered[i].first, ordered[i].sequence_number));
        if (ordered[i].last && i != ordered.size() - 1)
          fail($sformatf("%s: LAST on chunk %0d before chunk %0d", what, ordered[i].sequence_number, ordered[i+1].sequence_number));
        if (ordered[i].abandon && i != ordered.size() - 1)
          fail($sformatf("%s: ABANDON on chunk %0d before chunk %0d", what, ordered[i].sequence_number, ordered[i+1].sequence_number));
        if (ordered[i].abandon && ordered[i].last)
          fail($sformatf("%s: LAST on the abandon chunk", what));
        if (ordered[i].engine != ordered[0].engine)
          fail($sformatf("%s: chunk %0d from engine %0d, chunk %0d from engine %0d", what, ordered[0].sequence_number,
                         ordered[0].engine, ordered[i].sequence_number, ordered[i].engine));
      end
      foreach (ordered[i]) begin
        if (ordered[i].damaged || ordered[i].sequence_number != next)
          break;
        foreach (ordered[i].data[j])
          words.push_back(ordered[i].data[j]);
        next++;
        if (ordered[i].last || ordered[i].abandon) begin
          complete = 1;
          break;
        end
      end
      return complete;
    endfunction

    // check a kept compressed stream against the reference model and the data sent
    static function void check_compressed(ref logic [63:0] words [$], input int unsigned block, input int case_block, input string what);
      int total;
      int taken;
      logic [7:0] bytes [4096];
      logic [63:0] header;
      logic [63:0] trailer;
      logic [63:0] expected [$];
      if (words.size() < 3) begin
        fail($sformatf("%s: compressed stream of %0d words", what, words.size()));
        return;
      end
      header = words[0];
      trailer = words[words.size() - 1];
      total = int'(trailer[15:0]);
      checks++;
      if (header[7:0] != 8'h01 || header[31:8] != 24'd0 || header[63:32] != block)
        fail($sformatf("%s: compressed header %016h", what, header));
      if (trailer[31:16] != 16'd0)
        fail($sformatf("%s: trailer %016h has bits 31:16 set", what, trailer));
      if (words.size() != 2 + words_for_tokens(total))
        fail($sformatf("%s: %0d words for T = %0d", what, words.size(), total));
      if (expect_kind(case_block) != 0)
        fail($sformatf("%s: kept compressed, the reference model abandons it", what));
      expect_eq(total, expect_tokens(case_block), {what, ": token byte count T"});
      expect_eq(trailer[63:32], expect_crc(case_block), {what, ": trailer CRC against the reference model"});
      for (int i = 0; i < words_for_tokens(total) && i + 1 < words.size() - 1; i++)
        if (words[1 + i] !== case_tokens[case_block * BLOCK_WORDS + i]) begin
          fail($sformatf("%s: token word %0d is %016h, the reference model has %016h", what, i, words[1 + i],
                         case_tokens[case_block * BLOCK_WORDS + i]));
          break;
        end
      for (int at = total; at < 8 * words_for_tokens(total); at++)
        if (words[1 + at / 8][8*(at%8) +: 8] != 8'd0)
          fail($sformatf("%s: pad byte %0d of the last token word is not zero", what, at));
      taken = decode_tokens(words, 1, total, bytes, what);
      if (taken < 0)
        return;
      if (taken != total)
        fail($sformatf("%s: 4096 bytes decoded from %0d of %0d token bytes", what, taken, total));
      for (int i = 0; i < 4096; i++)
        if (bytes[i] != case_blocks[case_block * BLOCK_WORDS + i / 8][8*(i%8) +: 8]) begin
          fail($sformatf("%s: decoded byte %0d is 0x%02h, 0x%02h was sent", what, i, bytes[i],
                         case_blocks[case_block * BLOCK_WORDS + i / 8][8*(i%8) +: 8]));
          break;
        end
      expect_eq(crc32_bytes(bytes), trailer[63:32], {what, ": CRC-32 of the decoded block against its trailer"});
    endfunction

    static function void check_raw(ref logic [63:0] words [$], input int unsigned block, input int unsigned address,
                                      input string what);
      logic [7:0] bytes [4096];
      logic [63:0] header;
      logic [63:0] trailer;
      checks++;
      if (words.size() != BLOCK_WORDS + 2) begin
        fail($sformatf("%s: raw stream of %0d words", what, words.size()));
        return;
      end
      header = words[0];
      trailer = words[BLOCK_WORDS + 1];
      if (header[7:0] != 8'h02 || header[31:8] != 24'd0 || header[63:32] != block)
        fail($sformatf("%s: raw header %016h", what, header));
      if (trailer[15:0] != 16'd4096 || trailer[31:16] != 16'd0)
        fail($sformatf("%s: raw trailer %016h", what, trailer));
      for (int w = 0; w < BLOCK_WORDS; w++)
        if (words[1 + w] !== memory_word(address, w)) begin
          fail($sformatf("%s: raw word %0d is %016h, %016h was sent", what, w, words[1 + w], memory_word(address, w)));
          break;
        end
      for (int i = 0; i < 4096; i++)
        bytes[i] = words[1 + i / 8][8*(i%8) +: 8];
      expect_eq(trailer[63:32], crc32_bytes(bytes), {what, ": raw trailer CRC-32"});
      if (address_map.exists(address))
        expect_eq(trailer[63:32], expect_crc(address_map[address]), {what, ": raw trailer CRC against the reference model"});
    endfunction

    // an abandoned stream is the header and the whole token words made before the abandoning group
    static function void check_abandoned(ref logic [63:0] words [$], input int unsigned block, input int case_block, input string what);
      int whole = expect_tokens(case_block) / 8;
      checks++;
      if (words.size() < 1 || words[0][7:0] != 8'h01 || words[0][31:8] != 24'd0 || words[0][63:32] != block) begin
        fail($sformatf("%s: abandoned stream has no compressed header", what));
        return;
      end
      if (expect_kind(case_block) != 1) begin
        fail($sformatf("%s: abandoned, the reference model keeps it with T = %0d", what, expect_tokens(case_block)));
        return;
      end
      if (words.size() != 1 + whole)
        fail($sformatf("%s: abandoned stream of %0d words, the reference model sends the header and %0d token words", what,
                       words.size(), whole));
      for (int i = 1; i < words.size() && i <= whole; i++)
        if (words[i] !== case_tokens[case_block * BLOCK_WORDS + i - 1]) begin
          fail($sformatf("%s: abandoned token word %0d differs from the reference model", what, i - 1));
          break;
        end
    endfunction

    // recover one dump: every block of it from a complete copy, with every copy checked
    static function void recover(input int dump, input int unsigned base, input int blocks, input int words_per_page,
                                    input int unsigned engines, ref Outcome outcomes [$], output int missing_chunks);
      Chunk chunks [$];
      Stream streams [longint];
      int flushes [LANES];
      int damaged_blocks [int unsigned];
      missing_chunks = 0;
      outcomes.delete();
      for (int k = 0; k < blocks; k++) begin
        Outcome outcome = new;
        outcomes.push_back(outcome);
      end
      foreach (flushes[l])
        flushes[l] = 0;

      // records of every page of the dump, failed ones marked
      foreach (pages[i]) begin
        Chunk found [$];
        if (pages[i].dump != dump)
          continue;
        if (holdup_end > 0 && pages[i].programmed_at > holdup_end)
          continue;
        parse_page(pages[i], found, words_per_page);
      if (verbose)
        foreach (found[j])
          $display("  page lane %0d target %0d index 0x%0h epoch %0d: block %0d seq %0d count %0d flags %b%b%b%b%b", pages[i].lane,
                   pages[i].target, pages[i].index, pages[i].epoch, found[j].block, found[j].sequence_number, found[j].count,
                   found[j].flush, found[j].raw, found[j].abandon, found[j].last, found[j].first);
        foreach (found[j]) begin
          longint key;
          if (found[j].flush) begin
            flushes[found[j].lane]++;
            continue;
          end
          if (found[j].block >= blocks) begin
            fail($sformatf("dump %0d: chunk of block %0d, beyond the %0d blocks of the dump", dump, found[j].block, blocks));
            continue;
          end
          if (found[j].engine >= MAX_ENGINES || !engines[found[j].engine])
            fail($sformatf("dump %0d block %0d: chunk from engine %0d, which ENGINES 0x%0h does not enable", dump,
                           found[j].block, found[j].engine, engines));
          if (found[j].damaged)
            outcomes[found[j].block].damaged = 1;
          key = (longint'(found[j].epoch) << 40) | (longint'(found[j].raw) << 32) | longint'(found[j].block);
          if (!streams.exists(key))
            streams[key] = new;
          streams[key].chunks.push_back(found[j]);
        end
      end
      foreach (flushes[l])
        if (flushes[l] != (all_retired(l) ? 0 : 1))
          fail($sformatf("dump %0d: lane %0d holds %0d flush records", dump, l, flushes[l]));

      // one outcome per block, taken from its latest complete copy
      for (int e = 0; e <= epoch; e++) begin
        for (int k = 0; k < blocks; k++) begin
          longint compressed_key = (longint'(e) << 40) | longint'(k);
          longint raw_key = compressed_key | (longint'(1) << 32);
          int unsigned address = base + k;
          int case_block = address_map.exists(address) ? address_map[address] : -1;
          string what = $sformatf("dump %0d attempt %0d block %0d", dump, e, k);
          logic [63:0] words [$];
          bit abandon = 0;
          bit damage;
          bit compressed_complete = 0;
          bit raw_complete = 0;
          bit raw_abandon;
          int kind = KIND_MISSING;
          Stream compressed = null;
          Stream raw = null;
          if (streams.exists(compressed_key))
            compressed = streams[compressed_key];
          if (streams.exists(raw_key))
            raw = streams[raw_key];
          if (compressed == null && raw == null)
            continue;
          if (compressed != null) begin
            compressed_complete = assemble(compressed, words, abandon, damage, what);
            if (abandon) begin
              int bytes = 0;
              foreach (compressed.chunks[c])
                bytes += 8 * compressed.chunks[c].count;
              outcomes[k].abandoned_bytes = bytes;
              if (case_block >= 0 && compressed_complete)
                check_abandoned(words, k, case_block, what);
            end else if (compressed_complete) begin
              if (case_block >= 0)
                check_compressed(words, k, case_block, what);
              else
                fail($sformatf("%s: compressed stream of an address outside the test data", what));
              kind = KIND_KEPT;
              outcomes[k].tokens = int'(words[words.size() - 1][15:0]);
              outcomes[k].engine = compressed.chunks[0].engine;
              outcomes[k].finished_by = last_written(compressed);
              outcomes[k].ended_at = last_on_pins(compressed);
            end
          end
          if (raw != null) begin
            raw_complete = assemble(raw, words, raw_abandon, damage, what);
            if (raw_abandon)
              fail($sformatf("%s: ABANDON on a raw stream", what));
            if (kind == KIND_KEPT)
              fail($sformatf("%s: a raw stream besides a kept compressed stream", what));
            else if (raw_complete) begin
              check_raw(words, k, address, what);
              // a compressed stream that lost its abandon chunk still leaves the raw copy
              kind = compressed != null ? KIND_ABANDONED : KIND_MARKED_RAW;
              if (compressed != null && compressed.chunks[0].engine != raw.chunks[0].engine)
                fail($sformatf("%s: abandoned on engine %0d, sent raw from engine %0d", what, compressed.chunks[0].engine,
                               raw.chunks[0].engine));
              outcomes[k].engine = raw.chunks[0].engine;
              outcomes[k].finished_by = last_written(raw);
              outcomes[k].ended_at = last_on_pins(raw);
            end
          end
          if (kind == KIND_MISSING) begin
            if (compressed != null)
              missing_chunks += gaps(compressed);
            if (raw != null)
              missing_chunks += gaps(raw);
            continue;
          end
          outcomes[k].kind = kind;
          outcomes[k].copies++;
        end
      end
    endfunction

    static function realtime last_written(Stream stream);
      realtime latest = 0;
      foreach (stream.chunks[c])
        if (stream.chunks[c].last && stream.chunks[c].written_at > latest)
          latest = stream.chunks[c].written_at;
      return latest;
    endfunction

    // the time at which the last word of the stream's LAST chunk was sampled at the lane pins
    static function realtime last_on_pins(Stream stream);
      realtime latest = 0;
      foreach (stream.chunks[c])
        if (stream.chunks[c].last && stream.chunks[c].pins_at > latest)
          latest = stream.chunks[c].pins_at;
      return latest;
    endfunction

    static function int gaps(Stream stream);
      int highest = -1;
      bit seen [256];
      bit ended = 0;
      int count = 0;
      foreach (seen[i])
        seen[i] = 0;
      foreach (stream.chunks[c]) begin
        seen[stream.chunks[c].sequence_number] = 1;
        if (stream.chunks[c].sequence_number > highest)
          highest = stream.chunks[c].sequence_number;
        ended |= stream.chunks[c].last | stream.chunks[c].abandon;
      end
      for (int i = 0; i <= highest; i++)
        if (!seen[i])
          count++;
      return count + (ended ? 0 : 1);
    endfunction

  endclass

endpackage
