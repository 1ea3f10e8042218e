module vdc_engine #(
  parameter int ID = 0,
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic [2:0]   bus_engine,
  input  logic [127:0] bus_data,
  input  logic         rsv_valid,
  input  logic [31:0]  rsv_block,
  input  logic         rsv_raw,
  output logic         free,
  output logic         soon,
  output logic         open,
  output logic         idle,
  output logic         done_valid,
  output logic [1:0]   done_kind,
  output logic [13:0]  done_bytes,
  output logic         slot_req,
  input  logic         grant,
  output logic         wr_valid,
  output logic         wr_tag,
  output logic [63:0]  wr_data,
  input  logic         lost,
  output logic         lost_pulse
);

  // reservation and load
  logic             reserved;
  logic             load;
  logic             load_raw;
  logic             last_read;
  logic             kept;
  logic             read_done;
  logic             early_pass;
  logic             early_open;
  logic             opened;
  logic             room;
  logic             beat;
  logic             loading;
  logic [8:0]       beats;
  logic [31:0]      block;
  logic             block_raw;
  logic [31:0]      crc;
  logic [31:0]      crc_shift;
  logic [1:0][31:0] crc_beat;
  logic [1:0][31:0] crc_part;
  logic             crc_due;
  logic             start_pending;
  logic             raw_wait;
  logic             raw_pending;
  logic             start;
  logic             clearing;
  logic [6:0]       clear_row;
  logic             preload_valid;
  logic             loading_next;

  // pipeline
  logic             hold;
  logic             load_hold;
  logic             pack_hold;
  logic             advance;
  logic             kill;
  logic             bound_pass;
  logic             keep_free;

  // table banks
  logic [1:0]       table_re;
  logic [1:0][6:0]  table_raddr;
  logic [1:0][63:0] table_rdata;
  logic [1:0]       lookup_we;
  logic [1:0][6:0]  lookup_waddr;
  logic [1:0][63:0] lookup_wdata;
  logic [1:0]       table_we;
  logic [1:0][6:0]  table_waddr;
  logic [1:0][63:0] table_wdata;

  // history copies, index 0 is copy A and 1 is copy B
  logic [1:0]       hist_read;
  logic [1:0]       hist_ce_even;
  logic [1:0]       hist_ce_odd;
  logic [1:0][7:0]  hist_addr_even;
  logic [1:0][7:0]  hist_addr_odd;
  logic [1:0][63:0] hist_even;
  logic [1:0][63:0] hist_odd;

  // lookup to verify
  logic             lookup_busy;
  logic [31:0]      t0_bytes;
  logic             t1_valid;
  logic [9:0]       t1_group;
  logic [31:0]      t1_bytes;
  logic             v0_valid;
  logic [9:0]       v0_group;
  logic [31:0]      v0_bytes;
  logic [1:0]       v0_cand;
  logic [1:0][11:0] v0_source;
  logic [1:0][1:0]  v0_offset;
  logic             v0_refill;
  logic [1:0][7:0]  v0_addr_even;
  logic [1:0][7:0]  v0_addr_odd;
  logic             refill_valid;
  logic [127:0]     refill_data;

  // verify to accept
  logic             verify_busy;
  logic             a_valid;
  logic             a_first;
  logic             a_last;
  logic             a_bound;
  logic             a_early;
  logic [1:0]       a_phase;
  logic [31:0]      a_bytes;
  logic [1:0]       a_kept;
  logic [1:0][1:0]  a_offset;
  logic [1:0][15:0] a_match;
  logic [1:0][11:0] a_distance;

  // accept to pack
  logic             accept_busy;
  logic             rec_valid;
  logic             rec_first;
  logic             rec_last;
  logic             rec_need_free;
  logic [6:0][7:0]  rec_tokens;
  logic [2:0]       rec_count;
  logic             rec_pending;
  logic [1:0]       rec_place;
  logic [12:0]      rec_total;
  logic             rec_header;
  logic             rec_carry;
  logic             patch_valid;
  logic [3:0]       patch_value;

  // pack to chunk
  logic             pack_busy;
  logic             raw_taken;
  logic             raw_read;
  logic [8:0]       raw_word;
  logic             head_valid;
  logic             head_ready;
  logic [63:0]      head_data;
  logic             head_first;
  logic             head_last;
  logic             head_void;
  logic             pop;
  logic             chunk_busy;

  logic             idle_now;

  // a reservation made while the engine is still busy is held, and its load starts when the engine
  // frees, or at the last history read of a block that can no longer be abandoned
  assign last_read = v0_valid & (v0_group == 10'd1023) & advance;
  assign load      = (rsv_valid | reserved) & (free | (kept & last_read));
  assign load_raw  = rsv_valid ? rsv_raw : block_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= (reserved | rsv_valid) & !load;
    end
  end

  // block load: the beat is written into both copies in the cycle it arrives
  // beats stands at 256 while no block loads
  assign beat        = bus_valid & (bus_engine == 3'(ID));
  assign loading     = !beats[8];
  assign raw_pending = raw_wait & beats[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats         <= 9'd256;
      start_pending <= 1'b0;
      raw_wait      <= 1'b0;
    end else begin
      if (load) begin
        beats         <= '0;
        start_pending <= !load_raw;
        raw_wait      <= load_raw;
      end else if (beat) begin
        beats <= beats + 9'd1;
      end
      if (start) begin
        start_pending <= 1'b0;
      end
      if (raw_taken) begin
        raw_wait <= 1'b0;
      end
    end
  end

  // a held reservation may overwrite the number while the current block finishes, because only a
  // block that can no longer be abandoned takes a reservation early and its header is already sent
  always_ff @(posedge clk) begin
    if (rsv_valid) begin
      block     <= rsv_block;
      block_raw <= rsv_raw;
    end
  end

  // the crc step is linear, so the beat's own part is formed from each half of the bus alone
  // and added a cycle later, which keeps the xor trees on the bus short. the crc is final two
  // cycles after the last beat, before the packer takes it.
  vdc_crc32 u_crc_low (
    .crc_in  (32'd0),
    .data    ({64'd0, bus_data[63:0]}),
    .crc_out (crc_beat[0])
  );

  vdc_crc32 u_crc_high (
    .crc_in  (32'd0),
    .data    ({bus_data[127:64], 64'd0}),
    .crc_out (crc_beat[1])
  );

  vdc_crc32 u_crc_shift (
    .crc_in  (crc),
    .data    (128'd0),
    .crc_out (crc_shift)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_due <= 1'b0;
    end else begin
      crc_due <= beat;
    end
  end

  always_ff @(posedge clk) begin
    crc_part <= crc_beat;
    if (load) begin
      crc <= 32'hFFFFFFFF;
    end else if (crc_due) begin
      crc <= crc_shift ^ crc_part[0] ^ crc_part[1];
    end
  end

  // group 0 enters the hash stage with beat 252, so that group 1023 reads the history
  // 1278 cycles after the first beat and the engine is free two cycles later
  assign start = start_pending & (beats >= 9'd251);

  // lookahead slot k takes the bus in every cycle while beat k is awaited, so that the engine's
  // own beat k is its last write and the enable comes from flops alone
  assign preload_valid = (beats < 9'd3) & !block_raw;

  // the whole pipeline holds on a full fifo, while the packer closes a stream, and when the
  // next history read would meet a load beat
  assign loading_next = (loading & !(beat & (beats == 9'd255))) | load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_hold <= 1'b0;
    end else begin
      load_hold <= loading_next & (advance ? (t1_valid & (t1_group != 10'd0)) : (v0_valid & (v0_group != 10'd0)));
    end
  end

  assign hold    = load_hold | pack_hold;
  assign advance = !hold;

  // hash, table and forwarding
  vdc_engine_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .kill          (kill),
    .start         (start),
    .preload_valid (preload_valid),
    .preload_index (beats[1:0]),
    .preload_data  (bus_data),
    .refill_valid  (refill_valid),
    .refill_data   (refill_data),
    .table_re      (table_re),
    .table_raddr   (table_raddr),
    .table_rdata   (table_rdata),
    .table_we      (lookup_we),
    .table_waddr   (lookup_waddr),
    .table_wdata   (lookup_wdata),
    .busy          (lookup_busy),
    .t0_bytes      (t0_bytes),
    .t1_valid      (t1_valid),
    .t1_group      (t1_group),
    .t1_bytes      (t1_bytes),
    .v0_valid      (v0_valid),
    .v0_group      (v0_group),
    .v0_bytes      (v0_bytes),
    .v0_cand       (v0_cand),
    .v0_source     (v0_source),
    .v0_offset     (v0_offset),
    .v0_refill     (v0_refill),
    .v0_addr_even  (v0_addr_even),
    .v0_addr_odd   (v0_addr_odd)
  );

  // table banks, row r cleared in the cycle after beat r
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end else begin
      clearing <= beat & (beats < 9'd128);
    end
  end

  always_ff @(posedge clk) begin
    clear_row <= beats[6:0];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      table_we[b]    = clearing | lookup_we[b];
      table_waddr[b] = clearing ? clear_row : lookup_waddr[b];
      table_wdata[b] = clearing ? 64'd0 : lookup_wdata[b];
    end
  end

  vdc_rf_128x64 u_table0 (
    .wclk  (clk),
    .we    (table_we[0]),
    .waddr (table_waddr[0]),
    .wdata (table_wdata[0]),
    .rclk  (clk),
    .re    (table_re[0]),
    .raddr (table_raddr[0]),
    .rdata (table_rdata[0])
  );

  vdc_rf_128x64 u_table1 (
    .wclk  (clk),
    .we    (table_we[1]),
    .waddr (table_waddr[1]),
    .wdata (table_wdata[1]),
    .rclk  (clk),
    .re    (table_re[1]),
    .raddr (table_raddr[1]),
    .rdata (table_rdata[1])
  );

  // history: load writes, candidate and refill reads, and the raw stream from copy A
  // no read is issued while a block loads, so the registered load flag selects the address
  assign hist_read[0] = v0_valid & v0_cand[0] & advance;
  assign hist_read[1] = v0_valid & (v0_cand[1] | v0_refill) & advance;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hist_ce_even[c]   = beat | hist_read[c];
      hist_ce_odd[c]    = beat | hist_read[c];
      hist_addr_even[c] = loading ? beats[7:0] : v0_addr_even[c];
      hist_addr_odd[c]  = loading ? beats[7:0] : v0_addr_odd[c];
    end
    if (raw_read) begin
      hist_ce_even[0]   = !raw_word[0];
      hist_ce_odd[0]    = raw_word[0];
      hist_addr_even[0] = raw_word[8:1];
      hist_addr_odd[0]  = raw_word[8:1];
    end
  end

  vdc_ram_256x64 u_hist_a_even (
    .clk   (clk),
    .ce    (hist_ce_even[0]),
    .we    (beat),
    .addr  (hist_addr_even[0]),
    .wdata (bus_data[63:0]),
    .rdata (hist_even[0])
  );

  vdc_ram_256x64 u_hist_a_odd (
    .clk   (clk),
    .ce    (hist_ce_odd[0]),
    .we    (beat),
    .addr  (hist_addr_odd[0]),
    .wdata (bus_data[127:64]),
    .rdata (hist_odd[0])
  );

  vdc_ram_256x64 u_hist_b_even (
    .clk   (clk),
    .ce    (hist_ce_even[1]),
    .we    (beat),
    .addr  (hist_addr_even[1]),
    .wdata (bus_data[63:0]),
    .rdata (hist_even[1])
  );

  vdc_ram_256x64 u_hist_b_odd (
    .clk   (clk),
    .ce    (hist_ce_odd[1]),
    .we    (beat),
    .addr  (hist_addr_odd[1]),
    .wdata (bus_data[127:64]),
    .rdata (hist_odd[1])
  );

  // verify, accept, pack and chunk
  vdc_engine_verify u_verify (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .kill         (kill),
    .v0_valid     (v0_valid),
    .v0_group     (v0_group),
    .v0_bytes     (v0_bytes),
    .v0_cand      (v0_cand),
    .v0_source    (v0_source),
    .v0_offset    (v0_offset),
    .v0_refill    (v0_refill),
    .t0_bytes     (t0_bytes),
    .t1_bytes     (t1_bytes),
    .hist_even    (hist_even),
    .hist_odd     (hist_odd),
    .refill_valid (refill_valid),
    .refill_data  (refill_data),
    .busy         (verify_busy),
    .a_valid      (a_valid),
    .a_first      (a_first),
    .a_last       (a_last),
    .a_bound      (a_bound),
    .a_early      (a_early),
    .a_phase      (a_phase),
    .a_bytes      (a_bytes),
    .a_kept       (a_kept),
    .a_offset     (a_offset),
    .a_match      (a_match),
    .a_distance   (a_distance)
  );

  vdc_engine_accept u_accept (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .kill          (kill),
    .a_valid       (a_valid),
    .a_first       (a_first),
    .a_last        (a_last),
    .a_bound       (a_bound),
    .a_early       (a_early),
    .a_phase       (a_phase),
    .a_bytes       (a_bytes),
    .a_kept        (a_kept),
    .a_offset      (a_offset),
    .a_match       (a_match),
    .a_distance    (a_distance),
    .bound_pass    (bound_pass),
    .early_pass    (early_pass),
    .busy          (accept_busy),
    .rec_valid     (rec_valid),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_need_free (rec_need_free),
    .rec_tokens    (rec_tokens),
    .rec_count     (rec_count),
    .rec_pending   (rec_pending),
    .rec_place     (rec_place),
    .rec_total     (rec_total),
    .rec_header    (rec_header),
    .rec_carry     (rec_carry),
    .patch_valid   (patch_valid),
    .patch_value   (patch_value)
  );

  vdc_engine_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .rec_valid     (rec_valid),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_need_free (rec_need_free),
    .rec_tokens    (rec_tokens),
    .rec_count     (rec_count),
    .rec_pending   (rec_pending),
    .rec_place     (rec_place),
    .rec_total     (rec_total),
    .rec_header    (rec_header),
    .rec_carry     (rec_carry),
    .patch_valid   (patch_valid),
    .patch_value   (patch_value),
    .block_number  (block),
    .block_crc     (~crc),
    .raw_ready     (raw_pending),
    .raw_taken     (raw_taken),
    .kill          (kill),
    .keep_free     (keep_free),
    .hold          (pack_hold),
    .room          (room),
    .busy          (pack_busy),
    .raw_read      (raw_read),
    .raw_word      (raw_word),
    .raw_even      (hist_even[0]),
    .raw_odd       (hist_odd[0]),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_data     (head_data),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_void     (head_void),
    .pop           (pop),
    .done_valid    (done_valid),
    .done_kind     (done_kind),
    .done_bytes    (done_bytes)
  );

  vdc_engine_chunk #(.ID(ID)) u_chunk (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_ready (head_ready),
    .head_data  (head_data),
    .head_first (head_first),
    .head_last  (head_last),
    .head_void  (head_void),
    .pop        (pop),
    .slot_req   (slot_req),
    .grant      (grant),
    .wr_valid   (wr_valid),
    .wr_tag     (wr_tag),
    .wr_data    (wr_data),
    .lost       (lost),
    .lost_pulse (lost_pulse),
    .busy       (chunk_busy)
  );

  // free: idle, or the compressed block has passed its end-of-block bound. A block that passed the
  // early bound (kept until its result is out) frees two cycles after its last history read without
  // the second test, because its bound after group 1020 can be one above the early one.
  assign idle_now = !loading & !start_pending & !raw_wait & !reserved & !lookup_busy & !verify_busy
                  & !accept_busy & !pack_busy & !chunk_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free      <= 1'b0;
      soon      <= 1'b0;
      kept      <= 1'b0;
      read_done <= 1'b0;
      idle      <= 1'b0;
    end else begin
      free      <= !load & (free | idle_now | (!kept & (bound_pass | keep_free)) | read_done);
      soon      <= !rsv_valid & !free & (soon | early_pass);
      kept      <= early_pass | (kept & !done_valid);
      read_done <= kept & last_read & !load;
      idle      <= idle_now;
    end
  end

  // load gate to the input port: open while free or loading, and opened early for a held
  // reservation by the round trip through the port's gate register and the bus stages, so that the
  // first beat is written two cycles after the last history read. It opens early only while the
  // fifo has room for every word of those cycles, since a hold there would move the last read.
  assign early_open = (reserved | rsv_valid) & kept & room & v0_valid & (v0_group == 10'(1022 - COLUMN))
                    & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= !load & (opened | early_open);
    end
  end

  assign open = free | loading | opened;

endmodule
