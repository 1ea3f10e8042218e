module vdc_xbar #(
  parameter int N_ENGINES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            fch_rst_core_n,

  // engines
  input  logic [N_ENGINES-1:0]            slot_req,
  output logic [N_ENGINES-1:0]            grant,
  input  logic [N_ENGINES-1:0]            wr_valid,
  input  logic [N_ENGINES-1:0]            wr_tag,
  input  logic [N_ENGINES-1:0][63:0]      wr_data,
  output logic [N_ENGINES-1:0]            lost,

  // staging write side of the lanes
  output logic [7:0]                      st_we,
  output logic [7:0][5:0]                 st_waddr,
  output logic [7:0][63:0]                st_wdata,
  output logic [7:0][1:0]                 wr_ptr,
  input  logic [7:0][1:0]                 rd_ptr,
  input  logic [7:0]                      lane_ready,

  // flush at the end of a dump
  input  logic                            flush_req,
  output logic                            flush_sent,
  output logic [7:0]                      lanes_ready
);

  localparam int N_LANES   = 8;
  localparam int N_COLUMNS = (N_ENGINES + 1) / 2;

  // tag with FLUSH set, engine 15, count 0
  localparam logic [63:0] FLUSH_TAG = 64'hAF10_0000_0000_0000;

  // engine words and requests as they reach the east end
  logic [N_ENGINES-1:0]       east_req;
  logic [N_ENGINES-1:0]       east_valid;
  logic [N_ENGINES-1:0]       east_tag;
  logic [N_ENGINES-1:0][63:0] east_data;

  logic [N_ENGINES-1:0] grant_now;
  logic [N_ENGINES-1:0] lost_now;
  logic [N_ENGINES-1:0] closing;
  logic [N_ENGINES-1:0] eligible;

  // lane state
  // owners and picks are one-hot over the engines
  logic [N_LANES-1:0]                open;
  logic [N_LANES-1:0][N_ENGINES-1:0] owner;
  logic [N_LANES-1:0][4:0]           row;
  logic [N_LANES-1:0][1:0]           wr_count;
  logic [N_LANES-1:0][N_ENGINES-1:0] after_last;
  logic [N_LANES-1:0]                flush_written;

  logic                    sync_rst_n;
  logic [N_LANES-1:0][1:0] rd_sync;
  logic [N_LANES-1:0]      ready_sync;
  logic [N_LANES-1:0][1:0] rd_count;
  logic [N_LANES-1:0]      slot_free;
  logic [N_LANES-1:0]      can_grant;
  logic [N_LANES-1:0][N_ENGINES-1:0] pick;
  logic [N_LANES-1:0][N_ENGINES-1:0] picked_below;
  logic [N_LANES-1:0]      grant_lane;
  logic [N_LANES-1:0]      flush_write;
  logic [N_LANES-1:0]      word_valid;
  logic [N_LANES-1:0]      word_tag;
  logic [N_LANES-1:0][63:0] word_data;

  // column pipelines
  // engine e stands in column e / 2, which is N_COLUMNS - e / 2 boundaries from the east end,
  // and every path to and from it has one register at each boundary
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_pipe
    localparam int DEPTH = N_COLUMNS - e / 2;

    logic [DEPTH-1:0]       up_req;
    logic [DEPTH-1:0]       up_valid;
    logic [DEPTH-1:0]       up_tag;
    logic [DEPTH-1:0][63:0] up_data;
    logic [DEPTH-1:0]       down_grant;
    logic [DEPTH-1:0]       down_lost;
    logic                   busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_req     <= '0;
        up_valid   <= '0;
        down_grant <= '0;
        down_lost  <= '0;
      end else begin
        up_req     <= DEPTH'({up_req, slot_req[e]});
        up_valid   <= DEPTH'({up_valid, wr_valid[e]});
        down_grant <= DEPTH'({down_grant, grant_now[e]});
        down_lost  <= DEPTH'({down_lost, lost_now[e]});
      end
    end

    always_ff @(posedge clk) begin
      up_tag  <= DEPTH'({up_tag, wr_tag[e]});
      up_data <= (64 * DEPTH)'({up_data, wr_data[e]});
    end

    assign east_req[e]   = up_req[DEPTH-1];
    assign east_valid[e] = up_valid[DEPTH-1];
    assign east_tag[e]   = up_tag[DEPTH-1];
    assign east_data[e]  = up_data[DEPTH-1];
    assign grant[e]      = down_grant[DEPTH-1];
    assign lost[e]       = down_lost[DEPTH-1];

    // words of a lost chunk still in the pipeline find no open lane and are dropped. No lane can
    // grant again before they have passed, since the lanes come back only after a full fch reset
    // and a new configuration.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else if (grant_now[e]) begin
        busy <= 1'b1;
      end else if (closing[e] | lost_now[e]) begin
        busy <= 1'b0;
      end
    end

    assign eligible[e] = east_req[e] & !busy;
  end

  // pointer crossings
  assign sync_rst_n = rst_n & fch_rst_core_n;

  vdc_sync #(.WIDTH(2 * N_LANES)) u_rd_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (rd_ptr),
    .q     (rd_sync)
  );

  vdc_sync #(.WIDTH(N_LANES)) u_ready_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (lane_ready),
    .q     (ready_sync)
  );

  assign lanes_ready = ready_sync;

  // slot grants
  // each lane picks in its own round robin, from the engine after the one it granted last, and
  // loses its pick in this cycle when a lower-numbered lane picked the same engine
  function automatic logic [N_ENGINES-1:0] lowest(logic [N_ENGINES-1:0] request);
    return request & (~request + N_ENGINES'(1));
  endfunction

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      rd_count[l]    = {rd_sync[l][1], rd_sync[l][1] ^ rd_sync[l][0]};
      slot_free[l]   = (wr_count[l] - rd_count[l]) != 2'd2;
      can_grant[l]   = fch_rst_core_n & ready_sync[l] & slot_free[l] & !open[l]
                     & !(flush_req & !flush_written[l]);
      flush_write[l] = fch_rst_core_n & ready_sync[l] & slot_free[l] & !open[l]
                     & flush_req & !flush_written[l];
      if ((eligible & after_last[l]) != '0) begin
        pick[l] = lowest(eligible & after_last[l]);
      end else begin
        pick[l] = lowest(eligible);
      end
      if (!can_grant[l]) begin
        pick[l] = '0;
      end
    end
  end

  always_comb begin
    logic [N_ENGINES-1:0] below;
    below = '0;
    for (int l = 0; l < N_LANES; l++) begin
      picked_below[l] = below;
      grant_lane[l]   = (pick[l] != '0) & ((pick[l] & below) == '0);
      below           = below | pick[l];
    end
  end

  // an engine picked by any lane is granted by the lowest of them
  always_comb begin
    grant_now = picked_below[N_LANES-1] | pick[N_LANES-1];
    lost_now  = '0;
    closing   = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (open[l] & !fch_rst_core_n) begin
        lost_now = lost_now | owner[l];
      end
      if (word_valid[l] & word_tag[l]) begin
        closing = closing | owner[l];
      end
    end
  end

  // staging writes
  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      word_valid[l] = fch_rst_core_n & open[l] & ((east_valid & owner[l]) != '0);
      word_tag[l]   = (east_tag & owner[l]) != '0;
      word_data[l]  = '0;
      for (int e = 0; e < N_ENGINES; e++) begin
        word_data[l] = word_data[l] | (east_data[e] & {64{owner[l][e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        if (grant_lane[l]) begin
          for (int e = 0; e < N_ENGINES; e++) begin
            after_last[l][e] <= (pick[l] & N_ENGINES'((1 << e) - 1)) != '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !fch_rst_core_n) begin
      open          <= '0;
      wr_count      <= '0;
      wr_ptr        <= '0;
      flush_written <= '0;
      st_we         <= '0;
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        st_we[l] <= word_valid[l] | flush_write[l];
        if (grant_lane[l]) begin
          open[l] <= 1'b1;
        end else if (word_valid[l] & word_tag[l]) begin
          open[l] <= 1'b0;
        end
        if ((word_valid[l] & word_tag[l]) | flush_write[l]) begin
          wr_count[l] <= wr_count[l] + 2'd1;
        end
        // the pointer moves one cycle after the count, when the tag is in the macro
        wr_ptr[l] <= wr_count[l] ^ {1'b0, wr_count[l][1]};
        if (!flush_req) begin
          flush_written[l] <= 1'b0;
        end else if (flush_write[l]) begin
          flush_written[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      // a grant and a word never meet on one lane, since a grant needs the lane closed
      if (!open[l]) begin
        owner[l] <= pick[l];
        row[l]   <= 5'd1;
      end else if (word_valid[l] & !word_tag[l]) begin
        row[l] <= row[l] + 5'd1;
      end
      st_waddr[l] <= {wr_count[l][0], (word_valid[l] & !word_tag[l]) ? row[l] : 5'd0};
      st_wdata[l] <= open[l] ? word_data[l] : FLUSH_TAG;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_sent <= 1'b0;
    end else begin
      flush_sent <= flush_req & (&(flush_written | ~ready_sync));
    end
  end

endmodule
