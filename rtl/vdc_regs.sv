module vdc_regs #(
  parameter int N_ENGINES = 6
) (
  input  logic             mgmt_clk,
  input  logic             rst_n,
  input  logic             core_rst_mgmt_n,
  input  logic             fch_rst_mgmt_n,
  input  logic             pwr_fail_n,

  // register port
  input  logic             reg_req,
  input  logic             reg_wr,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // configuration to the core and the lanes
  output logic [114:0]     cfg_core,
  output logic             cfg_core_tgl,
  input  logic             cfg_core_ack_tgl,
  output logic [84:0]      cfg_lane,
  output logic             cfg_lane_tgl,
  input  logic [7:0]       cfg_lane_ack_tgl,
  output logic             start_tgl,
  input  logic             start_ack_tgl,

  // status snapshots from the core and the lanes
  input  logic [199:0]     stat_core,
  input  logic             stat_core_tgl,
  output logic             stat_core_ack_tgl,
  input  logic [7:0][56:0] stat_lane,
  input  logic [7:0]       stat_lane_tgl,
  output logic [7:0]       stat_lane_ack_tgl
);

  localparam logic [15:0] ADDR_ID               = 16'h000;
  localparam logic [15:0] ADDR_CTRL             = 16'h004;
  localparam logic [15:0] ADDR_COMMIT           = 16'h008;
  localparam logic [15:0] ADDR_DUMP_BASE        = 16'h010;
  localparam logic [15:0] ADDR_DUMP_BLOCKS      = 16'h014;
  localparam logic [15:0] ADDR_BUDGET           = 16'h018;
  localparam logic [15:0] ADDR_RESERVE          = 16'h01C;
  localparam logic [15:0] ADDR_PAGE_WORDS       = 16'h020;
  localparam logic [15:0] ADDR_TARGETS          = 16'h024;
  localparam logic [15:0] ADDR_PAGE_BASE        = 16'h028;
  localparam logic [15:0] ADDR_POLL             = 16'h02C;
  localparam logic [15:0] ADDR_ENGINES          = 16'h030;
  localparam logic [15:0] ADDR_STATE            = 16'h040;
  localparam logic [15:0] ADDR_BLOCKS_STARTED   = 16'h044;
  localparam logic [15:0] ADDR_BLOCKS_DONE      = 16'h048;
  localparam logic [15:0] ADDR_BLOCKS_RAW       = 16'h04C;
  localparam logic [15:0] ADDR_BLOCKS_ABANDONED = 16'h050;
  localparam logic [15:0] ADDR_CHUNKS_LOST      = 16'h054;
  localparam logic [15:0] ADDR_CYCLES_LEFT      = 16'h058;

  // LANE_STATUS at 0x060 and LANE_FAIL_PAGE at 0x080, four bytes a lane
  localparam logic [10:0] PAGE_LANE_STATUS    = 11'h003;
  localparam logic [10:0] PAGE_LANE_FAIL_PAGE = 11'h004;

  localparam logic [31:0] ID_VALUE = 32'h5644_4301;

  localparam logic [N_ENGINES-1:0] ENGINES_RESET = '1;

  // host registers
  logic                 arm;
  logic [27:0]          dump_base;
  logic [23:0]          dump_blocks;
  logic [31:0]          budget;
  logic [23:0]          reserve;
  logic [15:0]          page_words;
  logic [3:0]           targets;
  logic [31:0]          page_base;
  logic [15:0]          poll_interval;
  logic [15:0]          poll_limit;
  logic [N_ENGINES-1:0] engines;

  logic [5:0]   engines_field;
  logic [114:0] core_fields;
  logic [83:0]  lane_fields;

  assign engines_field = 6'(engines);
  assign core_fields   = {arm, dump_base, dump_blocks, budget, reserve, engines_field};
  assign lane_fields   = {page_words, targets, page_base, poll_interval, poll_limit};

  // snapshots
  logic [199:0]     core_snap;
  logic [7:0][56:0] lane_snap;
  logic             core_fresh;
  logic [7:0]       lane_fresh;

  logic [2:0]  core_state;
  logic        core_raw_mode;
  logic        core_stopped;
  logic        core_port_error;
  logic        core_power_fail;
  logic [31:0] core_blocks_started;
  logic [31:0] core_blocks_done;
  logic [31:0] core_blocks_raw;
  logic [31:0] core_blocks_abandoned;
  logic [31:0] core_chunks_lost;
  logic [31:0] core_cycles_left;
  logic        core_has_config;

  assign core_state            = core_snap[199:197];
  assign core_raw_mode         = core_snap[196];
  assign core_stopped          = core_snap[195];
  assign core_port_error       = core_snap[194];
  assign core_power_fail       = core_snap[193];
  assign core_blocks_started   = core_snap[192:161];
  assign core_blocks_done      = core_snap[160:129];
  assign core_blocks_raw       = core_snap[128:97];
  assign core_blocks_abandoned = core_snap[96:65];
  assign core_chunks_lost      = core_snap[64:33];
  assign core_cycles_left      = core_snap[32:1];
  assign core_has_config       = core_snap[0];

  logic [7:0] lanes_has_config;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lanes_has_config[l] = lane_snap[l][0];
    end
  end

  // power fail as the mgmt domain sees it
  logic pf_low;

  vdc_pwr_filter u_pwr_filter (
    .clk        (mgmt_clk),
    .rst_n      (rst_n),
    .pwr_fail_n (pwr_fail_n),
    .fail       (pf_low)
  );

  // configuration handshakes
  logic       core_ack_sync;
  logic [7:0] lane_ack_sync;
  logic       start_ack_sync;
  logic       core_idle;
  logic       lane_idle;
  logic       held;
  logic       core_dirty;
  logic       core_sent;
  logic       lane_dirty;
  logic       lane_sent;
  logic       lanes_loaded;
  logic       core_has;
  logic       lanes_have;

  // a reset of the receiving domain alone clears these, so that a mgmt reset never makes a transfer
  vdc_sync #(.WIDTH(1)) u_core_ack_sync (
    .clk   (mgmt_clk),
    .rst_n (core_rst_mgmt_n),
    .d     (cfg_core_ack_tgl),
    .q     (core_ack_sync)
  );

  vdc_sync #(.WIDTH(8)) u_lane_ack_sync (
    .clk   (mgmt_clk),
    .rst_n (fch_rst_mgmt_n),
    .d     (cfg_lane_ack_tgl),
    .q     (lane_ack_sync)
  );

  vdc_sync #(.WIDTH(1)) u_start_ack_sync (
    .clk   (mgmt_clk),
    .rst_n (core_rst_mgmt_n),
    .d     (start_ack_tgl),
    .q     (start_ack_sync)
  );

  assign core_idle  = core_ack_sync == cfg_core_tgl;
  assign lane_idle  = lane_ack_sync == {8{cfg_lane_tgl}};
  assign core_has   = core_sent & core_idle & core_has_config;
  assign lanes_have = lane_sent & lane_idle & (&lanes_has_config);

  // status receive sides
  logic       core_snap_rst_n;
  logic       core_stat_sync;
  logic       core_capture;
  logic       lane_snap_rst_n;
  logic [7:0] lane_stat_sync;
  logic [7:0] lane_capture;

  assign core_snap_rst_n = rst_n & core_rst_mgmt_n;
  assign lane_snap_rst_n = rst_n & fch_rst_mgmt_n;

  vdc_sync #(.WIDTH(1)) u_stat_core_sync (
    .clk   (mgmt_clk),
    .rst_n (core_snap_rst_n),
    .d     (stat_core_tgl),
    .q     (core_stat_sync)
  );

  vdc_sync #(.WIDTH(8)) u_stat_lane_sync (
    .clk   (mgmt_clk),
    .rst_n (lane_snap_rst_n),
    .d     (stat_lane_tgl),
    .q     (lane_stat_sync)
  );

  assign core_capture = core_snap_rst_n & (core_stat_sync != stat_core_ack_tgl);
  assign lane_capture = {8{lane_snap_rst_n}} & (lane_stat_sync ^ stat_lane_ack_tgl);

  always_ff @(posedge mgmt_clk) begin
    if (!core_snap_rst_n) begin
      stat_core_ack_tgl <= 1'b0;
    end else if (core_capture) begin
      stat_core_ack_tgl <= core_stat_sync;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!lane_snap_rst_n) begin
      stat_lane_ack_tgl <= '0;
    end else begin
      stat_lane_ack_tgl <= lane_stat_sync;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      core_snap <= '0;
      lane_snap <= '0;
    end else begin
      if (core_capture) begin
        core_snap <= stat_core;
      end
      for (int l = 0; l < 8; l++) begin
        if (lane_capture[l]) begin
          lane_snap[l] <= stat_lane[l];
        end
      end
    end
  end

  // a snapshot taken before a reset of its sender is stale, so reads wait for the next one
  always_ff @(posedge mgmt_clk) begin
    if (!core_rst_mgmt_n) begin
      core_fresh <= 1'b0;
    end else if (!rst_n || core_capture) begin
      core_fresh <= 1'b1;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!fch_rst_mgmt_n) begin
        lane_fresh[l] <= 1'b0;
      end else if (!rst_n || lane_capture[l]) begin
        lane_fresh[l] <= 1'b1;
      end
    end
  end

  // address decode
  logic       is_commit;
  logic       is_start;
  logic       is_core_status;
  logic       is_lane_status;
  logic       is_lane_fail_page;
  logic [2:0] lane_index;
  logic       withhold;

  assign lane_index        = reg_addr[4:2];
  assign is_commit         = reg_addr == ADDR_COMMIT;
  assign is_start          = reg_wr && reg_addr == ADDR_CTRL && reg_wdata[8];
  assign is_core_status    = reg_addr[15:5] == 11'h002 && reg_addr[1:0] == 2'd0 && reg_addr[4:2] != 3'd7;
  assign is_lane_status    = reg_addr[15:5] == PAGE_LANE_STATUS && reg_addr[1:0] == 2'd0;
  assign is_lane_fail_page = reg_addr[15:5] == PAGE_LANE_FAIL_PAGE && reg_addr[1:0] == 2'd0;

  assign withhold = (is_start && !core_rst_mgmt_n)
                  || (is_commit && !(core_rst_mgmt_n && fch_rst_mgmt_n))
                  || (is_core_status && !core_fresh)
                  || ((is_lane_status || is_lane_fail_page) && !lane_fresh[lane_index]);

  // read data
  logic [31:0] read_value;
  logic [56:0] lane_read;

  assign lane_read = lane_snap[lane_index];

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, arm};
      end
      ADDR_COMMIT: begin
        read_value = {29'd0, lanes_have, core_has, held};
      end
      ADDR_DUMP_BASE: begin
        read_value = {4'd0, dump_base};
      end
      ADDR_DUMP_BLOCKS: begin
        read_value = {8'd0, dump_blocks};
      end
      ADDR_BUDGET: begin
        read_value = budget;
      end
      ADDR_RESERVE: begin
        read_value = {8'd0, reserve};
      end
      ADDR_PAGE_WORDS: begin
        read_value = {16'd0, page_words};
      end
      ADDR_TARGETS: begin
        read_value = {28'd0, targets};
      end
      ADDR_PAGE_BASE: begin
        read_value = page_base;
      end
      ADDR_POLL: begin
        read_value = {poll_limit, poll_interval};
      end
      ADDR_ENGINES: begin
        read_value = 32'(engines);
      end
      ADDR_STATE: begin
        read_value = {17'd0, core_power_fail | pf_low, ~fch_rst_mgmt_n, ~core_rst_mgmt_n, 5'd0,
                      core_port_error, core_stopped, core_raw_mode, 1'b0, core_state};
      end
      ADDR_BLOCKS_STARTED: begin
        read_value = core_blocks_started;
      end
      ADDR_BLOCKS_DONE: begin
        read_value = core_blocks_done;
      end
      ADDR_BLOCKS_RAW: begin
        read_value = core_blocks_raw;
      end
      ADDR_BLOCKS_ABANDONED: begin
        read_value = core_blocks_abandoned;
      end
      ADDR_CHUNKS_LOST: begin
        read_value = core_chunks_lost;
      end
      ADDR_CYCLES_LEFT: begin
        read_value = core_cycles_left;
      end
      default: begin
        if (is_lane_status) begin
          read_value = {7'd0, lane_read[33], lane_read[41:34], 1'b0, lane_read[56:42]};
        end else if (is_lane_fail_page) begin
          read_value = lane_read[32:1];
        end
      end
    endcase
  end

  // four-phase port
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;
  logic        write;
  logic        commit;
  logic        start;

  assign access = rst_n && reg_req && !ack_q && !withhold;
  assign write  = access && reg_wr;
  assign commit = write && is_commit;
  assign start  = write && is_start;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else if (access) begin
      ack_q   <= 1'b1;
      rdata_q <= read_value;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // the acknowledge falls from the instant of a mgmt reset
  assign reg_ack   = ack_q & rst_n;
  assign reg_rdata = rdata_q;

  // host registers
  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      arm           <= 1'b0;
      dump_base     <= '0;
      dump_blocks   <= '0;
      budget        <= '0;
      reserve       <= '0;
      page_words    <= 16'd2048;
      targets       <= 4'd4;
      page_base     <= '0;
      poll_interval <= 16'h0040;
      poll_limit    <= 16'h0010;
      engines       <= ENGINES_RESET;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          arm <= reg_wdata[0];
        end
        ADDR_DUMP_BASE: begin
          dump_base <= reg_wdata[27:0];
        end
        ADDR_DUMP_BLOCKS: begin
          dump_blocks <= reg_wdata[23:0];
        end
        ADDR_BUDGET: begin
          budget <= reg_wdata;
        end
        ADDR_RESERVE: begin
          reserve <= reg_wdata[23:0];
        end
        ADDR_PAGE_WORDS: begin
          page_words <= reg_wdata[15:0];
        end
        ADDR_TARGETS: begin
          targets <= reg_wdata[3:0];
        end
        ADDR_PAGE_BASE: begin
          page_base <= reg_wdata;
        end
        ADDR_POLL: begin
          poll_interval <= reg_wdata[15:0];
          poll_limit    <= reg_wdata[31:16];
        end
        ADDR_ENGINES: begin
          engines <= reg_wdata[N_ENGINES-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // held configuration, the copy that COMMIT takes and that resends repeat
  logic [114:0] held_core;
  logic [83:0]  held_lane;

  always_ff @(posedge mgmt_clk) begin
    if (commit) begin
      held_core <= core_fields;
      held_lane <= lane_fields;
    end
  end

  logic core_send;
  logic lane_send;

  assign core_send = rst_n && core_rst_mgmt_n && core_dirty && core_idle && !commit;
  assign lane_send = rst_n && fch_rst_mgmt_n && lane_dirty && lane_idle && !commit;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      core_dirty   <= 1'b0;
      core_sent    <= 1'b0;
      lane_dirty   <= 1'b0;
      lane_sent    <= 1'b0;
      lanes_loaded <= 1'b0;
    end else begin
      if (commit) begin
        held <= 1'b1;
      end

      if (commit) begin
        core_dirty <= 1'b1;
        core_sent  <= 1'b0;
      end else if (!core_rst_mgmt_n) begin
        core_dirty <= held;
        core_sent  <= 1'b0;
      end else if (core_send) begin
        core_dirty <= 1'b0;
        core_sent  <= 1'b1;
      end

      if (commit) begin
        lane_dirty <= 1'b1;
        lane_sent  <= 1'b0;
      end else if (!fch_rst_mgmt_n) begin
        lane_dirty <= held;
        lane_sent  <= 1'b0;
      end else if (lane_send) begin
        lane_dirty <= 1'b0;
        lane_sent  <= 1'b1;
      end

      // pointers load once for each commit, on the first transfer that every lane takes
      if (commit) begin
        lanes_loaded <= 1'b0;
      end else if (lane_sent && lane_idle && cfg_lane[0]) begin
        lanes_loaded <= 1'b1;
      end
    end
  end

  // toggles and bundles hold through a mgmt reset, so that a transfer in flight completes
  always_ff @(posedge mgmt_clk) begin
    if (!core_rst_mgmt_n) begin
      cfg_core_tgl <= 1'b0;
    end else if (core_send) begin
      cfg_core_tgl <= ~cfg_core_tgl;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!fch_rst_mgmt_n) begin
      cfg_lane_tgl <= 1'b0;
    end else if (lane_send) begin
      cfg_lane_tgl <= ~cfg_lane_tgl;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!core_rst_mgmt_n) begin
      start_tgl <= 1'b0;
    end else if (start && start_tgl == start_ack_sync) begin
      start_tgl <= ~start_tgl;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (core_send) begin
      cfg_core <= held_core;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (lane_send) begin
      cfg_lane <= {held_lane, ~lanes_loaded};
    end
  end

endmodule
