module vdc_dist #(
  parameter int N_ENGINES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration, start and status crossings to the register file
  input  logic [114:0]             cfg_core,
  input  logic                     cfg_core_tgl,
  output logic                     cfg_core_ack_tgl,
  input  logic                     start_tgl,
  output logic                     start_ack_tgl,
  output logic [199:0]             stat_core,
  output logic                     stat_core_tgl,
  input  logic                     stat_core_ack_tgl,

  input  logic                     pwr_fail_n,

  // engines
  input  logic [N_ENGINES-1:0]     free,
  input  logic [N_ENGINES-1:0]     soon,
  input  logic [N_ENGINES-1:0]     idle,
  input  logic [N_ENGINES-1:0]     done_valid,
  input  logic [2*N_ENGINES-1:0]   done_kind,
  input  logic [N_ENGINES-1:0]     lost_pulse,
  output logic [N_ENGINES-1:0]     rsv_valid,
  output logic [31:0]              rsv_block,
  output logic                     rsv_raw,

  // ingress
  output logic                     req_load,
  output logic [27:0]              req_addr,
  output logic [2:0]               req_engine,
  input  logic                     req_open,
  input  logic                     queue_empty,
  input  logic                     port_error,
  output logic                     error_clear,

  // deadline monitor
  output logic [31:0]              budget,
  output logic [23:0]              reserve,
  output logic [23:0]              dump_blocks,
  output logic                     dump_start,
  output logic                     attempt,
  output logic                     sample,
  input  logic                     stop_next,
  input  logic                     raw_next,
  input  logic                     raw_mode,
  input  logic [31:0]              cycles_left,

  // crossbar and lanes
  output logic                     flush_req,
  input  logic                     flush_sent,
  input  logic [7:0]               lane_ready,
  input  logic [7:0]               flush_done
);

  localparam logic [2:0] ST_IDLE     = 3'd0;
  localparam logic [2:0] ST_DUMPING  = 3'd1;
  localparam logic [2:0] ST_FLUSHING = 3'd2;
  localparam logic [2:0] ST_DONE     = 3'd3;

  logic [2:0]  state;

  // held configuration
  logic                 arm;
  logic [27:0]          dump_base;
  logic [N_ENGINES-1:0] enabled;
  logic                 has_config;
  logic                 fresh;

  logic [1:0] sync_fill;
  logic armed;
  logic cfg_sync;
  logic cfg_seen;
  logic start_sync;
  logic start_seen;
  logic stat_ack_sync;
  logic [7:0] flush_done_sync;
  logic [7:0] flush_low_seen;
  logic [7:0] lane_finished;
  logic fail;

  logic quiet;
  logic start_event;
  logic start_now;
  logic take_config;

  logic [31:0] next_block;
  logic [27:0] next_addr;
  logic [1:0]  settle;
  logic        stopped;
  logic        all_sent;
  logic        engines_idle;

  logic [N_ENGINES-1:0] free_enabled;
  logic [N_ENGINES-1:0] soon_enabled;
  logic [N_ENGINES-1:0] candidate;
  logic [N_ENGINES-1:0] pick;
  logic                 stop_now;

  logic [N_ENGINES-1:0]   done_q;
  logic [2*N_ENGINES-1:0] kind_q;
  logic [N_ENGINES-1:0]   lost_q;
  logic [2:0]             done_count;
  logic [2:0]             raw_count;
  logic [2:0]             abandon_count;
  logic [2:0]             lost_count;

  logic [31:0] blocks_started;
  logic [31:0] blocks_done;
  logic [31:0] blocks_raw;
  logic [31:0] blocks_abandoned;
  logic [31:0] chunks_lost;

  // crossings
  vdc_sync #(.WIDTH(1)) u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_core_tgl),
    .q     (cfg_sync)
  );

  vdc_sync #(.WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tgl),
    .q     (start_sync)
  );

  vdc_sync #(.WIDTH(1)) u_stat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_core_ack_tgl),
    .q     (stat_ack_sync)
  );

  vdc_sync #(.WIDTH(8)) u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_done),
    .q     (flush_done_sync)
  );

  vdc_pwr_filter u_pwr_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .pwr_fail_n (pwr_fail_n),
    .fail       (fail)
  );

  // start and configuration
  // the register file clears its toggles at its next edge after a core reset, which can come after
  // this side is out of reset, so both toggles must be seen low once, through full synchronizers,
  // before either counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_fill <= '0;
      armed     <= 1'b0;
    end else begin
      sync_fill <= {sync_fill[0], 1'b1};
      if (sync_fill[1] & !cfg_sync & !start_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // a configuration that arrives during a dump waits, unacknowledged, until the dump is done
  assign quiet       = (state == ST_IDLE) | (state == ST_DONE);
  assign start_event = armed & (start_sync != start_seen);
  assign start_now   = quiet & fresh & ((arm & fail) | start_event);
  assign take_config = armed & quiet & !start_now & !dump_start & (cfg_sync != cfg_seen);
  assign error_clear = dump_start;

  // the start is registered once before it fans out to every counter of the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_start <= 1'b0;
    end else begin
      dump_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_seen   <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      if (take_config) begin
        cfg_seen <= cfg_sync;
      end
      if (armed) begin
        start_seen <= start_sync;
      end
    end
  end

  assign cfg_core_ack_tgl = cfg_seen;
  assign start_ack_tgl    = start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_config <= 1'b0;
      fresh      <= 1'b0;
    end else if (take_config) begin
      has_config <= 1'b1;
      fresh      <= 1'b1;
    end else if (start_now) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm         <= 1'b0;
      dump_base   <= '0;
      dump_blocks <= '0;
      budget      <= '0;
      reserve     <= '0;
      enabled     <= '0;
    end else if (take_config) begin
      arm         <= cfg_core[114];
      dump_base   <= cfg_core[113:86];
      dump_blocks <= cfg_core[85:62];
      budget      <= cfg_core[61:30];
      reserve     <= cfg_core[29:6];
      enabled     <= cfg_core[N_ENGINES-1:0];
    end
  end

  // reservation
  // an engine that is soon free takes a request only when none is free, because its block would wait
  // at the port and hold back the next one. An engine's free or soon is still high in the cycle of its
  // rsv_valid, but no request can load in that cycle, since the one just loaded is waiting at the pins.
  assign free_enabled = free & enabled;
  assign soon_enabled = soon & enabled;
  assign candidate    = (free_enabled != '0) ? free_enabled : soon_enabled;

  always_comb begin
    pick = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (candidate[e]) begin
        pick = '0;
        pick[e] = 1'b1;
      end
    end
  end

  always_comb begin
    req_engine = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (pick[e]) begin
        req_engine = 3'(e);
      end
    end
  end

  // the monitor needs N and S settled three cycles before the first presentation
  assign all_sent = (next_block == 32'(dump_blocks)) | stopped | (enabled == '0);
  assign attempt  = (state == ST_DUMPING) & (settle == '0) & !all_sent & req_open & (candidate != '0);
  assign stop_now = attempt & stop_next;
  assign req_load = attempt & !stop_next;
  assign req_addr = next_addr;
  assign sample   = next_block[3:0] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsv_valid <= '0;
    end else begin
      rsv_valid <= req_load ? pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      rsv_block <= next_block;
      rsv_raw   <= raw_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block <= '0;
      next_addr  <= '0;
      settle     <= '0;
      stopped    <= 1'b0;
    end else if (dump_start) begin
      next_block <= '0;
      next_addr  <= dump_base;
      settle     <= 2'd2;
      stopped    <= 1'b0;
    end else begin
      if (req_load) begin
        next_block <= next_block + 32'd1;
        next_addr  <= next_addr + 28'd1;
      end
      if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      if (stop_now) begin
        stopped <= 1'b1;
      end
    end
  end

  // dump sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engines_idle <= 1'b0;
    end else begin
      engines_idle <= &idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_DUMPING: begin
          if (all_sent & queue_empty & engines_idle) begin
            state <= ST_FLUSHING;
          end
        end
        ST_FLUSHING: begin
          if (flush_sent & (&lane_finished)) begin
            state <= ST_DONE;
          end
        end
        default: begin
          if (dump_start) begin
            state <= ST_DUMPING;
          end
        end
      endcase
    end
  end

  assign flush_req = state == ST_FLUSHING;

  // a lane that took no record in this dump still shows the flush_done of the last one, so its
  // flush counts only once flush_done has been seen low, or when the lane takes no slots at all
  always_ff @(posedge clk) begin
    if (!rst_n | !flush_req) begin
      flush_low_seen <= '0;
    end else begin
      flush_low_seen <= flush_low_seen | ~flush_done_sync;
    end
  end

  assign lane_finished = flush_done_sync & (flush_low_seen | ~lane_ready);

  // dump counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      lost_q <= '0;
    end else begin
      done_q <= done_valid;
      lost_q <= lost_pulse;
    end
    kind_q <= done_kind;
  end

  always_comb begin
    done_count    = '0;
    raw_count     = '0;
    abandon_count = '0;
    lost_count    = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      done_count    = done_count + 3'(done_q[e]);
      raw_count     = raw_count + 3'(done_q[e] & (kind_q[2*e +: 2] != 2'd0));
      abandon_count = abandon_count + 3'(done_q[e] & (kind_q[2*e +: 2] == 2'd1));
      lost_count    = lost_count + 3'(lost_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | dump_start) begin
      blocks_started   <= '0;
      blocks_done      <= '0;
      blocks_raw       <= '0;
      blocks_abandoned <= '0;
      chunks_lost      <= '0;
    end else begin
      blocks_started   <= blocks_started + 32'(req_load);
      blocks_done      <= blocks_done + 32'(done_count);
      blocks_raw       <= blocks_raw + 32'(raw_count);
      blocks_abandoned <= blocks_abandoned + 32'(abandon_count);
      chunks_lost      <= chunks_lost + 32'(lost_count);
    end
  end

  // status snapshot, renewed whenever the previous one has been acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_core_tgl <= 1'b0;
    end else if (stat_ack_sync == stat_core_tgl) begin
      stat_core_tgl <= !stat_core_tgl;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_core <= '0;
    end else if (stat_ack_sync == stat_core_tgl) begin
      stat_core <= {state, raw_mode & (state == ST_DUMPING), stopped, port_error, fail,
                    blocks_started, blocks_done, blocks_raw, blocks_abandoned, chunks_lost,
                    cycles_left, has_config};
    end
  end

endmodule
