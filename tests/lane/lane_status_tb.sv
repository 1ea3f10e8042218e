`timescale 1ps/1ps

module lane_status_tb;

  localparam int CORE_HALF = 345;
  localparam int FCH_HALF  = 625;
  localparam int MGMT_HALF = 5000;
  localparam int TARGETS   = 16;
  localparam int PAGE      = 32;

  localparam logic [3:0] CTL_IDLE = 4'b0000;
  localparam logic [3:0] CTL_CMD  = 4'b0001;
  localparam logic [3:0] CTL_ADDR = 4'b0010;
  localparam logic [3:0] CTL_DATA = 4'b0100;

  int    checks = 0;
  int    errors = 0;
  string test_name;

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic expect_eq(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end
  endtask

  // clocks and resets

  logic core_clk = 1'b0;
  logic fch_clk  = 1'b0;
  logic mgmt_clk = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #FCH_HALF fch_clk = ~fch_clk;
  always #MGMT_HALF mgmt_clk = ~mgmt_clk;

  logic reset_raw_n = 1'b1;
  logic fch_rst_n;
  logic core_rst_fch_n;
  logic core_rst_n;
  logic mgmt_rst_n;

  vdc_rst_sync u_fch_rst (
    .clk       (fch_clk),
    .arst_n    (reset_raw_n),
    .rst_n_out (fch_rst_n)
  );

  vdc_rst_sync u_core_rst_fch (
    .clk       (fch_clk),
    .arst_n    (reset_raw_n),
    .rst_n_out (core_rst_fch_n)
  );

  vdc_rst_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (reset_raw_n),
    .rst_n_out (core_rst_n)
  );

  vdc_rst_sync u_mgmt_rst (
    .clk       (mgmt_clk),
    .arst_n    (reset_raw_n),
    .rst_n_out (mgmt_rst_n)
  );

  // device under test

  logic        st_we = 1'b0;
  logic [5:0]  st_waddr = '0;
  logic [63:0] st_wdata = '0;
  logic [1:0]  wr_ptr = '0;
  logic        write_we = 1'b0;
  logic [5:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  logic [1:0]  write_ptr = '0;

  // the writer task's values leave through a register, as the crossbar's do, because the staging
  // buffer's gated write clock rises in the same step as the edge, and in Verilator it would see
  // values that a task set after that edge
  always @(posedge core_clk) begin
    st_we    <= write_we;
    st_waddr <= write_addr;
    st_wdata <= write_data;
    wr_ptr   <= write_ptr;
  end
  logic [1:0]  rd_ptr;
  logic        lane_ready;
  logic        flush_done;
  logic [15:0] dq;
  logic [3:0]  ctl;
  logic        fwd;
  logic [7:0]  status = '0;
  logic [84:0] cfg_lane = '0;
  logic        cfg_lane_tgl = 1'b0;
  logic        cfg_lane_ack_tgl;
  logic [56:0] stat_lane;
  logic        stat_lane_tgl;
  logic        stat_lane_ack_tgl = 1'b0;

  vdc_lane #(.ID(5)) dut (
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

  // staging writer, as the crossbar fills a slot: data rows, the tag, then the pointer

  int          written = 0;
  logic [1:0]  rd_sync [2] = '{2'd0, 2'd0};
  logic        ready_sync [2] = '{1'b0, 1'b0};
  logic [63:0] expected [$];
  int          serial = 0;

  always @(posedge core_clk) begin
    rd_sync[1]    <= rd_sync[0];
    rd_sync[0]    <= rd_ptr;
    ready_sync[1] <= ready_sync[0];
    ready_sync[0] <= lane_ready;
  end

  function automatic int from_gray(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] to_gray(int count);
    logic [1:0] binary;
    binary = 2'(count);
    return binary ^ (binary >> 1);
  endfunction

  task automatic send_record(int count, bit flush);
    logic [63:0] tag;
    logic [63:0] word;
    int          guard;
    guard = 0;
    do begin
      @(posedge core_clk);
      guard++;
    end while (!(ready_sync[1] && 2'(written - from_gray(rd_sync[1])) < 2'd2) && guard < 200000);
    if (guard >= 200000) begin
      fail("no staging slot came free");
      return;
    end
    tag        = '0;
    tag[31:0]  = flush ? 32'd0 : 32'(serial);
    tag[44:40] = 5'(count);
    tag[48]    = !flush;
    tag[49]    = !flush;
    tag[52]    = flush;
    tag[59:56] = flush ? 4'd15 : 4'd2;
    tag[63:60] = 4'hA;
    serial++;
    expected.push_back(tag);
    for (int row = 1; row <= count; row++) begin
      word = {$urandom, $urandom} | 64'd1;
      expected.push_back(word);
      write_we   <= 1'b1;
      write_addr <= {written[0], 5'(row)};
      write_data <= word;
      @(posedge core_clk);
    end
    write_we   <= 1'b1;
    write_addr <= {written[0], 5'd0};
    write_data <= tag;
    @(posedge core_clk);
    write_we <= 1'b0;
    written++;
    write_ptr <= to_gray(written);
    // every data record here fills a page, so a flush opens a page of its own, which the
    // padding fills with zero words
    if (flush) begin
      repeat (PAGE - 1) expected.push_back(64'd0);
    end
  endtask

  // configuration and status as the register file sends and takes them

  logic        cfg_ack_sync [2] = '{1'b0, 1'b0};
  logic [56:0] snapshot;
  int          snapshots = 0;
  logic        stat_sync [2] = '{1'b0, 1'b0};

  always @(posedge mgmt_clk) begin
    cfg_ack_sync[1] <= cfg_ack_sync[0];
    cfg_ack_sync[0] <= cfg_lane_ack_tgl;
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      stat_sync[0]      <= 1'b0;
      stat_sync[1]      <= 1'b0;
      stat_lane_ack_tgl <= 1'b0;
    end else begin
      stat_sync[1] <= stat_sync[0];
      stat_sync[0] <= stat_lane_tgl;
      if (stat_sync[1] != stat_lane_ack_tgl) begin
        snapshot          <= stat_lane;
        stat_lane_ack_tgl <= stat_sync[1];
        snapshots++;
      end
    end
  end

  // waits for a snapshot taken wholly after the call
  task automatic fresh_snapshot();
    int seen;
    seen = snapshots;
    while (snapshots < seen + 2) begin
      @(posedge mgmt_clk);
    end
  endtask

  // flash channel

  int          cycle = 0;
  int          program_time = 30;
  int          busy_until [TARGETS];
  bit          held [TARGETS];
  bit          hold_page_valid = 1'b0;
  int          hold_target;
  logic [31:0] hold_page;
  bit          fail_every = 1'b0;
  bit          failed [TARGETS];
  bit          unchecked [TARGETS];
  bit          retired [TARGETS];
  int          held_reads [TARGETS];
  logic [31:0] last_page [TARGETS];
  int          model_targets = 1;
  int          model_limit = 1;
  logic [31:0] model_base;
  int          round_target = 0;
  logic [31:0] round_page;
  int          programs = 0;
  int          failures = 0;
  int          fail_target = 0;
  logic [31:0] fail_page = '0;

  int          status_cycle = -100;
  int          status_target = 0;
  bit          open = 1'b0;
  int          open_target;
  logic [31:0] open_page;
  int          address_cycles;
  int          beats;
  logic [63:0] word;

  function automatic bit ready(int target);
    return !held[target] && cycle >= busy_until[target];
  endfunction

  // the status is the true value from the second cycle after the command until the next one,
  // and its inverse before, so that a lane that samples early reads the wrong value
  always @(posedge fch_clk) begin
    logic [1:0] value;
    cycle++;
    #1;
    value = {failed[status_target], ready(status_target)};
    status = {6'd0, cycle >= status_cycle + 2 ? value : ~value};
    if (cycle == status_cycle + 4) begin
      on_status_sample();
    end
  end

  always @(negedge fwd) begin
    if (fch_rst_n) begin
      on_cycle();
    end
  end

  task automatic advance_round();
    round_target++;
    if (round_target >= model_targets) begin
      round_target = 0;
      round_page++;
    end
  endtask

  task automatic on_command(logic [7:0] opcode, int target);
    checks++;
    if (target >= model_targets || retired[target]) begin
      fail($sformatf("command %h to target %0d, which is retired or out of range", opcode, target));
    end
    case (opcode)
      8'h70: begin
        status_cycle  = cycle;
        status_target = target;
        if (held[target]) begin
          held_reads[target]++;
        end
      end
      8'h80: begin
        while (retired[round_target]) begin
          advance_round();
        end
        expect_eq("setup target", target, round_target);
        checks++;
        if (!ready(target) || unchecked[target]) begin
          fail($sformatf("program setup on target %0d, busy or unchecked", target));
        end
        open           = 1'b1;
        open_target    = target;
        open_page      = round_page;
        address_cycles = 0;
        beats          = 0;
        advance_round();
      end
      8'h10: begin
        checks++;
        if (!open || target != open_target || address_cycles != 2 || beats != 4 * PAGE) begin
          fail($sformatf("confirm on target %0d after %0d address and %0d data cycles", target,
                         address_cycles, beats));
        end
        open                = 1'b0;
        programs++;
        busy_until[target]  = cycle + program_time;
        failed[target]      = fail_every;
        unchecked[target]   = 1'b1;
        last_page[target]   = open_page;
        if (hold_page_valid && target == hold_target && open_page == hold_page) begin
          held[target] = 1'b1;
        end
      end
      default: begin
        fail($sformatf("opcode %h", opcode));
      end
    endcase
  endtask

  // the lane samples in the fourth cycle after the command, and a held target is retired on its
  // last allowed read
  task automatic on_status_sample();
    int target;
    target = status_target;
    if (held[target]) begin
      if (held_reads[target] == model_limit) begin
        retired[target]   = 1'b1;
        unchecked[target] = 1'b0;
        note_failure(target, last_page[target]);
      end
    end else if (ready(target) && unchecked[target]) begin
      if (failed[target]) begin
        note_failure(target, last_page[target]);
      end
      unchecked[target] = 1'b0;
    end
  endtask

  task automatic note_failure(int target, logic [31:0] page);
    failures++;
    fail_target = target;
    fail_page   = page;
  endtask

  task automatic on_cycle();
    case (ctl)
      CTL_IDLE: begin
      end
      CTL_CMD: begin
        checks++;
        if (dq[15:12] != 4'd0) begin
          fail("command bits 15:12 set");
        end
        on_command(dq[7:0], int'(dq[11:8]));
      end
      CTL_ADDR: begin
        checks++;
        if (!open || address_cycles >= 2) begin
          fail("address cycle outside a setup");
        end else begin
          expect_eq("page index half", dq, address_cycles == 0 ? open_page[15:0] : open_page[31:16]);
          address_cycles++;
        end
      end
      CTL_DATA: begin
        checks++;
        if (!open || address_cycles != 2) begin
          fail("data cycle outside a page");
        end
        word[16*(beats%4) +: 16] = dq;
        beats++;
        if (beats % 4 == 0) begin
          checks++;
          if (expected.size() == 0) begin
            fail("page word with none expected");
          end else begin
            expect_eq($sformatf("word %0d of page %0d", beats / 4 - 1, open_page), word, expected.pop_front());
          end
        end
      end
      default: begin
        fail($sformatf("cycle type %b", ctl));
      end
    endcase
  endtask

  task automatic configure(int page_words, int targets, logic [31:0] base, int interval, int limit);
    int guard;
    @(posedge mgmt_clk);
    cfg_lane     <= {16'(page_words), 4'(targets), base, 16'(interval), 16'(limit), 1'b1};
    cfg_lane_tgl <= ~cfg_lane_tgl;
    model_targets  = targets;
    model_base     = base;
    model_limit    = limit;
    guard = 0;
    do begin
      @(posedge mgmt_clk);
      guard++;
    end while (cfg_ack_sync[1] != cfg_lane_tgl && guard < 1000);
    if (guard >= 1000) begin
      fail("configuration never acknowledged");
    end
  endtask

  // dumps

  task automatic dump(int records);
    int guard;
    for (int r = 0; r < records; r++) begin
      send_record(PAGE - 1, 1'b0);
    end
    send_record(0, 1'b1);
    guard = 0;
    while (!(flush_done && expected.size() == 0) && guard < 2000000) begin
      @(posedge fch_clk);
      guard++;
    end
    if (guard >= 2000000) begin
      fail("flush never done");
    end
    fresh_snapshot();
  endtask

  task automatic check_snapshot(int retired_mask);
    expect_eq("retired", snapshot[56:42], retired_mask);
    expect_eq("failures", snapshot[41:34], failures > 255 ? 255 : failures);
    expect_eq("flush done", snapshot[33], 1);
    expect_eq("failed target", snapshot[32:29], fail_target);
    expect_eq("failed page", snapshot[28:1], fail_page[27:0]);
    expect_eq("has config", snapshot[0], 1);
  endtask

  // every program fails on one target, so the count passes 255 in the second dump and must stay
  task automatic test_saturate();
    fail_every = 1'b1;
    configure(PAGE, 1, 32'h0F00_0000, 2, 64);
    round_page = model_base;
    dump(200);
    expect_eq("programs of the first dump", programs, 201);
    check_snapshot(0);
    dump(100);
    expect_eq("failures reported to the model", failures, 302);
    check_snapshot(0);
  endtask

  // the last program on target 1 stays busy, so the final check must retire it after the
  // poll limit and report its page as failed before the flush is done
  task automatic test_final_retire();
    program_time = 8;
    configure(PAGE, 2, 32'h0000_0400, 8, 3);
    round_page      = model_base;
    hold_page_valid = 1'b1;
    hold_target     = 1;
    hold_page       = model_base + 32'd1;
    dump(4);
    expect_eq("programs", programs, 5);
    expect_eq("status reads of the held target", held_reads[1], 3);
    expect_eq("failures reported to the model", failures, 1);
    check_snapshot(2);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "saturate";
    end
    for (int t = 0; t < TARGETS; t++) begin
      busy_until[t] = 0;
      held[t]       = 1'b0;
      failed[t]     = 1'b0;
      unchecked[t]  = 1'b1;
      retired[t]    = 1'b0;
      held_reads[t] = 0;
      last_page[t]  = '0;
    end
    #10;
    reset_raw_n = 1'b0;
    repeat (8) @(posedge mgmt_clk);
    reset_raw_n = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    case (test_name)
      "saturate": test_saturate();
      "final_retire": test_final_retire();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("lane_status_tb %s: %0d programs, %0d failures, %0d checks, %0d errors",
             test_name, programs, failures, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #1s;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
