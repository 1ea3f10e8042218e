module vdc_engine_pack (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic            rec_valid,
  input  logic            rec_first,
  input  logic            rec_last,
  input  logic            rec_need_free,
  input  logic [6:0][7:0] rec_tokens,
  input  logic [2:0]      rec_count,
  input  logic            rec_pending,
  input  logic [1:0]      rec_place,
  input  logic [12:0]     rec_total,
  input  logic            rec_header,
  input  logic            rec_carry,
  input  logic            patch_valid,
  input  logic [3:0]      patch_value,
  input  logic [31:0]     block_number,
  input  logic [31:0]     block_crc,
  input  logic            raw_ready,
  output logic            raw_taken,
  output logic            kill,
  output logic            keep_free,
  output logic            hold,
  output logic            room,
  output logic            busy,
  output logic            raw_read,
  output logic [8:0]      raw_word,
  input  logic [63:0]     raw_even,
  input  logic [63:0]     raw_odd,
  output logic            head_valid,
  output logic            head_ready,
  output logic [63:0]     head_data,
  output logic            head_first,
  output logic            head_last,
  output logic            head_void,
  input  logic            pop,
  output logic            done_valid,
  output logic [1:0]      done_kind,
  output logic [13:0]     done_bytes
);

  // the fifo rides out a gap of about 12 cycles between chunks at the densest token rate
  localparam int         DEPTH    = 12;

  localparam logic [2:0] NORMAL   = 3'd0;
  localparam logic [2:0] FLUSH    = 3'd1;
  localparam logic [2:0] CLOSE    = 3'd2;
  localparam logic [2:0] RAW_HEAD = 3'd3;
  localparam logic [2:0] RAW_BODY = 3'd4;
  localparam logic [2:0] RAW_TAIL = 3'd5;

  logic [2:0]       state;
  logic [2:0]       state_next;
  logic [6:0][7:0]  acc;
  logic [2:0]       fill;
  logic             pend_valid;
  logic             pend_queued;
  logic [3:0]       pend_entry;
  logic [3:0]       pend_span;
  logic [2:0]       pend_byte;
  logic [8:0]       pend_words;
  logic             streaming;
  logic             abandoned;
  logic [31:0]      stream_crc;
  logic [8:0]       token_words;
  logic [8:0]       kept_words;
  logic [12:0]      length;
  logic [9:0]       raw_count;
  logic             raw_inflight;
  logic             raw_bank;
  logic [10:0]      done_words;

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0] fifo_first;
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_void;
  logic [DEPTH-1:0] fifo_ready;
  logic [DEPTH-1:0][3:0] fifo_patch;
  logic [DEPTH-1:0][2:0] fifo_patch_at;
  logic [3:0]       wr_ptr;
  logic [3:0]       rd_ptr;
  logic [3:0]       flag_ptr;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [3:0]       count_up;
  logic [3:0]       count_down;
  logic [3:0]       count_back;
  logic             full_next;
  logic [63:0]      head_word;
  logic [3:0]       head_patch;
  logic [2:0]       head_patch_at;

  logic             consume;
  logic             abandon;
  logic             proceed;
  logic             rewind;
  logic [3:0]       rewind_count;
  logic             space;
  logic             patch_acc;
  logic             patch_fifo;
  logic [7:0]       patch_byte;
  logic [6:0][7:0]  acc_patched;
  logic [6:0][7:0]  tokens_used;
  logic [14:0][7:0] merged;
  logic [3:0]       total;
  logic             spill;
  logic [3:0]       place;
  logic             raw_start;

  logic             push;
  logic [63:0]      push_data;
  logic             push_first;
  logic             push_last;
  logic             push_void;
  logic             push_ready;

  // abandon test of the record's group, ahead of its tokens: total + header - 2 * carry > 4088
  assign consume = advance & rec_valid;
  assign abandon = rec_total > (13'd4088 + {11'd0, rec_carry, 1'b0} - {12'd0, rec_header});
  assign kill    = consume & abandon;
  assign proceed = consume & !abandon;

  // an abandoned stream keeps only the words below its open token, which cannot have left
  // the fifo because the word holding that token's header is not ready
  assign rewind       = kill & pend_valid & pend_queued;
  assign rewind_count = pend_span;

  assign space     = count != 4'(DEPTH);
  assign raw_start = (state == NORMAL) & !streaming & raw_ready;
  assign raw_taken = raw_start;
  assign keep_free = proceed & rec_last & rec_need_free;

  // appending the record to the open word
  assign patch_byte = {4'h0, patch_value};
  assign patch_acc  = proceed & patch_valid & !pend_queued;
  assign patch_fifo = proceed & patch_valid & pend_queued;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      acc_patched[i] = (patch_acc & (pend_byte == 3'(i))) ? patch_byte : acc[i];
      tokens_used[i] = (3'(i) < rec_count) ? rec_tokens[i] : 8'h00;
    end
  end

  // bytes past the fill are held at zero, which also pads the flushed word
  assign merged = {64'd0, acc_patched} | ({64'd0, tokens_used} << {fill, 3'b000});
  assign total  = {1'b0, fill} + {1'b0, rec_count};
  assign spill  = rec_count > ~fill;
  assign place  = {1'b0, fill} + {2'b00, rec_place};

  // fifo pushes
  always_comb begin
    push       = 1'b0;
    push_data  = merged[7:0];
    push_first = 1'b0;
    push_last  = 1'b0;
    push_void  = 1'b0;
    push_ready = 1'b1;
    case (state)
      NORMAL: begin
        if (proceed & rec_first) begin
          push       = 1'b1;
          push_data  = {block_number, 24'h000000, 8'h01};
          push_first = 1'b1;
        end else if (proceed & spill) begin
          push       = 1'b1;
          push_ready = !(pend_valid & !pend_queued & !patch_valid) & !(rec_pending & (place < 4'd8));
        end
      end
      FLUSH: begin
        push      = space & (fill != 3'd0);
        push_data = {8'h00, acc};
      end
      CLOSE: begin
        push      = space;
        push_data = abandoned ? 64'd0 : {stream_crc, 19'd0, length};
        push_last = !abandoned;
        push_void = abandoned;
      end
      // no block is reserved while a raw stream is due, so the block number still holds
      RAW_HEAD: begin
        push       = space;
        push_data  = {block_number, 24'h000000, 8'h02};
        push_first = 1'b1;
      end
      RAW_BODY: begin
        push      = raw_inflight;
        push_data = raw_bank ? raw_odd : raw_even;
      end
      default: begin
        push      = space;
        push_data = {stream_crc, 16'd0, 16'd4096};
        push_last = 1'b1;
      end
    endcase
  end

  // raw stream from copy A, one word a cycle while the fifo has room for it
  assign raw_read = (state == RAW_BODY) & !raw_count[9] & (count + {3'd0, raw_inflight} < 4'(DEPTH));
  assign raw_word = raw_count[8:0];

  always_comb begin
    state_next = state;
    case (state)
      NORMAL: begin
        if (kill) begin
          state_next = CLOSE;
        end else if (proceed & rec_last) begin
          state_next = FLUSH;
        end else if (raw_start) begin
          state_next = RAW_HEAD;
        end
      end
      FLUSH: begin
        if (space) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (space) begin
          state_next = abandoned ? RAW_HEAD : NORMAL;
        end
      end
      RAW_HEAD: begin
        if (space) begin
          state_next = RAW_BODY;
        end
      end
      RAW_BODY: begin
        if (raw_count[9] & !raw_inflight) begin
          state_next = RAW_TAIL;
        end
      end
      default: begin
        if (space) begin
          state_next = NORMAL;
        end
      end
    endcase
  end

  // the sums are formed from flops, and push and pop, which come late, pick one. a rewind comes
  // with a kill, so it has no push.
  assign count_up   = count + 4'd1;
  assign count_down = count - 4'd1;
  assign count_back = count - rewind_count - {3'd0, pop};

  always_comb begin
    if (rewind) begin
      count_next = count_back;
    end else if (push & !pop) begin
      count_next = count_up;
    end else if (pop & !push) begin
      count_next = count_down;
    end else begin
      count_next = count;
    end
  end

  // a rewind comes with a kill, which holds through CLOSE anyway, so the full test leaves it out
  assign full_next = (count + {3'd0, push} - {3'd0, pop}) == 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NORMAL;
      hold  <= 1'b0;
    end else begin
      state <= state_next;
      hold  <= (state_next != NORMAL) | full_next;
    end
  end

  // open word and the pending header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc        <= '0;
      fill       <= '0;
      pend_valid <= 1'b0;
    end else if (kill | ((state == FLUSH) & space)) begin
      acc        <= '0;
      fill       <= '0;
      pend_valid <= 1'b0;
    end else if (proceed) begin
      acc  <= spill ? merged[14:8] : merged[6:0];
      fill <= 3'(spill ? total - 4'd8 : total);
      if (rec_pending) begin
        pend_valid <= 1'b1;
      end else if (patch_valid) begin
        pend_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      if (rec_pending) begin
        pend_queued <= spill & (place < 4'd8);
        pend_entry  <= wr_ptr;
        pend_byte   <= 3'(place);
        pend_words  <= token_words;
      end else if (pend_valid & !pend_queued & spill) begin
        pend_queued <= 1'b1;
        pend_entry  <= wr_ptr;
        pend_words  <= token_words;
      end
    end
  end

  // entries from the pending header's word to the write pointer, counted as they are pushed
  // so that a rewind needs no pointer difference
  always_ff @(posedge clk) begin
    if (rewind) begin
      pend_span <= '0;
    end else if (proceed & (rec_pending | (pend_valid & !pend_queued & spill))) begin
      pend_span <= {3'd0, push};
    end else if (push) begin
      pend_span <= (pend_span == 4'(DEPTH - 1)) ? 4'd0 : pend_span + 4'd1;
    end
  end

  // stream context and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if ((proceed & rec_first) | raw_start) begin
        streaming <= 1'b1;
      end else if (((state == CLOSE) & !abandoned & space) | ((state == RAW_TAIL) & space)) begin
        streaming <= 1'b0;
      end
      if (kill) begin
        abandoned <= 1'b1;
      end else if ((state == RAW_TAIL) & space) begin
        abandoned <= 1'b0;
      end
    end
  end

  // a raw stream takes the crc while its header waits, as raw_start can come before the
  // crc has taken the last beat
  always_ff @(posedge clk) begin
    if ((proceed & rec_first) | (state == RAW_HEAD)) begin
      stream_crc <= block_crc;
    end
    if (proceed & rec_first) begin
      token_words <= '0;
    end else if ((proceed & spill) | ((state == FLUSH) & push)) begin
      token_words <= token_words + 9'd1;
    end
    if (kill) begin
      kept_words <= rewind ? pend_words : token_words;
    end
    if (proceed & rec_last) begin
      length <= rec_total + {12'd0, rec_header};
    end
  end

  // raw reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_count    <= '0;
      raw_inflight <= 1'b0;
    end else begin
      raw_inflight <= raw_read;
      if ((state == RAW_HEAD) & space) begin
        raw_count <= '0;
      end else if (raw_read) begin
        raw_count <= raw_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_bank <= raw_word[0];
  end

  // word fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      flag_ptr <= '0;
      count    <= '0;
    end else begin
      if (rewind) begin
        wr_ptr <= pend_entry;
      end else if (push) begin
        wr_ptr <= (wr_ptr == 4'(DEPTH - 1)) ? 4'd0 : wr_ptr + 4'd1;
      end
      if (pop) begin
        rd_ptr   <= (rd_ptr == 4'(DEPTH - 1)) ? 4'd0 : rd_ptr + 4'd1;
        flag_ptr <= (flag_ptr == 4'(DEPTH - 1)) ? 4'd0 : flag_ptr + 4'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[wr_ptr]  <= push_data;
      fifo_first[wr_ptr] <= push_first;
      fifo_last[wr_ptr]  <= push_last;
      fifo_void[wr_ptr]  <= push_void;
      fifo_ready[wr_ptr] <= push_ready;
    end
    // a placeholder header is a zero byte, so its entry keeps the patch beside the word and
    // the two are merged as the word leaves
    if (push) begin
      fifo_patch[wr_ptr] <= 4'h0;
    end
    if (patch_fifo) begin
      fifo_ready[pend_entry]    <= 1'b1;
      fifo_patch[pend_entry]    <= patch_value;
      fifo_patch_at[pend_entry] <= pend_byte;
    end
  end

  // the side store relies on a zero placeholder and on one patch to an entry
  always_ff @(posedge clk) begin
    if (rst_n & patch_fifo) begin
      assert (fifo_patch[pend_entry] == 4'h0);
      assert (fifo_data[pend_entry][8*pend_byte +: 8] == 8'h00);
    end
  end

  // room for a word in each cycle that the engine's early load gate leaves to its last history read
  assign room = count <= 4'(DEPTH - 4);

  assign head_valid = count != 4'd0;
  // the flags are read through a copy of the read pointer, so that the chunk's decision does not
  // wait on the select tree of the wide word. each entry is picked by a compare, so that a pointer
  // past the last entry reads zero and not the x of an index past the end, which the equivalence
  // proof could only take as a don't-care
  always_comb begin
    head_word     = '0;
    head_patch    = '0;
    head_patch_at = '0;
    head_ready    = 1'b0;
    head_first    = 1'b0;
    head_last     = 1'b0;
    head_void     = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_ptr == 4'(i)) begin
        head_word     = fifo_data[i];
        head_patch    = fifo_patch[i];
        head_patch_at = fifo_patch_at[i];
      end
      if (flag_ptr == 4'(i)) begin
        head_ready = fifo_ready[i];
        head_first = fifo_first[i];
        head_last  = fifo_last[i];
        head_void  = fifo_void[i];
      end
    end
  end

  assign head_data = head_word | ({60'd0, head_patch} << {head_patch_at, 3'b000});

  // result of each block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= ((state == CLOSE) & !abandoned & space) | ((state == RAW_TAIL) & space);
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLOSE) begin
      done_kind  <= 2'd0;
      done_words <= {2'b00, token_words} + 11'd2;
    end else begin
      done_kind  <= abandoned ? 2'd1 : 2'd2;
      done_words <= abandoned ? {2'b00, kept_words} + 11'd515 : 11'd514;
    end
  end

  // every figure is whole words: a kept stream, or the abandoned stream and the raw one of 514
  assign done_bytes = {done_words, 3'b000};

  assign busy = streaming | (state != NORMAL) | head_valid;

endmodule
