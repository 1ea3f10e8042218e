module vdc_ingress #(
  parameter int N_ENGINES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // memory read port
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [27:0]  mc_req_addr,
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [127:0] mc_rd_data,
  input  logic         mc_rd_last,

  // requests from the distributor
  input  logic         req_load,
  input  logic [27:0]  req_addr,
  input  logic [2:0]   req_engine,
  output logic         req_open,
  output logic         queue_empty,

  // load gates of the engines
  input  logic [N_ENGINES-1:0] open,

  // input bus to the first column stage
  output logic         bus_valid,
  output logic [2:0]   bus_engine,
  output logic [127:0] bus_data,

  input  logic         error_clear,
  output logic         port_error
);

  logic         req_valid_q;
  logic         req_fire_q;
  logic         rd_ready_q;

  // input buffer: the pin flops, and behind them the older entry
  logic         pin_valid;
  logic         pin_last;
  logic [127:0] pin_data;
  logic         held_valid;
  logic         held_last;
  logic [127:0] held_data;
  logic         pin_valid_next;
  logic         held_valid_next;
  logic         held_keep;
  logic         held_load;
  logic         push;
  logic         head_valid;
  logic         head_last;
  logic         leave;

  logic [N_ENGINES-1:0] open_q;
  logic                 head_gate;

  // request queue, entry 0 is the oldest
  logic [1:0]       entry_valid;
  logic [1:0]       entry_sent;
  logic [1:0][2:0]  entry_engine;
  logic [7:0]       beat_count;

  logic head_open;
  logic beat_take;
  logic beat_drop;
  logic block_end;
  logic last_wrong;
  logic waiting_head;

  // west pin flops
  // mc_req_ready reaches req_valid_q through one gate, so a transfer is never seen late and sent twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_fire_q  <= 1'b0;
      rd_ready_q  <= 1'b0;
      pin_valid   <= 1'b0;
      held_valid  <= 1'b0;
    end else begin
      req_valid_q <= req_load | (req_valid_q & !mc_req_ready);
      req_fire_q  <= mc_req_valid & mc_req_ready;
      rd_ready_q  <= !(held_valid_next & pin_valid_next);
      pin_valid   <= pin_valid_next;
      held_valid  <= held_valid_next;
    end
  end

  // the pin flops take the data in every cycle that ready is high, when their own beat has left or
  // moves behind
  always_ff @(posedge clk) begin
    if (req_load) begin
      mc_req_addr <= req_addr;
    end
    if (rd_ready_q) begin
      pin_data <= mc_rd_data;
      pin_last <= mc_rd_last;
    end
    if (held_load) begin
      held_data <= pin_data;
      held_last <= pin_last;
    end
  end

  // port_rst_n comes from a reset synchronizer of its own beside the pins, because the unit reset
  // reaches every core register through a deep tree and would arrive too late for the port
  assign mc_req_valid = req_valid_q & port_rst_n;
  assign mc_rd_ready  = rd_ready_q & port_rst_n;

  // the gates cross the die from the engine column, so they are registered here, and the engines
  // open them early by this register and the bus stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
    end else begin
      open_q <= open;
    end
  end

  always_comb begin
    head_gate = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (entry_engine[0] == 3'(e)) begin
        head_gate = open_q[e];
      end
    end
  end

  // input buffer: a beat waits while its engine's gate is shut, and ready falls only when both
  // entries are full
  assign push       = mc_rd_valid & mc_rd_ready;
  assign head_valid = held_valid | pin_valid;
  assign head_last  = held_valid ? held_last : pin_last;
  assign leave      = beat_take | beat_drop;
  assign held_keep  = held_valid & !leave;
  assign held_load  = pin_valid & (held_valid ? leave : !leave);

  assign held_valid_next = held_keep | held_load;
  assign pin_valid_next  = rd_ready_q ? push : pin_valid & !held_load;

  // beat routing
  // a head entry that is still waiting counts as sent in the cycle after its transfer
  assign waiting_head = entry_valid[0] & !entry_sent[0];
  assign head_open    = entry_valid[0] & (entry_sent[0] | req_fire_q);
  assign beat_take    = head_valid & head_open & head_gate;
  assign beat_drop    = head_valid & !head_open;
  assign block_end    = beat_take & (beat_count == 8'd255);
  assign last_wrong   = beat_take & (head_last != (beat_count == 8'd255));

  assign bus_valid  = beat_take;
  assign bus_engine = entry_engine[0];
  assign bus_data   = held_valid ? held_data : pin_data;

  // a new request may load when none waits and fewer than two are held after this cycle's block end
  assign req_open    = !req_valid_q & (!entry_valid[1] | block_end);
  assign queue_empty = !entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_take) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // queue push on load, sent on transfer, pop on the block's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_sent   <= '0;
      entry_engine <= '0;
    end else begin
      if (block_end) begin
        entry_valid[0]  <= entry_valid[1] | req_load;
        entry_sent[0]   <= entry_sent[1] | (entry_valid[1] & req_fire_q);
        entry_engine[0] <= entry_valid[1] ? entry_engine[1] : req_engine;
        entry_valid[1]  <= entry_valid[1] & req_load;
        entry_sent[1]   <= 1'b0;
        entry_engine[1] <= req_engine;
      end else begin
        if (req_fire_q) begin
          entry_sent[0] <= entry_sent[0] | waiting_head;
          entry_sent[1] <= entry_sent[1] | (entry_valid[1] & !waiting_head);
        end
        if (req_load & !entry_valid[0]) begin
          entry_valid[0]  <= 1'b1;
          entry_sent[0]   <= 1'b0;
          entry_engine[0] <= req_engine;
        end else if (req_load) begin
          entry_valid[1]  <= 1'b1;
          entry_sent[1]   <= 1'b0;
          entry_engine[1] <= req_engine;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_error <= 1'b0;
    end else if (beat_drop | last_wrong) begin
      port_error <= 1'b1;
    end else if (error_clear) begin
      port_error <= 1'b0;
    end
  end

endmodule
