`timescale 1ps/1ps

module lane_tb;

  localparam int CORE_HALF = 345;
  localparam int FCH_HALF  = 625;
  localparam int MGMT_HALF = 5000;
  localparam int MAX_REC   = 4096;

  localparam logic [3:0] CTL_IDLE = 4'b0000;
  localparam logic [3:0] CTL_CMD  = 4'b0001;
  localparam logic [3:0] CTL_ADDR = 4'b0010;
  localparam logic [3:0] CTL_DATA = 4'b0100;

  int checks = 0;
  bit debug = 0;
  int errors = 0;
  string test_name;

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic expect_eq(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s: %0h, expected %0h", what, seen, wanted));
    end
  endtask

  // clocks and resets

  logic core_clk = 1'b0;
  logic fch_clk  = 1'b0;
  logic mgmt_clk = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #FCH_HALF fch_clk = ~fch_clk;
  always #MGMT_HALF mgmt_clk = ~mgmt_clk;

  // the resets fall just after time 0, so that the reset synchronizers clear from any start state
  logic core_rst_raw_n = 1'b1;
  logic fch_rst_raw_n  = 1'b1;

  initial begin
    #10;
    core_rst_raw_n = 1'b0;
    fch_rst_raw_n  = 1'b0;
  end
  logic fch_rst_n;
  logic core_rst_fch_n;
  logic core_rst_n;
  logic fch_rst_core_n;
  logic fch_rst_mgmt_n;

  vdc_rst_sync u_fch_rst (
    .clk       (fch_clk),
    .arst_n    (fch_rst_raw_n),
    .rst_n_out (fch_rst_n)
  );

  vdc_rst_sync u_core_rst_fch (
    .clk       (fch_clk),
    .arst_n    (core_rst_raw_n),
    .rst_n_out (core_rst_fch_n)
  );

  vdc_rst_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_raw_n),
    .rst_n_out (core_rst_n)
  );

  vdc_rst_sync u_fch_rst_core (
    .clk       (core_clk),
    .arst_n    (fch_rst_raw_n),
    .rst_n_out (fch_rst_core_n)
  );

  vdc_rst_sync u_fch_rst_mgmt (
    .clk       (mgmt_clk),
    .arst_n    (fch_rst_raw_n),
    .rst_n_out (fch_rst_mgmt_n)
  );

  // device under test

  logic        st_we;
  logic [5:0]  st_waddr;
  logic [63:0] st_wdata;
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic        lane_ready;
  logic        flush_done;
  logic [15:0] dq;
  logic [3:0]  ctl;
  logic        fwd;
  logic [7:0]  status;
  logic [84:0] cfg_lane;
  logic        cfg_lane_tgl;
  logic        cfg_lane_ack_tgl;
  logic [56:0] stat_lane;
  logic        stat_lane_tgl;
  logic        stat_lane_ack_tgl;

  vdc_lane #(.ID(3)) dut (
    .fch_clk           (fch_clk),
    .rst_n             (fch_rst_n),
    .core_clk          (core_clk),
    .core_rst_fch_n    (core_rst_fch_n),
    .st_we             (st_we),
    .st_waddr          (st_waddr),
    .st_wdata          (st_wdata),
    .wr_ptr            (wr_ptr),
    .rd_ptr            (rd_ptr),
    .lane_ready        (lane_ready),
    .flush_done        (flush_done),
    .dq                (dq),
    .ctl               (ctl),
    .fwd               (fwd),
    .status            (status),
    .test_mode         (1'b0),
    .cfg_lane          (cfg_lane),
    .cfg_lane_tgl      (cfg_lane_tgl),
    .cfg_lane_ack_tgl  (cfg_lane_ack_tgl),
    .stat_lane         (stat_lane),
    .stat_lane_tgl     (stat_lane_tgl),
    .stat_lane_ack_tgl (stat_lane_ack_tgl)
  );

  // records

  logic [63:0] rec_tag  [MAX_REC];
  logic [63:0] rec_data [MAX_REC][32];
  int          rec_words [MAX_REC];
  bit          rec_found [MAX_REC];
  int          next_serial = 0;
  int          must_arrive_from = 0;
  int          last_found = 0;

  function automatic logic [63:0] make_tag(int serial, int count, bit flush);
    logic [63:0] tag;
    tag        = '0;
    tag[31:0]  = serial;
    tag[39:32] = serial[7:0];
    tag[44:40] = count[4:0];
    tag[48]    = serial[3:0] == 4'd0;
    tag[49]    = serial[3:0] == 4'd15;
    tag[51]    = serial[4];
    tag[52]    = flush;
    tag[59:56] = flush ? 4'd15 : 4'(serial % 6);
    tag[63:60] = 4'hA;
    return tag;
  endfunction

  int send_q [$];

  task automatic queue_record(int count);
    int serial;
    serial = next_serial;
    next_serial++;
    rec_tag[serial]   = make_tag(serial, count, 1'b0);
    rec_words[serial] = count;
    for (int i = 0; i < count; i++) begin
      // one word in eight is zero, so that padding is never taken from the data alone
      rec_data[serial][i] = ($urandom % 8 == 0) ? 64'd0 : {$urandom, $urandom};
    end
    send_q.push_back(serial);
  endtask


  task automatic queue_flush();
    int serial;
    serial = next_serial;
    next_serial++;
    rec_tag[serial]   = make_tag(serial, 0, 1'b1);
    rec_words[serial] = 0;
    send_q.push_back(serial);
  endtask

  // crossbar model: data rows first, the tag last, then the pointer

  logic [1:0] wr_bin;
  logic [1:0] rd_sync1;
  logic [1:0] rd_sync2;
  logic       ready_sync1;
  logic       ready_sync2;
  int         wr_serial = 0;
  int         wr_row = 0;
  bit         wr_bump = 0;
  bit         writer_hold = 0;
  bit         ignore_ready = 0;

  function automatic logic [1:0] to_gray(logic [1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [1:0] from_gray(logic [1:0] g);
    return {g[1], g[1] ^ g[0]};
  endfunction

  initial begin
    wr_serial = -1;
    st_we     = 1'b0;
    st_waddr  = '0;
    st_wdata  = '0;
    wr_ptr    = '0;
    wr_bin    = '0;
  end

  always @(posedge core_clk) begin
    logic [1:0] used;
    st_we <= 1'b0;
    if (!core_rst_n || !fch_rst_core_n) begin
      wr_serial   = -1;
      wr_bin      = '0;
      wr_bump     = 1'b0;
      rd_sync1    = '0;
      rd_sync2    = '0;
      ready_sync1 = 1'b0;
      ready_sync2 = 1'b0;
      wr_ptr <= '0;
    end else begin
      rd_sync2    = rd_sync1;
      rd_sync1    = rd_ptr;
      ready_sync2 = ready_sync1;
      ready_sync1 = lane_ready;
      if (wr_bump) begin
        wr_ptr <= to_gray(wr_bin);
        wr_bump = 1'b0;
      end
      used = wr_bin - from_gray(rd_sync2);
      if (wr_serial < 0 && send_q.size() > 0 && (ready_sync2 || ignore_ready) && used < 2'd2 && !writer_hold) begin
        wr_serial = send_q.pop_front();
        wr_row    = 1;
      end
      if (wr_serial >= 0) begin
        st_we <= 1'b1;
        if (wr_row <= rec_words[wr_serial]) begin
          st_waddr <= {wr_bin[0], 5'(wr_row)};
          st_wdata <= rec_data[wr_serial][wr_row-1];
          wr_row++;
        end else begin
          st_waddr <= {wr_bin[0], 5'd0};
          st_wdata <= rec_tag[wr_serial];
          wr_bin    = wr_bin + 2'd1;
          wr_bump   = 1'b1;
          wr_serial = -1;
        end
      end
    end
  end

  // configuration sender, as the register file does it

  logic [83:0] held_cfg;
  bit          cfg_held = 0;
  bit          cfg_dirty = 0;
  bit          cfg_sent = 0;
  bit          cfg_loaded = 0;
  logic        cfg_ack_sync1;
  logic        cfg_ack_sync2;
  int          cfg_transfers = 0;
  int          cfg_load_transfers = 0;

  initial begin
    cfg_lane     = '0;
    cfg_lane_tgl = 1'b0;
  end

  always @(posedge mgmt_clk) begin
    if (!fch_rst_mgmt_n) begin
      cfg_ack_sync1 = 1'b0;
      cfg_ack_sync2 = 1'b0;
      cfg_lane_tgl <= 1'b0;
      cfg_dirty = cfg_held;
      cfg_sent  = 1'b0;
    end else begin
      cfg_ack_sync2 = cfg_ack_sync1;
      cfg_ack_sync1 = cfg_lane_ack_tgl;
      if (cfg_sent && cfg_ack_sync2 == cfg_lane_tgl && cfg_lane[0]) begin
        cfg_loaded = 1'b1;
      end
      if (cfg_dirty && cfg_ack_sync2 == cfg_lane_tgl) begin
        cfg_lane     <= {held_cfg, ~cfg_loaded};
        cfg_lane_tgl <= ~cfg_lane_tgl;
        cfg_dirty = 1'b0;
        cfg_sent  = 1'b1;
        cfg_transfers++;
        if (!cfg_loaded) begin
          cfg_load_transfers++;
        end
      end
    end
  end

  logic [31:0] cfg_page_base;

  task automatic commit(int page_words, int targets, logic [31:0] page_base, int interval, int limit);
    @(posedge mgmt_clk);
    held_cfg   = {16'(page_words), 4'(targets), page_base, 16'(interval), 16'(limit)};
    cfg_held   = 1'b1;
    cfg_dirty  = 1'b1;
    cfg_sent   = 1'b0;
    cfg_loaded = 1'b0;
  endtask

  task automatic wait_config_taken();
    int guard;
    guard = 0;
    while (!(cfg_sent && !cfg_dirty && cfg_ack_sync2 == cfg_lane_tgl) && guard < 100000) begin
      @(posedge mgmt_clk);
      guard++;
    end
    checks++;
    if (guard >= 100000) begin
      fail("configuration never acknowledged");
    end
  endtask

  // status receiver

  logic [56:0] snap;
  logic        stat_sync1;
  logic        stat_sync2;
  logic        stat_ack;
  int          snapshots = 0;

  initial begin
    stat_lane_ack_tgl = 1'b0;
    stat_ack          = 1'b0;
  end

  always @(posedge mgmt_clk) begin
    if (!fch_rst_mgmt_n) begin
      stat_sync1 = 1'b0;
      stat_sync2 = 1'b0;
      stat_ack   = 1'b0;
    end else begin
      stat_sync2 = stat_sync1;
      stat_sync1 = stat_lane_tgl;
      if (stat_sync2 != stat_ack) begin
        snap     = stat_lane;
        stat_ack = stat_sync2;
        snapshots++;
      end
    end
    stat_lane_ack_tgl <= stat_ack;
  end

  // flash channel model

  localparam int T_MAX = 16;

  int          cyc = 0;
  int          prog_time = 0;
  int          busy_until [T_MAX];
  bit          held_busy [T_MAX];
  bit          busy_after_program [T_MAX];
  bit          last_failed [T_MAX];
  bit          fail_next [T_MAX];
  bit          unchecked [T_MAX];
  bit          retired [T_MAX];
  bit          programmed [T_MAX];
  logic [31:0] last_page [T_MAX];
  int          not_ready_reads [T_MAX];
  int          exp_target = 0;
  logic [31:0] exp_page;
  int          model_page_words = 0;
  int          model_targets = 0;
  int          model_interval = 0;
  int          model_limit = 0;
  int          fail_program_target = 0;
  logic [31:0] fail_program_page;
  int          exp_failures = 0;
  int          exp_fail_target = 0;
  logic [31:0] exp_fail_page;
  bit          exp_fail_page_known = 0;

  int          status_cmd_cycle = 0;
  int          status_cmd_target = 0;
  int          poll_due_cycle = 0;
  int          poll_due_target = 0;

  typedef enum int {
    CH_FREE,
    CH_ADDR_LOW,
    CH_ADDR_HIGH,
    CH_DATA
  } channel_t;

  channel_t    ch_state;
  int          ch_target = 0;
  logic [31:0] ch_page;
  int          ch_beats = 0;
  logic [63:0] ch_word;
  logic [63:0] page_buf [$];
  bit          reset_since_setup = 0;
  int          pages_confirmed = 0;
  int          pages_abandoned = 0;
  int          pages_at_base = 0;
  int          pad_before = 0;
  bit          pad_known = 0;
  int          data_beats = 0;
  int          status_reads = 0;
  bit          flush_page_done = 0;

  function automatic bit target_ready(int t, int k);
    return !held_busy[t] && k >= busy_until[t];
  endfunction

  task automatic model_reset_pointers(logic [31:0] base);
    exp_target = 0;
    exp_page   = base;
  endtask

  task automatic model_skip_retired();
    int guard;
    guard = 0;
    while ((exp_target >= model_targets || retired[exp_target]) && guard < 40) begin
      exp_target++;
      if (exp_target >= model_targets) begin
        exp_target = 0;
        exp_page++;
      end
      guard++;
    end
  endtask

  task automatic model_advance();
    exp_target++;
    if (exp_target >= model_targets) begin
      exp_target = 0;
      exp_page++;
    end
  endtask

  function automatic logic [31:0] model_setup_page(int t);
    return t < exp_target ? exp_page : exp_page - 32'd1;
  endfunction

  task automatic note_failure(int t, bit page_known, logic [31:0] page);
    exp_failures++;
    exp_fail_target     = t;
    exp_fail_page       = page;
    exp_fail_page_known = page_known;
  endtask

  task automatic check_page(logic [63:0] words [$]);
    int i;
    int count;
    int serial;
    bit padding;
    bit flush_in_page;
    int pad_start;
    pad_start     = words.size();
    padding       = 1'b0;
    flush_in_page = 1'b0;
    i             = 0;
    while (i < words.size()) begin
      if (padding || words[i] == 64'd0) begin
        checks++;
        if (words[i] != 64'd0) begin
          fail($sformatf("nonzero word %0d after padding", i));
        end
        if (!padding) begin
          pad_start = i;
        end
        padding = 1'b1;
        i++;
      end else begin
        checks++;
        if (flush_in_page) begin
          fail("record after the flush record");
        end
        if (words[i][63:60] != 4'hA) begin
          fail($sformatf("word %0d is no tag: %h", i, words[i]));
          return;
        end
        serial = int'(words[i][31:0]);
        count  = int'(words[i][44:40]);
        if (serial < 0 || serial >= next_serial) begin
          fail($sformatf("unknown record %0d", serial));
          return;
        end
        expect_eq("tag", words[i], rec_tag[serial]);
        checks++;
        if (rec_found[serial]) begin
          fail($sformatf("record %0d written twice", serial));
        end
        checks++;
        if (serial <= last_found) begin
          fail($sformatf("record %0d after record %0d", serial, last_found));
        end
        // the first record of a page must not have fitted in the padding of the page before
        if (i == 0 && pad_known) begin
          checks++;
          if (pad_before >= count + 1) begin
            fail($sformatf("record %0d of %0d words fitted in %0d words of padding", serial, count + 1, pad_before));
          end
        end
        checks++;
        if (i + 1 + count > words.size()) begin
          fail($sformatf("record %0d crosses the page end", serial));
          return;
        end
        for (int w = 0; w < count; w++) begin
          expect_eq($sformatf("record %0d word %0d", serial, w), words[i + 1 + w], rec_data[serial][w]);
        end
        rec_found[serial] = 1'b1;
        last_found        = serial;
        if (words[i][52]) begin
          flush_in_page = 1'b1;
        end
        i += 1 + count;
      end
    end
    pad_before = words.size() - pad_start;
    pad_known  = !flush_in_page;
    if (flush_in_page) begin
      flush_page_done = 1'b1;
    end
  endtask

  task automatic on_command(logic [15:0] word);
    logic [7:0] opcode;
    int         t;
    opcode = word[7:0];
    t      = int'(word[11:8]);
    checks++;
    if (word[15:12] != 4'd0) begin
      fail($sformatf("command bits 15:12 set: %h", word));
    end
    checks++;
    if (cyc < status_cmd_cycle + 5 && status_cmd_cycle >= 0) begin
      fail($sformatf("command in cycle %0d before the status sample of cycle %0d", cyc, status_cmd_cycle));
    end
    if (poll_due_cycle >= 0) begin
      checks++;
      if (opcode != 8'h70 || t != poll_due_target || cyc != poll_due_cycle) begin
        fail($sformatf("status read again in cycle %0d for target %0d, expected cycle %0d target %0d",
                       cyc, t, poll_due_cycle, poll_due_target));
      end
      poll_due_cycle = -1;
    end
    if (ch_state != CH_FREE && opcode != 8'h10) begin
      checks++;
      if (!reset_since_setup) begin
        fail($sformatf("page on target %0d left open without a reset", ch_target));
      end
      pages_abandoned++;
      ch_state = CH_FREE;
    end
    case (opcode)
      8'h70: begin
        status_reads++;
        checks++;
        if (t >= model_targets || retired[t]) begin
          fail($sformatf("status read of target %0d, retired or out of range", t));
        end
        status_cmd_cycle  = cyc;
        status_cmd_target = t;
      end
      8'h80: begin
        model_skip_retired();
        expect_eq("setup target", t, exp_target);
        checks++;
        if (!target_ready(t, cyc)) begin
          fail($sformatf("program setup on busy target %0d", t));
        end
        checks++;
        if (unchecked[t]) begin
          fail($sformatf("program setup on target %0d with an unchecked program", t));
        end
        ch_state          = CH_ADDR_LOW;
        ch_target         = t;
        ch_page           = exp_page;
        reset_since_setup = 1'b0;
        model_advance();
      end
      8'h10: begin
        checks++;
        if (ch_state != CH_DATA || ch_beats != 4 * model_page_words || t != ch_target) begin
          fail($sformatf("confirm on target %0d after %0d data beats", t, ch_beats));
        end else begin
          pages_confirmed++;
          if (ch_page == cfg_page_base) begin
            pages_at_base++;
          end
          check_page(page_buf);
          if (debug) $display("%0t confirm t%0d page %h words %0d flushdone %b", $time, t, ch_page, page_buf.size(), flush_page_done);
          busy_until[t]  = cyc + 1 + prog_time;
          unchecked[t]   = 1'b1;
          programmed[t]  = 1'b1;
          last_page[t]   = ch_page;
          last_failed[t] = fail_next[t];
          fail_next[t]   = 1'b0;
          if (busy_after_program[t]) begin
            held_busy[t] = 1'b1;
          end
          if (t == fail_program_target && ch_page == fail_program_page) begin
            last_failed[t] = 1'b1;
          end
        end
        ch_state = CH_FREE;
      end
      default: begin
        fail($sformatf("unknown opcode %h", opcode));
      end
    endcase
  endtask

  // the sample at the end of cycle n+4 decides, and the model follows the same value
  task automatic on_status_sample();
    int t;
    t = status_cmd_target;
    if (target_ready(t, cyc)) begin
      not_ready_reads[t] = 0;
      if (unchecked[t] && last_failed[t]) begin
        note_failure(t, 1'b1, last_page[t]);
      end
      unchecked[t] = 1'b0;
    end else begin
      not_ready_reads[t]++;
      if (not_ready_reads[t] >= (model_limit == 0 ? 1 : model_limit)) begin
        retired[t]         = 1'b1;
        not_ready_reads[t] = 0;
        note_failure(t, programmed[t], last_page[t]);
        unchecked[t] = 1'b0;
      end else begin
        poll_due_cycle  = cyc + 1 + (model_interval < 1 ? 1 : model_interval);
        poll_due_target = t;
      end
    end
  endtask

  // the channel is judged only once the first reset has acted
  bit channel_on = 0;

  always @(negedge fwd) begin
    if (channel_on) begin
      on_cycle();
    end
  end

  task automatic on_cycle();
    case (ctl)
      CTL_IDLE: begin
        checks++;
        if (dq != 16'd0) begin
          fail("data on an idle cycle");
        end
      end
      CTL_CMD: begin
        on_command(dq);
      end
      CTL_ADDR: begin
        checks++;
        if (ch_state == CH_ADDR_LOW) begin
          ch_state = CH_ADDR_HIGH;
          expect_eq("page index low", dq, ch_page[15:0]);
        end else if (ch_state == CH_ADDR_HIGH) begin
          ch_state = CH_DATA;
          expect_eq("page index high", dq, ch_page[31:16]);
          ch_beats = 0;
          page_buf.delete();
        end else begin
          fail("address cycle outside a setup");
        end
      end
      CTL_DATA: begin
        checks++;
        if (ch_state != CH_DATA) begin
          fail("data cycle outside a page");
        end else begin
          ch_word[16*(ch_beats%4) +: 16] = dq;
          ch_beats++;
          data_beats++;
          if (ch_beats % 4 == 0) begin
            page_buf.push_back(ch_word);
          end
          checks++;
          if (ch_beats > 4 * model_page_words) begin
            fail("too many data cycles in a page");
          end
        end
      end
      default: begin
        fail($sformatf("cycle type %b", ctl));
      end
    endcase
  endtask

  // cycle count and status drive; the status is valid only in cycles n+2 to n+4 and inverted elsewhere
  initial begin
    status           = '0;
    cyc              = 0;
    status_cmd_cycle = -100;
    poll_due_cycle   = -1;
  end

  always @(posedge fch_clk) begin
    logic [1:0] value;
    cyc++;
    #1;
    if (status_cmd_cycle >= 0) begin
      value = {last_failed[status_cmd_target], target_ready(status_cmd_target, cyc)};
      if (cyc >= status_cmd_cycle + 2 && cyc <= status_cmd_cycle + 4) begin
        status = {6'b101010, value};
      end else begin
        status = {6'b010101, ~value};
      end
      if (cyc == status_cmd_cycle + 4) begin
        on_status_sample();
      end
    end else begin
      status = 8'h55;
    end
  end

  // resets

  int fwd_edges_in_reset = 0;

  always @(posedge fwd) begin
    if (!fch_rst_n) begin
      fwd_edges_in_reset++;
    end
  end

  always @(posedge fch_clk) begin
    if (!core_rst_fch_n && !$isunknown(rd_ptr)) begin
      #2;
      if (!core_rst_fch_n && rd_ptr != 2'd0) begin
        fail("read pointer not held at 0 in a core reset");
      end
    end
  end

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #100;
    core_rst_raw_n = 1'b0;
    reset_since_setup = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #100;
    core_rst_raw_n = 1'b1;
    send_q.delete();
    status_cmd_cycle = -100;
    poll_due_cycle   = -1;
  endtask

  task automatic pulse_fch_reset(int cycles);
    @(posedge fch_clk);
    #100;
    fch_rst_raw_n     = 1'b0;
    reset_since_setup = 1'b1;
    repeat (cycles) @(posedge fch_clk);
    #100;
    fch_rst_raw_n = 1'b1;
    send_q.delete();
    status_cmd_cycle = -100;
    poll_due_cycle   = -1;
    // every target is read before its next program after a reset
    for (int t = 0; t < T_MAX; t++) begin
      retired[t]         = 1'b0;
      not_ready_reads[t] = 0;
    end
  endtask

  // scenario helpers

  task automatic set_model(int page_words, int targets, logic [31:0] base, int interval, int limit, bit load);
    model_page_words = page_words < 32 ? 32 : page_words;
    model_targets    = targets == 0 ? 1 : targets;
    model_interval   = interval;
    model_limit      = limit;
    cfg_page_base    = base;
    if (load) begin
      model_reset_pointers(base);
    end
  endtask

  task automatic configure(int page_words, int targets, logic [31:0] base, int interval, int limit);
    set_model(page_words, targets, base, interval, limit, 1'b1);
    commit(page_words, targets, base, interval, limit);
    wait_config_taken();
  endtask

  task automatic wait_fch(int cycles);
    repeat (cycles) @(posedge fch_clk);
  endtask

  task automatic wait_sent(int limit_cycles);
    int guard;
    guard = 0;
    while ((send_q.size() > 0 || wr_serial >= 0) && guard < limit_cycles) begin
      @(posedge fch_clk);
      guard++;
    end
  endtask

  task automatic wait_flush_done(int limit_cycles);
    int guard;
    guard = 0;
    while (!flush_done && guard < limit_cycles) begin
      @(posedge fch_clk);
      guard++;
    end
    checks++;
    if (!flush_done) begin
      fail("flush never done");
    end
  endtask

  task automatic run_dump(int records, int max_count);
    for (int r = 0; r < records; r++) begin
      queue_record(max_count < 0 ? 31 : $urandom % (max_count + 1));
    end
    queue_flush();
  endtask

  task automatic check_flush_end();
    checks++;
    if (!flush_page_done) begin
      fail("no page closed by the flush record");
    end
    for (int t = 0; t < model_targets; t++) begin
      checks++;
      if (unchecked[t] && !retired[t]) begin
        fail($sformatf("flush done with target %0d unchecked", t));
      end
    end
  endtask

  task automatic check_arrivals();
    for (int s = must_arrive_from; s < next_serial; s++) begin
      checks++;
      if (!rec_found[s]) begin
        fail($sformatf("record %0d never written", s));
      end
    end
  endtask

  task automatic check_snapshot(int failures, int fail_target, bit check_page_index, logic [31:0] fail_page,
                                logic [14:0] retired_bits, bit done);
    int start;
    // two fresh snapshots, so that the one read was taken after the events
    start = snapshots;
    while (snapshots < start + 2) begin
      @(posedge mgmt_clk);
    end
    expect_eq("snapshot retired", snap[56:42], retired_bits);
    expect_eq("snapshot failures", snap[41:34], failures);
    expect_eq("snapshot flush done", snap[33], done);
    if (failures > 0) begin
      expect_eq("snapshot fail target", snap[32:29], fail_target);
      if (check_page_index) begin
        expect_eq("snapshot fail page", snap[28:1], fail_page[27:0]);
      end
    end
    expect_eq("snapshot has config", snap[0], 1);
  endtask

  task automatic check_failures();
    logic [14:0] bits;
    bits = '0;
    for (int t = 0; t < 15; t++) begin
      bits[t] = retired[t];
    end
    check_snapshot(exp_failures, exp_fail_target, exp_fail_page_known, exp_fail_page, bits, 1'b1);
  endtask

  int fwd_edges = 0;

  always @(posedge fwd) begin
    fwd_edges++;
  end

  task automatic start_lane();
    // the lane must not start its clock before it has a configuration
    fwd_edges = 0;
    wait_fch(20);
    checks++;
    if (lane_ready || fwd_edges != 0) begin
      fail("lane ready or clock running without a configuration");
    end
    wait_fch(40);
    expect_eq("snapshot has config before a configuration", snap[0], 0);
    expect_eq("snapshot flush done before a configuration", snap[33], 0);
  endtask

  task automatic release_resets();
    wait_fch(4);
    core_rst_raw_n = 1'b1;
    fch_rst_raw_n  = 1'b1;
    channel_on     = 1'b1;
    wait_fch(10);
  endtask

  // scenarios

  task automatic test_stream();
    int start_cycle;
    int beats_before;
    prog_time = 3 * (4 * 64 + 4);
    configure(64, 4, 32'h0001_00F0, 64, 16);
    start_cycle  = cyc;
    beats_before = data_beats;
    run_dump(300, 31);
    wait_sent(200000);
    $display("lane_tb: data beats %0d in %0d cycles while streaming", data_beats - beats_before, cyc - start_cycle);
    wait_flush_done(200000);
    check_flush_end();
    check_arrivals();
    check_failures();

    // a commit during a dump waits for the flush, and its pointers load then
    flush_page_done = 1'b0;
    pad_known       = 1'b0;
    run_dump(40, 31);
    wait_fch(300);
    checks++;
    if (flush_done) begin
      fail("flush done not cleared when the dump started");
    end
    commit(40, 3, 32'h0002_0000, 20, 64);
    while (!flush_done) begin
      @(posedge fch_clk);
      if (cfg_lane_ack_tgl == cfg_lane_tgl && !flush_done) begin
        fail("configuration taken during a dump");
        break;
      end
    end
    checks++;
    wait_flush_done(200000);
    check_flush_end();
    check_arrivals();
    wait_config_taken();
    set_model(40, 3, 32'h0002_0000, 20, 64, 1'b1);
    pad_known       = 1'b0;
    flush_page_done = 1'b0;
    pages_at_base   = 0;
    run_dump(60, 31);
    wait_sent(200000);
    wait_flush_done(200000);
    check_flush_end();
    check_arrivals();
    checks++;
    if (pages_at_base == 0) begin
      fail("second dump did not start at the new page base");
    end
    check_failures();
    expect_eq("failures", exp_failures, 0);
  endtask

  task automatic test_slow();
    // program time of eight transfers on two targets: the lane polls and slows
    prog_time = 8 * (4 * 32 + 4);
    configure(32, 2, 32'h0000_0010, 5, 1000);
    run_dump(120, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    check_failures();
    checks++;
    if (status_reads < 20) begin
      fail($sformatf("only %0d status reads on a slow channel", status_reads));
    end
    $display("lane_tb: %0d status reads", status_reads);
    expect_eq("failures", exp_failures, 0);
  endtask

  task automatic test_retire();
    prog_time = 3 * (4 * 32 + 4);
    busy_after_program[2] = 1'b1;
    configure(32, 4, 32'h0000_0400, 30, 20);
    run_dump(200, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    checks++;
    if (!retired[2]) begin
      fail("target held busy was not retired");
    end
    check_failures();
    expect_eq("failures after retirement", exp_failures, 1);
  endtask

  task automatic test_fail();
    prog_time = 2 * (4 * 32 + 4);
    fail_program_target = 1;
    fail_program_page   = 32'h0000_0702;
    configure(32, 3, 32'h0000_0700, 20, 16);
    run_dump(150, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    check_failures();
    expect_eq("program failures", exp_failures, 1);
    expect_eq("failed target", exp_fail_target, 1);
  endtask

  task automatic wait_mid_page(int pages);
    int guard;
    int target_pages;
    guard        = 0;
    target_pages = pages_confirmed + pages;
    while (!(ch_state == CH_DATA && ch_beats > 40 && pages_confirmed >= target_pages) && guard < 200000) begin
      @(posedge fch_clk);
      guard++;
    end
  endtask

  task automatic test_core_reset();
    int abandoned;
    prog_time = 3 * (4 * 64 + 4);
    configure(64, 4, 32'h0000_1000, 64, 16);
    abandoned = pages_abandoned;
    // three resets, so that the read pointer stands at a different slot each time
    for (int r = 0; r < 3; r++) begin
      run_dump(60 + 7 * r, 31);
      wait_mid_page(r);
      wait_fch(r * 37);
      pulse_core_reset(8);
      wait_fch(40);
      pad_known = 1'b0;
    end
    must_arrive_from = next_serial;
    run_dump(80, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    expect_eq("pages abandoned by the core resets", pages_abandoned - abandoned, 3);
    check_failures();
    expect_eq("failures", exp_failures, 0);
  endtask

  task automatic test_fch_reset();
    int          abandoned;
    logic [31:0] page_before;
    // targets stay busy across the reset, so that the lane must read them before reuse
    prog_time = 4 * (4 * 32 + 4);
    configure(32, 4, 32'h0000_2000, 32, 16);
    run_dump(120, 31);
    wait_mid_page(6);
    abandoned   = pages_abandoned;
    page_before = exp_page;
    pulse_fch_reset(8);
    must_arrive_from = next_serial;
    checks++;
    if (fwd_edges_in_reset != 0) begin
      fail("forwarded clock ran in reset");
    end
    // the register file sends the configuration again, without the pointer load
    wait_config_taken();
    pad_known = 1'b0;
    run_dump(80, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    expect_eq("pages abandoned by the fch reset", pages_abandoned - abandoned, 1);
    expect_eq("pointer load transfers", cfg_load_transfers, 1);
    checks++;
    if (exp_page < page_before) begin
      fail("round page index went back after the reset");
    end
    check_failures();
    expect_eq("failures", exp_failures, 0);
  endtask

  task automatic test_all_retired();
    prog_time = 2 * (4 * 32 + 4);
    for (int t = 0; t < 3; t++) begin
      busy_after_program[t] = 1'b1;
    end
    configure(32, 3, 32'h0000_3000, 2, 3);
    ignore_ready = 1'b1;
    run_dump(200, 31);
    wait_sent(400000);
    wait_fch(2000);
    checks++;
    if (lane_ready) begin
      fail("lane ready with every target retired");
    end
    checks++;
    if (!flush_done) begin
      fail("flush not done with every target retired");
    end
    expect_eq("retired targets", {retired[2], retired[1], retired[0]}, 3'b111);
    check_failures();
  endtask

  task automatic test_small();
    // one target, an interval of one and a page size below the minimum
    prog_time = 200;
    configure(8, 0, 32'hFFFF_FFFE, 1, 64);
    run_dump(60, 31);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
    check_failures();
    checks++;
    if (exp_page > 32'h0000_0100) begin
      fail("page index did not wrap");
    end
    // exact fits: records of 31 words fill a 64-word page twice
    flush_page_done = 1'b0;
    pad_known       = 1'b0;
    configure(64, 1, 32'h0000_0000, 0, 64);
    run_dump(10, -1);
    wait_sent(400000);
    wait_flush_done(400000);
    check_flush_end();
    check_arrivals();
  endtask

  // watchdog and run

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    debug = $test$plusargs("debug");
    must_arrive_from = 0;
    last_found       = -1;
    next_serial      = 0;
    for (int t = 0; t < T_MAX; t++) begin
      busy_until[t]         = 0;
      held_busy[t]          = 1'b0;
      busy_after_program[t] = 1'b0;
      last_failed[t]        = 1'b0;
      fail_next[t]          = 1'b0;
      unchecked[t]          = 1'b0;
      retired[t]            = 1'b0;
      programmed[t]         = 1'b0;
      not_ready_reads[t]    = 0;
    end
    for (int r = 0; r < MAX_REC; r++) begin
      rec_found[r] = 1'b0;
    end
    fail_program_target = -1;
    release_resets();
    start_lane();
    case (test_name)
      "stream": test_stream();
      "slow": test_slow();
      "retire": test_retire();
      "fail": test_fail();
      "core_reset": test_core_reset();
      "fch_reset": test_fch_reset();
      "all_retired": test_all_retired();
      "small": test_small();
      default: fail($sformatf("no test %s", test_name));
    endcase
    wait_fch(50);
    $display("lane_tb %s: %0d pages, %0d abandoned, %0d status reads, %0d checks, %0d errors",
             test_name, pages_confirmed, pages_abandoned, status_reads, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2s;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
