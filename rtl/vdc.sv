module vdc #(
  parameter int N_ENGINES = 4
) (
  input  logic          core_clk,
  input  logic          fch_clk,
  input  logic          mgmt_clk,
  input  logic          core_rst_n,
  input  logic          fch_rst_n,
  input  logic          mgmt_rst_n,

  // memory read port, west
  output logic          mc_req_valid,
  input  logic          mc_req_ready,
  output logic [27:0]   mc_req_addr,
  input  logic          mc_rd_valid,
  output logic          mc_rd_ready,
  input  logic [127:0]  mc_rd_data,
  input  logic          mc_rd_last,

  // flash lanes, east
  output logic [127:0]  fch_dq,
  output logic [31:0]   fch_ctl,
  output logic [7:0]    fch_fwd,
  input  logic [63:0]   fch_status,

  // register port, south
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_wr,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          pwr_fail_n,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int N_COLUMNS = (N_ENGINES + 1) / 2;

  // resets
  logic core_rst_sync_n;
  logic port_rst_n;
  logic fch_rst_sync_n;
  logic mgmt_rst_sync_n;
  logic fch_rst_core_n;
  logic core_rst_fch_n;
  logic core_rst_mgmt_n;
  logic fch_rst_mgmt_n;

  // input bus
  logic                       ingress_valid;
  logic [2:0]                 ingress_engine;
  logic [127:0]               ingress_data;
  logic [N_COLUMNS-1:0]       stage_in_valid;
  logic [N_COLUMNS-1:0][2:0]  stage_in_engine;
  logic [N_COLUMNS-1:0][127:0] stage_in_data;
  logic [N_COLUMNS-1:0]       stage_valid;
  logic [N_COLUMNS-1:0][2:0]  stage_engine;
  logic [N_COLUMNS-1:0][127:0] stage_data;

  // requests
  logic        req_load;
  logic [27:0] req_addr;
  logic [2:0]  req_engine;
  logic        req_open;
  logic        queue_empty;
  logic        port_error;
  logic        error_clear;

  // deadline monitor
  logic [31:0] budget;
  logic [23:0] reserve;
  logic [23:0] dump_blocks;
  logic        dump_start;
  logic        attempt;
  logic        sample;
  logic        stop_next;
  logic        raw_next;
  logic        raw_mode;
  logic [31:0] cycles_left;

  // engines
  logic [N_ENGINES-1:0]        free;
  logic [N_ENGINES-1:0]        soon;
  logic [N_ENGINES-1:0]        open;
  logic [N_ENGINES-1:0]        idle;
  logic [N_ENGINES-1:0]        done_valid;
  logic [2*N_ENGINES-1:0]      done_kind;
  logic [14*N_ENGINES-1:0]     done_bytes;
  logic [N_ENGINES-1:0]        lost_pulse;
  logic [N_ENGINES-1:0]        rsv_valid;
  logic [31:0]                 rsv_block;
  logic                        rsv_raw;
  logic [N_ENGINES-1:0]        slot_req;
  logic [N_ENGINES-1:0]        grant;
  logic [N_ENGINES-1:0]        wr_valid;
  logic [N_ENGINES-1:0]        wr_tag;
  logic [N_ENGINES-1:0][63:0]  wr_data;
  logic [N_ENGINES-1:0]        lost;

  // crossbar and lanes
  logic [7:0]       st_we;
  logic [7:0][5:0]  st_waddr;
  logic [7:0][63:0] st_wdata;
  logic [7:0][1:0]  wr_ptr;
  logic [7:0][1:0]  rd_ptr;
  logic [7:0]       lane_ready;
  logic [7:0]       lanes_ready;
  logic [7:0]       flush_done;
  logic             flush_req;
  logic             flush_sent;

  // configuration and status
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

  // reset synchronizers, each domain's own and each one that another domain sees
  vdc_rst_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // a copy for the west handshakes alone, placed at the pins
  vdc_rst_sync u_port_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .rst_n_out (port_rst_n)
  );

  vdc_rst_sync u_fch_rst (
    .clk       (fch_clk),
    .arst_n    (fch_rst_n),
    .rst_n_out (fch_rst_sync_n)
  );

  vdc_rst_sync u_mgmt_rst (
    .clk       (mgmt_clk),
    .arst_n    (mgmt_rst_n),
    .rst_n_out (mgmt_rst_sync_n)
  );

  vdc_rst_sync u_fch_rst_core (
    .clk       (core_clk),
    .arst_n    (fch_rst_n),
    .rst_n_out (fch_rst_core_n)
  );

  vdc_rst_sync u_core_rst_fch (
    .clk       (fch_clk),
    .arst_n    (core_rst_n),
    .rst_n_out (core_rst_fch_n)
  );

  vdc_rst_sync u_core_rst_mgmt (
    .clk       (mgmt_clk),
    .arst_n    (core_rst_n),
    .rst_n_out (core_rst_mgmt_n)
  );

  vdc_rst_sync u_fch_rst_mgmt (
    .clk       (mgmt_clk),
    .arst_n    (fch_rst_n),
    .rst_n_out (fch_rst_mgmt_n)
  );

  // read port
  vdc_ingress #(.N_ENGINES(N_ENGINES)) u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_rst_n   (port_rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data),
    .mc_rd_last   (mc_rd_last),
    .req_load     (req_load),
    .req_addr     (req_addr),
    .req_engine   (req_engine),
    .req_open     (req_open),
    .queue_empty  (queue_empty),
    .open         (open),
    .bus_valid    (ingress_valid),
    .bus_engine   (ingress_engine),
    .bus_data     (ingress_data),
    .error_clear  (error_clear),
    .port_error   (port_error)
  );

  // input bus, one register at each engine column
  assign stage_in_valid[0]  = ingress_valid;
  assign stage_in_engine[0] = ingress_engine;
  assign stage_in_data[0]   = ingress_data;

  for (genvar c = 1; c < N_COLUMNS; c++) begin : g_bus_link
    assign stage_in_valid[c]  = stage_valid[c-1];
    assign stage_in_engine[c] = stage_engine[c-1];
    assign stage_in_data[c]   = stage_data[c-1];
  end

  vdc_bus_stage u_bus_stage [N_COLUMNS-1:0] (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .in_valid   (stage_in_valid),
    .in_engine  (stage_in_engine),
    .in_data    (stage_in_data),
    .out_valid  (stage_valid),
    .out_engine (stage_engine),
    .out_data   (stage_data)
  );

  // dump sequence and deadline
  vdc_dist #(.N_ENGINES(N_ENGINES)) u_dist (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_core          (cfg_core),
    .cfg_core_tgl      (cfg_core_tgl),
    .cfg_core_ack_tgl  (cfg_core_ack_tgl),
    .start_tgl         (start_tgl),
    .start_ack_tgl     (start_ack_tgl),
    .stat_core         (stat_core),
    .stat_core_tgl     (stat_core_tgl),
    .stat_core_ack_tgl (stat_core_ack_tgl),
    .pwr_fail_n        (pwr_fail_n),
    .free              (free),
    .soon              (soon),
    .idle              (idle),
    .done_valid        (done_valid),
    .done_kind         (done_kind),
    .lost_pulse        (lost_pulse),
    .rsv_valid         (rsv_valid),
    .rsv_block         (rsv_block),
    .rsv_raw           (rsv_raw),
    .req_load          (req_load),
    .req_addr          (req_addr),
    .req_engine        (req_engine),
    .req_open          (req_open),
    .queue_empty       (queue_empty),
    .port_error        (port_error),
    .error_clear       (error_clear),
    .budget            (budget),
    .reserve           (reserve),
    .dump_blocks       (dump_blocks),
    .dump_start        (dump_start),
    .attempt           (attempt),
    .sample            (sample),
    .stop_next         (stop_next),
    .raw_next          (raw_next),
    .raw_mode          (raw_mode),
    .cycles_left       (cycles_left),
    .flush_req         (flush_req),
    .flush_sent        (flush_sent),
    .lane_ready        (lanes_ready),
    .flush_done        (flush_done)
  );

  vdc_deadline #(.N_ENGINES(N_ENGINES)) u_deadline (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .budget      (budget),
    .reserve     (reserve),
    .dump_blocks (dump_blocks),
    .dump_start  (dump_start),
    .attempt     (attempt),
    .present     (req_load),
    .sample      (sample),
    .done_valid  (done_valid),
    .done_kind   (done_kind),
    .done_bytes  (done_bytes),
    .stop_next   (stop_next),
    .raw_next    (raw_next),
    .raw_mode    (raw_mode),
    .cycles_left (cycles_left)
  );

  // engines, two to a column
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    vdc_engine #(.ID(e), .COLUMN(e / 2)) u_engine (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .bus_valid  (stage_valid[e/2]),
      .bus_engine (stage_engine[e/2]),
      .bus_data   (stage_data[e/2]),
      .rsv_valid  (rsv_valid[e]),
      .rsv_block  (rsv_block),
      .rsv_raw    (rsv_raw),
      .free       (free[e]),
      .soon       (soon[e]),
      .open       (open[e]),
      .idle       (idle[e]),
      .done_valid (done_valid[e]),
      .done_kind  (done_kind[2*e +: 2]),
      .done_bytes (done_bytes[14*e +: 14]),
      .slot_req   (slot_req[e]),
      .grant      (grant[e]),
      .wr_valid   (wr_valid[e]),
      .wr_tag     (wr_tag[e]),
      .wr_data    (wr_data[e]),
      .lost       (lost[e]),
      .lost_pulse (lost_pulse[e])
    );
  end

  // chunk switch to the lanes
  vdc_xbar #(.N_ENGINES(N_ENGINES)) u_xbar (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .fch_rst_core_n (fch_rst_core_n),
    .slot_req       (slot_req),
    .grant          (grant),
    .wr_valid       (wr_valid),
    .wr_tag         (wr_tag),
    .wr_data        (wr_data),
    .lost           (lost),
    .st_we          (st_we),
    .st_waddr       (st_waddr),
    .st_wdata       (st_wdata),
    .wr_ptr         (wr_ptr),
    .rd_ptr         (rd_ptr),
    .lane_ready     (lane_ready),
    .flush_req      (flush_req),
    .flush_sent     (flush_sent),
    .lanes_ready    (lanes_ready)
  );

  // flash lanes, lane 0 north-most
  for (genvar l = 0; l < 8; l++) begin : g_lane
    vdc_lane #(.ID(l)) u_lane (
      .fch_clk           (fch_clk),
      .rst_n             (fch_rst_sync_n),
      .core_clk          (core_clk),
      .core_rst_fch_n    (core_rst_fch_n),
      .st_we             (st_we[l]),
      .st_waddr          (st_waddr[l]),
      .st_wdata          (st_wdata[l]),
      .wr_ptr            (wr_ptr[l]),
      .rd_ptr            (rd_ptr[l]),
      .lane_ready        (lane_ready[l]),
      .flush_done        (flush_done[l]),
      .dq                (fch_dq[16*l +: 16]),
      .ctl               (fch_ctl[4*l +: 4]),
      .fwd               (fch_fwd[l]),
      .status            (fch_status[8*l +: 8]),
      .test_mode         (test_mode),
      .cfg_lane          (cfg_lane),
      .cfg_lane_tgl      (cfg_lane_tgl),
      .cfg_lane_ack_tgl  (cfg_lane_ack_tgl[l]),
      .stat_lane         (stat_lane[l]),
      .stat_lane_tgl     (stat_lane_tgl[l]),
      .stat_lane_ack_tgl (stat_lane_ack_tgl[l])
    );
  end

  // register port
  vdc_regs #(.N_ENGINES(N_ENGINES)) u_regs (
    .mgmt_clk          (mgmt_clk),
    .rst_n             (mgmt_rst_sync_n),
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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
