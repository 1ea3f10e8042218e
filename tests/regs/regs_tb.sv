`timescale 1ps/1ps

module regs_tb #(
  parameter int N_ENGINES = 6
);

  localparam int CORE_HALF = 345;
  localparam int FCH_HALF  = 625;
  localparam int MGMT_HALF = 5000;
  localparam int ACK_LIMIT = 4;

  localparam logic [15:0] ID               = 16'h000;
  localparam logic [15:0] CTRL             = 16'h004;
  localparam logic [15:0] COMMIT           = 16'h008;
  localparam logic [15:0] DUMP_BASE        = 16'h010;
  localparam logic [15:0] DUMP_BLOCKS      = 16'h014;
  localparam logic [15:0] BUDGET           = 16'h018;
  localparam logic [15:0] RESERVE          = 16'h01C;
  localparam logic [15:0] PAGE_WORDS       = 16'h020;
  localparam logic [15:0] TARGETS          = 16'h024;
  localparam logic [15:0] PAGE_BASE        = 16'h028;
  localparam logic [15:0] POLL             = 16'h02C;
  localparam logic [15:0] ENGINES          = 16'h030;
  localparam logic [15:0] STATE            = 16'h040;
  localparam logic [15:0] BLOCKS_STARTED   = 16'h044;
  localparam logic [15:0] BLOCKS_DONE      = 16'h048;
  localparam logic [15:0] BLOCKS_RAW       = 16'h04C;
  localparam logic [15:0] BLOCKS_ABANDONED = 16'h050;
  localparam logic [15:0] CHUNKS_LOST      = 16'h054;
  localparam logic [15:0] CYCLES_LEFT      = 16'h058;
  localparam logic [15:0] LANE_STATUS      = 16'h060;
  localparam logic [15:0] LANE_FAIL_PAGE   = 16'h080;

  localparam logic [31:0] ENGINES_MASK = 32'((64'd1 << N_ENGINES) - 1);

  int checks = 0;
  int errors = 0;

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
  logic mgmt_rst_raw_n = 1'b1;
  logic core_rst_raw_n = 1'b1;
  logic fch_rst_raw_n  = 1'b1;

  initial begin
    #10;
    mgmt_rst_raw_n = 1'b0;
    core_rst_raw_n = 1'b0;
    fch_rst_raw_n  = 1'b0;
  end
  logic mgmt_rst_n;
  logic core_rst_mgmt_n;
  logic fch_rst_mgmt_n;
  logic core_rst_n;
  logic fch_rst_n;

  vdc_rst_sync u_mgmt_rst (
    .clk       (mgmt_clk),
    .arst_n    (mgmt_rst_raw_n),
    .rst_n_out (mgmt_rst_n)
  );

  vdc_rst_sync u_core_rst_mgmt (
    .clk       (mgmt_clk),
    .arst_n    (core_rst_raw_n),
    .rst_n_out (core_rst_mgmt_n)
  );

  vdc_rst_sync u_fch_rst_mgmt (
    .clk       (mgmt_clk),
    .arst_n    (fch_rst_raw_n),
    .rst_n_out (fch_rst_mgmt_n)
  );

  vdc_rst_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_raw_n),
    .rst_n_out (core_rst_n)
  );

  vdc_rst_sync u_fch_rst (
    .clk       (fch_clk),
    .arst_n    (fch_rst_raw_n),
    .rst_n_out (fch_rst_n)
  );

  // device under test

  logic             pwr_fail_n;
  logic             reg_req;
  logic             reg_wr;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [114:0]     cfg_core;
  logic             cfg_core_tgl;
  logic             cfg_core_ack_tgl;
  logic [84:0]      cfg_lane;
  logic             cfg_lane_tgl;
  logic [7:0]       cfg_lane_ack_tgl;
  logic             start_tgl;
  logic             start_ack_tgl;
  logic [199:0]     stat_core;
  logic             stat_core_tgl;
  logic             stat_core_ack_tgl;
  logic [7:0][56:0] stat_lane;
  logic [7:0]       stat_lane_tgl;
  logic [7:0]       stat_lane_ack_tgl;

  vdc_regs #(.N_ENGINES(N_ENGINES)) dut (
    .mgmt_clk          (mgmt_clk),
    .rst_n             (mgmt_rst_n),
    .core_rst_mgmt_n   (core_rst_mgmt_n),
    .fch_rst_mgmt_n    (fch_rst_mgmt_n),
    .pwr_fail_n        (pwr_fail_n),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_core          (cfg_core),
    .cfg_core_tgl      (cfg_core_tgl),
    .cfg_core_ack_tgl  (cfg_core_ack_tgl),
    .cfg_lane          (cfg_lane),
    .cfg_lane_tgl      (cfg_lane_tgl),
    .cfg_lane_ack_tgl  (cfg_lane_ack_tgl),
    .start_tgl         (start_tgl),
    .start_ack_tgl     (start_ack_tgl),
    .stat_core         (stat_core),
    .stat_core_tgl     (stat_core_tgl),
    .stat_core_ack_tgl (stat_core_ack_tgl),
    .stat_lane         (stat_lane),
    .stat_lane_tgl     (stat_lane_tgl),
    .stat_lane_ack_tgl (stat_lane_ack_tgl)
  );

  // core model: configuration and start receivers, status sender

  logic [114:0] core_cfg_seen;
  int           core_transfers = 0;
  int           core_starts = 0;
  bit           core_hold = 0;
  bit           core_start_hold = 0;
  bit           core_has_config = 0;
  logic [199:0] core_status;
  logic         core_cfg_sync1;
  logic         core_cfg_sync2;
  logic         core_cfg_ack;
  logic         core_start_sync1;
  logic         core_start_sync2;
  logic         core_start_ack;
  logic         core_stat_sync1;
  logic         core_stat_sync2;
  logic         core_stat_tgl;

  initial begin
    cfg_core_ack_tgl = 1'b0;
    start_ack_tgl    = 1'b0;
    stat_core        = '0;
    stat_core_tgl    = 1'b0;
    core_status      = '0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cfg_sync1   = 1'b0;
      core_cfg_sync2   = 1'b0;
      core_cfg_ack     = 1'b0;
      core_start_sync1 = 1'b0;
      core_start_sync2 = 1'b0;
      core_start_ack   = 1'b0;
      core_stat_sync1  = 1'b0;
      core_stat_sync2  = 1'b0;
      core_stat_tgl    = 1'b0;
      core_has_config  = 1'b0;
    end else begin
      core_cfg_sync2 = core_cfg_sync1;
      core_cfg_sync1 = cfg_core_tgl;
      if (core_cfg_sync2 != core_cfg_ack && !core_hold) begin
        core_cfg_seen   = cfg_core;
        core_cfg_ack    = core_cfg_sync2;
        core_has_config = 1'b1;
        core_transfers++;
      end
      core_start_sync2 = core_start_sync1;
      core_start_sync1 = start_tgl;
      if (core_start_sync2 != core_start_ack && !core_start_hold) begin
        core_start_ack = core_start_sync2;
        core_starts++;
      end
      core_stat_sync2 = core_stat_sync1;
      core_stat_sync1 = stat_core_ack_tgl;
      if (core_stat_sync2 == core_stat_tgl) begin
        stat_core <= {core_status[199:1], core_has_config};
        core_stat_tgl = ~core_stat_tgl;
      end
    end
    cfg_core_ack_tgl <= core_cfg_ack;
    start_ack_tgl    <= core_start_ack;
    stat_core_tgl    <= core_stat_tgl;
  end

  // lane models

  logic [84:0] lane_cfg_seen [8];
  int          lane_transfers [8];
  int          lane_loads [8];
  bit          lane_hold [8];
  bit          lane_has_config [8];
  logic [56:0] lane_status [8];
  logic        lane_cfg_sync1 [8];
  logic        lane_cfg_sync2 [8];
  logic        lane_cfg_ack [8];
  logic        lane_stat_sync1 [8];
  logic        lane_stat_sync2 [8];
  logic        lane_stat_tgl [8];

  initial begin
    cfg_lane_ack_tgl = '0;
    stat_lane        = '0;
    stat_lane_tgl    = '0;
    for (int l = 0; l < 8; l++) begin
      lane_status[l]     = '0;
      lane_transfers[l]  = 0;
      lane_loads[l]      = 0;
      lane_hold[l]       = 1'b0;
      lane_has_config[l] = 1'b0;
    end
  end

  always @(posedge fch_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!fch_rst_n) begin
        lane_cfg_sync1[l]  = 1'b0;
        lane_cfg_sync2[l]  = 1'b0;
        lane_cfg_ack[l]    = 1'b0;
        lane_stat_sync1[l] = 1'b0;
        lane_stat_sync2[l] = 1'b0;
        lane_stat_tgl[l]   = 1'b0;
        lane_has_config[l] = 1'b0;
      end else begin
        lane_cfg_sync2[l] = lane_cfg_sync1[l];
        lane_cfg_sync1[l] = cfg_lane_tgl;
        if (lane_cfg_sync2[l] != lane_cfg_ack[l] && !lane_hold[l]) begin
          lane_cfg_seen[l]   = cfg_lane;
          lane_cfg_ack[l]    = lane_cfg_sync2[l];
          lane_has_config[l] = 1'b1;
          lane_transfers[l]++;
          if (cfg_lane[0]) begin
            lane_loads[l]++;
          end
        end
        lane_stat_sync2[l] = lane_stat_sync1[l];
        lane_stat_sync1[l] = stat_lane_ack_tgl[l];
        if (lane_stat_sync2[l] == lane_stat_tgl[l]) begin
          stat_lane[l] <= {lane_status[l][56:1], lane_has_config[l]};
          lane_stat_tgl[l] = ~lane_stat_tgl[l];
        end
      end
      cfg_lane_ack_tgl[l] <= lane_cfg_ack[l];
      stat_lane_tgl[l]    <= lane_stat_tgl[l];
    end
  end

  // register port host

  bit in_access = 0;

  task automatic access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                        output int cycles);
    @(posedge mgmt_clk);
    #1;
    in_access = 1'b1;
    reg_req   = 1'b1;
    reg_wr    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    while (!reg_ack && cycles < 100000) begin
      @(posedge mgmt_clk);
      #1;
      cycles++;
    end
    rdata = reg_rdata;
    // the data stays valid while the acknowledge is high
    repeat (2) begin
      @(posedge mgmt_clk);
      #1;
      checks++;
      if (!reg_ack || reg_rdata != rdata) begin
        fail($sformatf("acknowledge or read data of %h moved before the request fell", addr));
      end
    end
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge mgmt_clk);
      #1;
    end
    in_access = 1'b0;
  endtask

  task automatic read(logic [15:0] addr, output logic [31:0] rdata);
    int cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
    checks++;
    if (cycles > ACK_LIMIT) begin
      fail($sformatf("read of %h acknowledged after %0d cycles", addr, cycles));
    end
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] wdata);
    int          cycles;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata, cycles);
    checks++;
    if (cycles > ACK_LIMIT) begin
      fail($sformatf("write of %h acknowledged after %0d cycles", addr, cycles));
    end
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] wanted);
    logic [31:0] value;
    read(addr, value);
    expect_eq($sformatf("register %h", addr), value, wanted);
  endtask

  // an acknowledge that comes before the checked reset ends is an error, and one that never comes too
  logic [31:0] late_value;
  int          late_cycles = 0;
  bit          late_done = 0;

  task automatic late_access(bit write, logic [15:0] addr, logic [31:0] wdata);
    late_done = 1'b0;
    fork
      begin
        access(write, addr, wdata, late_value, late_cycles);
        late_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_late(string what);
    int guard;
    guard = 0;
    while (!late_done && guard < 200) begin
      @(posedge mgmt_clk);
      guard++;
    end
    checks++;
    if (!late_done) begin
      fail($sformatf("%s never acknowledged", what));
    end
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  // renewal of every snapshot takes a few mgmt cycles
  task automatic wait_snapshots();
    wait_mgmt(12);
  endtask

  // scenarios

  logic [31:0] value;

  logic [114:0] core_bundle;
  logic [83:0]  lane_fields;

  task automatic program_config(int seed);
    logic [31:0] r [10];
    for (int i = 0; i < 10; i++) begin
      r[i] = $urandom;
    end
    write(CTRL, {31'd0, r[0][0]});
    write(DUMP_BASE, r[1]);
    write(DUMP_BLOCKS, r[2]);
    write(BUDGET, r[3]);
    write(RESERVE, r[4]);
    write(ENGINES, r[5]);
    write(PAGE_WORDS, r[6]);
    write(TARGETS, r[7]);
    write(PAGE_BASE, r[8]);
    write(POLL, r[9]);
    core_bundle = {r[0][0], r[1][27:0], r[2][23:0], r[3], r[4][23:0], 6'(r[5] & ENGINES_MASK)};
    lane_fields = {r[6][15:0], r[7][3:0], r[8], r[9][15:0], r[9][31:16]};
  endtask

  task automatic check_delivered(bit load, string what);
    expect_eq({what, ": core bundle"}, core_cfg_seen, core_bundle);
    for (int l = 0; l < 8; l++) begin
      expect_eq({what, ": lane bundle"}, lane_cfg_seen[l], {lane_fields, load});
    end
  endtask

  task automatic test_reset_values();
    expect_read(ID, 32'h5644_4301);
    expect_read(CTRL, 32'd0);
    expect_read(COMMIT, 32'd0);
    expect_read(DUMP_BASE, 32'd0);
    expect_read(DUMP_BLOCKS, 32'd0);
    expect_read(BUDGET, 32'd0);
    expect_read(RESERVE, 32'd0);
    expect_read(PAGE_WORDS, 32'd2048);
    expect_read(TARGETS, 32'd4);
    expect_read(PAGE_BASE, 32'd0);
    expect_read(POLL, 32'h0010_0040);
    expect_read(ENGINES, 32'h3F & ENGINES_MASK);
    expect_read(STATE, 32'd0);
    for (logic [15:0] a = BLOCKS_STARTED; a <= CYCLES_LEFT; a += 4) begin
      expect_read(a, 32'd0);
    end
    for (int l = 0; l < 8; l++) begin
      expect_read(LANE_STATUS + 16'(4 * l), 32'd0);
      expect_read(LANE_FAIL_PAGE + 16'(4 * l), 32'd0);
    end
    expect_eq("transfers before a commit", core_transfers + lane_transfers[0], 0);
  endtask

  task automatic test_access();
    logic [15:0] unmapped [7];
    logic [15:0] rw [10];
    logic [31:0] masks [10];
    logic [31:0] saved [10];
    unmapped = '{16'h00C, 16'h034, 16'h03C, 16'h05C, 16'h0A0, 16'hFFFC, 16'h005};
    rw       = '{CTRL, DUMP_BASE, DUMP_BLOCKS, BUDGET, RESERVE, PAGE_WORDS, TARGETS, PAGE_BASE, POLL, ENGINES};
    masks    = '{32'h1, 32'h0FFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF,
                 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, ENGINES_MASK};
    for (int i = 0; i < 10; i++) begin
      write(rw[i], 32'hFFFF_FEFF);
      expect_read(rw[i], 32'hFFFF_FEFF & masks[i]);
      write(rw[i], 32'd0);
      expect_read(rw[i], 32'd0);
      saved[i] = $urandom & ~32'h100;
      write(rw[i], saved[i]);
    end
    // unmapped and read-only registers take writes without effect
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'd0);
    end
    write(ID, 32'h0);
    expect_read(ID, 32'h5644_4301);
    write(STATE, 32'hFFFF_FFFF);
    write(LANE_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++) begin
      expect_read(rw[i], saved[i] & masks[i]);
    end
    expect_eq("transfers without a commit", core_transfers + lane_transfers[0], 0);
  endtask

  task automatic test_status_map();
    int l;
    core_status = '0;
    core_status[199:197] = 3'd2;
    core_status[196]     = 1'b1;
    core_status[194]     = 1'b1;
    core_status[192:161] = 32'h1111_0001;
    core_status[160:129] = 32'h2222_0002;
    core_status[128:97]  = 32'h3333_0003;
    core_status[96:65]   = 32'h4444_0004;
    core_status[64:33]   = 32'h5555_0005;
    core_status[32:1]    = 32'h6666_0006;
    for (l = 0; l < 8; l++) begin
      lane_status[l] = {15'(16'h4001 + l), 8'(8'h10 + l), l[0], 4'(l + 3), 28'(28'h0AB_C000 + l), 1'b0};
    end
    wait_snapshots();
    expect_read(STATE, 32'h0000_0052);
    expect_read(BLOCKS_STARTED, 32'h1111_0001);
    expect_read(BLOCKS_DONE, 32'h2222_0002);
    expect_read(BLOCKS_RAW, 32'h3333_0003);
    expect_read(BLOCKS_ABANDONED, 32'h4444_0004);
    expect_read(CHUNKS_LOST, 32'h5555_0005);
    expect_read(CYCLES_LEFT, 32'h6666_0006);
    core_status[199:193] = 7'b0100101;
    wait_snapshots();
    expect_read(STATE, 32'h0000_4022);
    for (l = 0; l < 8; l++) begin
      expect_read(LANE_STATUS + 16'(4 * l), {7'd0, l[0], 8'(8'h10 + l), 1'b0, 15'(16'h4001 + l)});
      expect_read(LANE_FAIL_PAGE + 16'(4 * l), {4'(l + 3), 28'(28'h0AB_C000 + l)});
    end
    core_status = '0;
    for (l = 0; l < 8; l++) begin
      lane_status[l] = '0;
    end
    wait_snapshots();
    expect_read(STATE, 32'd0);
    // the power-fail input is seen after eight filtered samples
    pwr_fail_n = 1'b0;
    wait_mgmt(5);
    expect_read(STATE, 32'd0);
    wait_mgmt(10);
    expect_read(STATE, 32'h0000_4000);
    pwr_fail_n = 1'b1;
    wait_mgmt(15);
    expect_read(STATE, 32'd0);
  endtask

  task automatic test_commit();
    program_config(1);
    expect_read(COMMIT, 32'd0);
    write(COMMIT, 32'd1);
    wait_snapshots();
    expect_read(COMMIT, 32'd7);
    check_delivered(1'b1, "first commit");
    expect_eq("core transfers", core_transfers, 1);
    expect_eq("lane transfers", lane_transfers[5], 1);

    // configuration registers written after the commit are held until the next one
    write(BUDGET, 32'h1234_5678);
    wait_snapshots();
    check_delivered(1'b1, "write after commit");
    core_bundle[61:30] = 32'h1234_5678;
    write(COMMIT, 32'd0);
    wait_snapshots();
    check_delivered(1'b1, "second commit");
    expect_eq("lane pointer loads", lane_loads[2], 2);

    // start
    write(CTRL, 32'h0000_0101);
    wait_snapshots();
    expect_eq("starts", core_starts, 1);
    expect_read(CTRL, 32'd1);
    core_start_hold = 1'b1;
    write(CTRL, 32'h0000_0101);
    write(CTRL, 32'h0000_0101);
    core_start_hold = 1'b0;
    wait_snapshots();
    expect_eq("starts while one is in flight", core_starts, 2);
  endtask

  task automatic test_commit_in_dump();
    logic [114:0] second_core;
    logic [83:0]  first_lane;
    logic [83:0]  second_lane;
    int           transfers;
    int           loads;
    // lane 4 holds its acknowledge, as a lane does until its dump ends
    program_config(2);
    first_lane   = lane_fields;
    lane_hold[4] = 1'b1;
    transfers    = lane_transfers[0];
    loads        = lane_loads[4];
    write(COMMIT, 32'd1);
    wait_snapshots();
    expect_read(COMMIT, 32'd3);
    expect_eq("lane 0 took the first commit", lane_cfg_seen[0], {first_lane, 1'b1});

    // a second commit waits for the first to be taken by every lane, and the core takes it at once
    program_config(3);
    second_core = core_bundle;
    second_lane = lane_fields;
    write(COMMIT, 32'd1);
    program_config(4);
    wait_snapshots();
    expect_eq("core took the second commit", core_cfg_seen, second_core);
    expect_eq("lane 0 transfers while lane 4 holds", lane_transfers[0], transfers + 1);
    expect_read(COMMIT, 32'd3);
    lane_hold[4] = 1'b0;
    wait_snapshots();
    expect_read(COMMIT, 32'd7);
    expect_eq("lane 4 transfers after its hold", lane_transfers[4], transfers + 2);
    expect_eq("lane 0 transfers after the hold", lane_transfers[0], transfers + 2);
    expect_eq("lane 4 pointer loads", lane_loads[4], loads + 2);
    core_bundle = second_core;
    lane_fields = second_lane;
    check_delivered(1'b1, "second commit after the hold");

    // the same with the core holding: the second commit follows the first, never overtakes it
    core_hold = 1'b1;
    transfers = core_transfers;
    program_config(5);
    write(COMMIT, 32'd1);
    wait_snapshots();
    program_config(6);
    second_core = core_bundle;
    second_lane = lane_fields;
    write(COMMIT, 32'd1);
    wait_snapshots();
    expect_read(COMMIT, 32'd5);
    core_hold = 1'b0;
    wait_snapshots();
    expect_eq("core transfers after its hold", core_transfers, transfers + 2);
    expect_read(COMMIT, 32'd7);
    check_delivered(1'b1, "core commit after the hold");
  endtask

  task automatic test_core_reset();
    int core_before;
    int lane_before;
    program_config(5);
    write(COMMIT, 32'd1);
    wait_snapshots();
    core_before = core_transfers;
    lane_before = lane_transfers[1];
    core_status[32:1] = 32'hAAAA_0001;
    wait_snapshots();
    expect_read(CYCLES_LEFT, 32'hAAAA_0001);

    @(posedge core_clk);
    core_rst_raw_n = 1'b0;
    core_status[32:1] = 32'hBBBB_0002;
    wait_mgmt(2);
    expect_read(LANE_STATUS, 32'd0);
    expect_read(ID, 32'h5644_4301);
    write(CTRL, 32'd0);

    // withheld for the length of the reset
    late_access(1'b0, CYCLES_LEFT, 32'd0);
    wait_mgmt(10);
    checks++;
    if (late_done) begin
      fail("core status read acknowledged in a core reset");
    end
    core_rst_raw_n = 1'b1;
    wait_late("core status read after the core reset");
    // the read waited for a snapshot taken after the reset
    expect_eq("core status after the reset", late_value, 32'hBBBB_0002);
    wait_snapshots();
    expect_eq("core resend", core_transfers, core_before + 1);
    expect_eq("lanes not resent", lane_transfers[1], lane_before);
    check_delivered(1'b1, "core resend");
    expect_read(COMMIT, 32'd7);

    // COMMIT and START are withheld too, then take effect
    core_rst_raw_n = 1'b0;
    wait_mgmt(3);
    late_access(1'b1, CTRL, 32'h0000_0100);
    wait_mgmt(8);
    checks++;
    if (late_done) begin
      fail("START acknowledged in a core reset");
    end
    core_rst_raw_n = 1'b1;
    wait_late("START after the core reset");
    late_access(1'b1, COMMIT, 32'd0);
    wait_late("COMMIT after the core reset");
    core_rst_raw_n = 1'b0;
    wait_mgmt(3);
    late_access(1'b0, COMMIT, 32'd0);
    wait_mgmt(8);
    checks++;
    if (late_done) begin
      fail("COMMIT read acknowledged in a core reset");
    end
    core_rst_raw_n = 1'b1;
    wait_late("COMMIT read after the core reset");
    wait_snapshots();
    expect_eq("starts after the core reset", core_starts, 3);
    check_delivered(1'b1, "after the core resets");
  endtask

  task automatic test_fch_reset();
    int core_before;
    int lane_before;
    program_config(6);
    write(COMMIT, 32'd1);
    wait_snapshots();
    core_before = core_transfers;
    lane_before = lane_transfers[7];
    lane_status[6] = {15'h0001, 8'd1, 1'b1, 4'd2, 28'h000_0010, 1'b0};
    wait_snapshots();
    expect_read(LANE_STATUS + 16'd24, 32'h0101_0001);

    fch_rst_raw_n  = 1'b0;
    lane_status[6] = '0;
    wait_mgmt(2);
    expect_read(STATE, 32'h0000_2000);
    expect_read(CYCLES_LEFT, 32'hBBBB_0002);
    write(CTRL, 32'h0000_0100);
    late_access(1'b0, LANE_STATUS + 16'd24, 32'd0);
    wait_mgmt(10);
    checks++;
    if (late_done) begin
      fail("lane status read acknowledged in an fch reset");
    end
    fch_rst_raw_n = 1'b1;
    wait_late("lane status read after the fch reset");
    expect_eq("lane status after the reset", late_value, 32'd0);
    wait_snapshots();
    expect_eq("lane resend", lane_transfers[7], lane_before + 1);
    expect_eq("core not resent", core_transfers, core_before);
    check_delivered(1'b0, "lane resend without the pointer load");
    expect_read(COMMIT, 32'd7);

    // a reset before the lanes took the load keeps the load on the resend
    lane_hold[3] = 1'b1;
    program_config(7);
    write(COMMIT, 32'd1);
    wait_snapshots();
    expect_read(COMMIT, 32'd3);
    fch_rst_raw_n = 1'b0;
    wait_mgmt(2);
    late_access(1'b1, COMMIT, 32'd0);
    wait_mgmt(6);
    checks++;
    if (late_done) begin
      fail("COMMIT acknowledged in an fch reset");
    end
    lane_hold[3]  = 1'b0;
    fch_rst_raw_n = 1'b1;
    wait_late("COMMIT after the fch reset");
    wait_snapshots();
    check_delivered(1'b1, "lane resend before the load was taken");
  endtask

  task automatic test_mgmt_reset();
    int core_before;
    int lane_before;
    program_config(8);
    write(COMMIT, 32'd1);
    wait_snapshots();

    // a commit in flight when the reset comes still lands, and nothing follows it; the toggle
    // is set to 1 first, so that a reset that cleared it would show
    if (cfg_core_tgl) begin
      write(COMMIT, 32'd1);
      wait_snapshots();
    end
    core_hold = 1'b1;
    program_config(9);
    write(COMMIT, 32'd1);
    wait_snapshots();
    core_before = core_transfers;
    lane_before = lane_transfers[0];
    fork
      begin
        reg_req   = 1'b1;
        reg_wr    = 1'b0;
        reg_addr  = ID;
        @(posedge reg_ack);
        #1000;
        mgmt_rst_raw_n = 1'b0;
        #1;
        checks++;
        if (reg_ack) begin
          fail("acknowledge high in a mgmt reset");
        end
        reg_req = 1'b0;
      end
    join
    wait_mgmt(8);
    mgmt_rst_raw_n = 1'b1;
    wait_mgmt(4);
    core_hold = 1'b0;
    wait_snapshots();
    expect_eq("core takes the commit in flight", core_transfers, core_before + 1);
    expect_eq("core bundle in flight", core_cfg_seen, core_bundle);
    expect_read(COMMIT, 32'd0);
    expect_read(PAGE_WORDS, 32'd2048);
    expect_read(BUDGET, 32'd0);

    // no resend after other resets until a new commit
    core_rst_raw_n = 1'b0;
    fch_rst_raw_n  = 1'b0;
    wait_mgmt(3);
    core_rst_raw_n = 1'b1;
    fch_rst_raw_n  = 1'b1;
    wait_snapshots();
    expect_eq("no core transfer after the mgmt reset", core_transfers, core_before + 1);
    expect_eq("no lane transfer after the mgmt reset", lane_transfers[0], lane_before);
    program_config(10);
    write(COMMIT, 32'd1);
    wait_snapshots();
    check_delivered(1'b1, "commit after the mgmt reset");
    expect_read(COMMIT, 32'd7);
  endtask

  // first cycle after each reset: an access right at the release
  task automatic test_first_cycle();
    program_config(11);
    write(COMMIT, 32'd1);
    wait_snapshots();
    mgmt_rst_raw_n = 1'b0;
    wait_mgmt(8);
    @(negedge mgmt_clk);
    mgmt_rst_raw_n = 1'b1;
    expect_read(ID, 32'h5644_4301);
    expect_read(COMMIT, 32'd0);
    core_rst_raw_n = 1'b0;
    wait_mgmt(1);
    @(negedge mgmt_clk);
    core_rst_raw_n = 1'b1;
    late_access(1'b0, STATE, 32'd0);
    wait_late("STATE read at the end of a core reset");
    $display("regs_tb: STATE read at the end of a core reset took %0d cycles", late_cycles);
    fch_rst_raw_n = 1'b0;
    wait_mgmt(1);
    @(negedge mgmt_clk);
    fch_rst_raw_n = 1'b1;
    late_access(1'b0, LANE_FAIL_PAGE, 32'd0);
    wait_late("LANE_FAIL_PAGE read at the end of an fch reset");
  endtask

  // watchdog and run

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reg_req    = 1'b0;
    reg_wr     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    pwr_fail_n = 1'b1;
    wait_mgmt(3);
    mgmt_rst_raw_n = 1'b1;
    core_rst_raw_n = 1'b1;
    fch_rst_raw_n  = 1'b1;
    wait_mgmt(4);
    test_reset_values();
    test_access();
    test_status_map();
    test_commit();
    test_commit_in_dump();
    test_core_reset();
    test_fch_reset();
    test_mgmt_reset();
    test_first_cycle();
    wait_mgmt(4);
    $display("regs_tb N_ENGINES=%0d: %0d checks, %0d errors", N_ENGINES, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
