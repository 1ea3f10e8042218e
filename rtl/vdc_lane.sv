module vdc_lane #(
  parameter int ID = 0
) (
  input  logic        fch_clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        core_rst_fch_n,

  // staging write port from the crossbar, core_clk
  input  logic        st_we,
  input  logic [5:0]  st_waddr,
  input  logic [63:0] st_wdata,
  input  logic [1:0]  wr_ptr,

  output logic [1:0]  rd_ptr,
  output logic        lane_ready,
  output logic        flush_done,

  // flash channel
  output logic [15:0] dq,
  output logic [3:0]  ctl,
  output logic        fwd,
  input  logic [7:0]  status,
  input  logic        test_mode,

  // configuration from the register file
  input  logic [84:0] cfg_lane,
  input  logic        cfg_lane_tgl,
  output logic        cfg_lane_ack_tgl,

  // status snapshot to the register file
  output logic [56:0] stat_lane,
  output logic        stat_lane_tgl,
  input  logic        stat_lane_ack_tgl
);

  localparam logic [3:0] CTL_IDLE = 4'b0000;
  localparam logic [3:0] CTL_CMD  = 4'b0001;
  localparam logic [3:0] CTL_ADDR = 4'b0010;
  localparam logic [3:0] CTL_DATA = 4'b0100;

  localparam logic [7:0] OP_SETUP   = 8'h80;
  localparam logic [7:0] OP_CONFIRM = 8'h10;
  localparam logic [7:0] OP_STATUS  = 8'h70;

  // the status is sampled at the edge that ends the fourth cycle after the command
  localparam logic [15:0] SAMPLE_WAIT = 16'd4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_TAG,
    S_DATA,
    S_PAD,
    S_CONFIRM,
    S_SELECT,
    S_ADDR_LOW,
    S_ADDR_HIGH,
    S_STAT_WAIT,
    S_STAT_EVAL,
    S_POLL_WAIT,
    S_FINAL
  } state_t;

  // configuration bundle fields
  logic [15:0] bundle_page_words;
  logic [3:0]  bundle_targets;
  logic [31:0] bundle_page_base;
  logic [15:0] bundle_poll_interval;
  logic [15:0] bundle_poll_limit;
  logic        bundle_load_pointers;

  assign bundle_page_words    = cfg_lane[84:69];
  assign bundle_targets       = cfg_lane[68:65];
  assign bundle_page_base     = cfg_lane[64:33];
  assign bundle_poll_interval = cfg_lane[32:17];
  assign bundle_poll_limit    = cfg_lane[16:1];
  assign bundle_load_pointers = cfg_lane[0];

  // applied configuration
  logic        has_config;
  logic [15:0] page_words;
  logic [3:0]  targets;
  logic [15:0] poll_interval;
  logic [15:0] poll_limit;

  // round page index and target, kept through every reset
  logic [31:0] round_page;
  logic [3:0]  round_target;

  // lane state
  state_t      state;
  logic        stat_for_final;
  logic        in_dump;
  logic        page_open;
  logic [15:0] page_left;
  logic [3:0]  page_target;
  logic [31:0] page_index;
  logic [3:0]  check_target;
  logic [15:0] wait_count;
  logic [15:0] polls_left;
  logic [1:0]  beat;
  logic [4:0]  rec_word;
  logic [4:0]  rec_count;
  logic        rec_flush;
  logic [14:0] retired;
  logic [14:0] unchecked;
  logic [14:0] confirmed;
  logic [7:0]  failures;
  logic [3:0]  fail_target;
  logic [27:0] fail_page;
  logic        flush_done_q;
  logic        ready_q;
  logic [1:0]  status_q;
  logic [15:0] dq_q;
  logic [3:0]  ctl_q;
  logic [1:0]  rd_gray;

  // staging read side
  logic        stage_re;
  logic [5:0]  stage_raddr;
  logic [63:0] stage_rdata;

  vdc_rf_64x64 u_staging (
    .wclk  (core_clk),
    .we    (st_we),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .rclk  (fch_clk),
    .re    (stage_re),
    .raddr (stage_raddr),
    .rdata (stage_rdata)
  );

  // slot pointers
  logic       ptr_rst_n;
  logic [1:0] wr_sync;
  logic [1:0] rd_gray_inc;
  logic       slot;
  logic       avail;
  logic       avail_next;

  assign ptr_rst_n = rst_n & core_rst_fch_n;

  vdc_sync #(.WIDTH(2)) u_wr_ptr_sync (
    .clk   (fch_clk),
    .rst_n (ptr_rst_n),
    .d     (wr_ptr),
    .q     (wr_sync)
  );

  assign slot        = rd_gray[1] ^ rd_gray[0];
  assign rd_gray_inc = {rd_gray[0], ~rd_gray[1]};
  assign avail       = wr_sync != rd_gray;
  assign avail_next  = wr_sync != rd_gray_inc;

  // configuration handshake
  logic cfg_tgl_sync;
  logic cfg_ack;
  logic cfg_pending;

  vdc_sync #(.WIDTH(1)) u_cfg_sync (
    .clk   (fch_clk),
    .rst_n (rst_n),
    .d     (cfg_lane_tgl),
    .q     (cfg_tgl_sync)
  );

  assign cfg_pending = cfg_tgl_sync != cfg_ack;

  // target bookkeeping; target 15 reads as neither retired nor unchecked
  logic [15:0] retired_read;
  logic [15:0] unchecked_read;
  logic [15:0] confirmed_read;
  logic [14:0] target_mask;
  logic        all_retired;
  logic        round_wrap;
  logic        round_skip;
  logic [31:0] round_page_prev;
  logic [31:0] check_page;
  logic [5:0]  tag_need;
  logic        tag_fits;

  always_comb begin
    for (int t = 0; t < 15; t++) begin
      target_mask[t] = t < int'(targets);
    end
  end

  assign retired_read    = {1'b0, retired};
  assign unchecked_read  = {1'b0, unchecked};
  assign confirmed_read  = {1'b0, confirmed};
  assign all_retired     = has_config & (&(retired | ~target_mask));
  assign round_wrap      = {1'b0, round_target} + 5'd1 >= {1'b0, targets};
  assign round_skip      = round_target >= targets || retired_read[round_target];
  assign round_page_prev = round_page - 32'd1;

  // a target below the round target was written in this round, any other in the last one
  assign check_page = check_target < round_target ? round_page : round_page_prev;

  assign tag_need = {1'b0, stage_rdata[44:40]} + 6'd1;
  assign tag_fits = page_left >= {10'd0, tag_need};

  // sequencer
  state_t      state_next;
  logic [3:0]  out_ctl;
  logic [15:0] out_dq;
  logic        apply_cfg;
  logic        start_record;
  logic        discard;
  logic        take_tag;
  logic        next_word;
  logic        word_done;
  logic        record_done;
  logic        emit_setup;
  logic        emit_confirm;
  logic        emit_status;
  logic [3:0]  status_target;
  logic        start_check;
  logic        skip_target;
  logic        checked;
  logic        retire;
  logic        report_fail;
  logic        poll_again;
  logic        start_final;
  logic        next_final;
  logic        finish_flush;

  always_comb begin
    state_next    = state;
    out_ctl       = CTL_IDLE;
    out_dq        = '0;
    stage_re      = 1'b0;
    stage_raddr   = {slot, rec_word + 5'd1};
    apply_cfg     = 1'b0;
    start_record  = 1'b0;
    discard       = 1'b0;
    take_tag      = 1'b0;
    next_word     = 1'b0;
    word_done     = 1'b0;
    record_done   = 1'b0;
    emit_setup    = 1'b0;
    emit_confirm  = 1'b0;
    emit_status   = 1'b0;
    status_target = check_target;
    start_check   = 1'b0;
    skip_target   = 1'b0;
    checked       = 1'b0;
    retire        = 1'b0;
    report_fail   = 1'b0;
    poll_again    = 1'b0;
    start_final   = 1'b0;
    next_final    = 1'b0;
    finish_flush  = 1'b0;

    case (state)
      S_IDLE: begin
        if (cfg_pending && !in_dump) begin
          apply_cfg = 1'b1;
        end else if (avail && has_config && all_retired) begin
          discard = 1'b1;
        end else if (avail && has_config) begin
          stage_re     = 1'b1;
          stage_raddr  = {slot, 5'd0};
          start_record = 1'b1;
          state_next   = S_TAG;
        end
      end

      // the tag stays on the read port until the next read, so a page can be opened first
      S_TAG: begin
        if (!page_open) begin
          state_next = S_SELECT;
        end else if (!tag_fits) begin
          state_next = S_PAD;
        end else begin
          take_tag   = 1'b1;
          out_ctl    = CTL_DATA;
          out_dq     = stage_rdata[15:0];
          state_next = S_DATA;
        end
      end

      S_DATA: begin
        out_ctl = CTL_DATA;
        out_dq  = stage_rdata[16*beat +: 16];
        if (beat == 2'd3) begin
          word_done = 1'b1;
          if (rec_word != rec_count) begin
            next_word = 1'b1;
            stage_re  = 1'b1;
          end else begin
            record_done = 1'b1;
            if (page_left == 16'd1) begin
              state_next = S_CONFIRM;
            end else if (rec_flush) begin
              state_next = S_PAD;
            end else if (avail_next) begin
              stage_re     = 1'b1;
              stage_raddr  = {~slot, 5'd0};
              start_record = 1'b1;
              state_next   = S_TAG;
            end else begin
              state_next = S_IDLE;
            end
          end
        end
      end

      S_PAD: begin
        out_ctl = CTL_DATA;
        if (beat == 2'd3) begin
          word_done = 1'b1;
          if (page_left == 16'd1) begin
            state_next = S_CONFIRM;
          end
        end
      end

      // a record that did not fit is still in its slot, and the idle state reads its tag again
      S_CONFIRM: begin
        emit_confirm = 1'b1;
        out_ctl      = CTL_CMD;
        out_dq       = {4'd0, page_target, OP_CONFIRM};
        if (rec_flush) begin
          start_final = 1'b1;
          state_next  = S_FINAL;
        end else begin
          state_next = S_IDLE;
        end
      end

      S_SELECT: begin
        if (all_retired) begin
          state_next = S_IDLE;
        end else if (round_skip) begin
          skip_target = 1'b1;
        end else if (unchecked_read[round_target]) begin
          start_check   = 1'b1;
          emit_status   = 1'b1;
          status_target = round_target;
          state_next    = S_STAT_WAIT;
        end else begin
          emit_setup = 1'b1;
          out_ctl    = CTL_CMD;
          out_dq     = {4'd0, round_target, OP_SETUP};
          state_next = S_ADDR_LOW;
        end
      end

      S_ADDR_LOW: begin
        out_ctl    = CTL_ADDR;
        out_dq     = page_index[15:0];
        state_next = S_ADDR_HIGH;
      end

      S_ADDR_HIGH: begin
        out_ctl    = CTL_ADDR;
        out_dq     = page_index[31:16];
        state_next = S_TAG;
      end

      S_STAT_WAIT: begin
        if (wait_count == 16'd0) begin
          state_next = S_STAT_EVAL;
        end
      end

      S_STAT_EVAL: begin
        if (status_q[0]) begin
          checked     = 1'b1;
          report_fail = status_q[1];
          state_next  = stat_for_final ? S_FINAL : S_SELECT;
        end else if (polls_left <= 16'd1) begin
          retire      = 1'b1;
          report_fail = 1'b1;
          state_next  = stat_for_final ? S_FINAL : S_SELECT;
        end else begin
          poll_again = 1'b1;
          // the sample is registered, so an interval below 2 cannot be met and reads again at once
          if (poll_interval <= 16'd1) begin
            emit_status = 1'b1;
            state_next  = S_STAT_WAIT;
          end else begin
            state_next = S_POLL_WAIT;
          end
        end
      end

      S_POLL_WAIT: begin
        if (wait_count == 16'd0) begin
          emit_status = 1'b1;
          state_next  = S_STAT_WAIT;
        end
      end

      S_FINAL: begin
        if (check_target >= targets) begin
          finish_flush = 1'b1;
          state_next   = S_IDLE;
        end else if (unchecked_read[check_target]) begin
          start_check = 1'b1;
          emit_status = 1'b1;
          state_next  = S_STAT_WAIT;
        end else begin
          next_final = 1'b1;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase

    if (emit_status) begin
      out_ctl = CTL_CMD;
      out_dq  = {4'd0, status_target, OP_STATUS};
    end

    // a core reset abandons the open page and the staging slots without a confirm
    if (!core_rst_fch_n) begin
      state_next   = S_IDLE;
      out_ctl      = CTL_IDLE;
      out_dq       = '0;
      stage_re     = 1'b0;
      start_record = 1'b0;
      discard      = 1'b0;
      take_tag     = 1'b0;
      next_word    = 1'b0;
      word_done    = 1'b0;
      record_done  = 1'b0;
      emit_setup   = 1'b0;
      emit_confirm = 1'b0;
      emit_status  = 1'b0;
      start_check  = 1'b0;
      skip_target  = 1'b0;
      checked      = 1'b0;
      retire       = 1'b0;
      report_fail  = 1'b0;
      poll_again   = 1'b0;
      start_final  = 1'b0;
      next_final   = 1'b0;
      finish_flush = 1'b0;
    end
  end

  // sequencer state
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      stat_for_final <= 1'b0;
      check_target   <= '0;
      wait_count     <= '0;
      polls_left     <= '0;
    end else begin
      state <= state_next;

      if (start_check) begin
        stat_for_final <= state == S_FINAL;
        polls_left     <= poll_limit;
      end else if (poll_again) begin
        polls_left <= polls_left - 16'd1;
      end

      if (state == S_SELECT) begin
        check_target <= round_target;
      end else if (start_final) begin
        check_target <= '0;
      end else if (next_final) begin
        check_target <= check_target + 4'd1;
      end

      if (emit_status) begin
        wait_count <= SAMPLE_WAIT;
      end else if (poll_again) begin
        wait_count <= poll_interval - 16'd2;
      end else if (wait_count != 16'd0) begin
        wait_count <= wait_count - 16'd1;
      end
    end
  end

  // record and page counters
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      beat        <= '0;
      rec_word    <= '0;
      rec_count   <= '0;
      rec_flush   <= 1'b0;
      page_open   <= 1'b0;
      page_left   <= '0;
      page_target <= '0;
      page_index  <= '0;
      rd_gray     <= '0;
    end else begin
      if (!core_rst_fch_n) begin
        beat <= '0;
      end else if (take_tag) begin
        beat <= 2'd1;
      end else if (state == S_DATA || state == S_PAD) begin
        beat <= beat + 2'd1;
      end

      if (take_tag) begin
        rec_word  <= '0;
        rec_count <= stage_rdata[44:40];
        rec_flush <= stage_rdata[52];
      end else if (next_word) begin
        rec_word <= rec_word + 5'd1;
      end

      if (!core_rst_fch_n) begin
        page_open <= 1'b0;
      end else if (emit_setup) begin
        page_open <= 1'b1;
      end else if (emit_confirm) begin
        page_open <= 1'b0;
      end

      if (emit_setup) begin
        page_left   <= page_words;
        page_target <= round_target;
        page_index  <= round_page;
      end else if (word_done) begin
        page_left <= page_left - 16'd1;
      end

      if (!core_rst_fch_n) begin
        rd_gray <= '0;
      end else if (record_done || discard) begin
        rd_gray <= rd_gray_inc;
      end
    end
  end

  // the round pointers have no reset, and nothing reads them before a configuration has loaded them
  always_ff @(posedge fch_clk) begin
    if (rst_n && apply_cfg && bundle_load_pointers) begin
      round_page   <= bundle_page_base;
      round_target <= '0;
    end else if (rst_n && (emit_setup || skip_target) && round_wrap) begin
      round_page   <= round_page + 32'd1;
      round_target <= '0;
    end else if (rst_n && (emit_setup || skip_target)) begin
      round_target <= round_target + 4'd1;
    end
  end

  // configuration
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      has_config <= 1'b0;
    end else if (apply_cfg) begin
      cfg_ack    <= cfg_tgl_sync;
      has_config <= 1'b1;
    end
  end

  always_ff @(posedge fch_clk) begin
    if (apply_cfg) begin
      page_words    <= bundle_page_words < 16'd32 ? 16'd32 : bundle_page_words;
      targets       <= bundle_targets == 4'd0 ? 4'd1 : bundle_targets;
      poll_interval <= bundle_poll_interval;
      poll_limit    <= bundle_poll_limit;
    end
  end

  // targets and failures
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      // a program confirmed before the reset may still run, so every target is read before reuse;
      // its page is no longer known, so only programs confirmed since the reset report a failure
      unchecked   <= '1;
      confirmed   <= '0;
      retired     <= '0;
      failures    <= '0;
      fail_target <= '0;
      fail_page   <= '0;
    end else begin
      if (emit_confirm) begin
        unchecked[page_target] <= 1'b1;
        confirmed[page_target] <= 1'b1;
      end
      if (checked || retire) begin
        unchecked[check_target] <= 1'b0;
        confirmed[check_target] <= 1'b0;
      end
      if (retire) begin
        retired[check_target] <= 1'b1;
      end
      if (report_fail && confirmed_read[check_target]) begin
        failures    <= failures == 8'hFF ? failures : failures + 8'd1;
        fail_target <= check_target;
        fail_page   <= check_page[27:0];
      end
    end
  end

  // dump and flush
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      in_dump      <= 1'b0;
      flush_done_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (!core_rst_fch_n || all_retired || finish_flush) begin
        in_dump <= 1'b0;
      end else if (start_record) begin
        in_dump <= 1'b1;
      end

      if (all_retired || finish_flush) begin
        flush_done_q <= 1'b1;
      end else if (start_record) begin
        flush_done_q <= 1'b0;
      end

      ready_q <= has_config & ~all_retired;
    end
  end

  assign rd_ptr     = rd_gray;
  assign flush_done = flush_done_q;
  assign lane_ready = ready_q;

  // pins
  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      status_q <= '0;
      dq_q     <= '0;
      ctl_q    <= CTL_IDLE;
    end else begin
      status_q <= status[1:0];
      dq_q     <= out_dq;
      ctl_q    <= out_ctl;
    end
  end

  assign dq  = dq_q;
  assign ctl = ctl_q;

  // the reset stops the clock at once, and the gate's latch keeps a pulse that has begun whole
  logic fwd_enable;

  assign fwd_enable = has_config & rst_n;

  vdc_icg u_fwd_gate (
    .clk     (fch_clk),
    .en      (fwd_enable),
    .test_en (test_mode),
    .gclk    (fwd)
  );

  // status snapshot
  logic        stat_ack_sync;
  logic        stat_tgl;
  logic [56:0] stat_hold;

  vdc_sync #(.WIDTH(1)) u_stat_ack_sync (
    .clk   (fch_clk),
    .rst_n (rst_n),
    .d     (stat_lane_ack_tgl),
    .q     (stat_ack_sync)
  );

  always_ff @(posedge fch_clk) begin
    if (!rst_n) begin
      stat_tgl <= 1'b0;
    end else if (stat_ack_sync == stat_tgl) begin
      stat_tgl <= ~stat_tgl;
    end
  end

  always_ff @(posedge fch_clk) begin
    if (stat_ack_sync == stat_tgl) begin
      stat_hold <= {retired, failures, flush_done_q, fail_target, fail_page, has_config};
    end
  end

  assign stat_lane         = stat_hold;
  assign stat_lane_tgl     = stat_tgl;
  assign cfg_lane_ack_tgl  = cfg_ack;

endmodule
