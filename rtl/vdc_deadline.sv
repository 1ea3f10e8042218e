module vdc_deadline #(
  parameter int N_ENGINES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [31:0]              budget,
  input  logic [23:0]              reserve,
  input  logic [23:0]              dump_blocks,

  // dump events from the distributor
  input  logic                     dump_start,
  input  logic                     attempt,
  input  logic                     present,
  input  logic                     sample,

  // results from the engines
  input  logic [N_ENGINES-1:0]     done_valid,
  input  logic [2*N_ENGINES-1:0]   done_kind,
  input  logic [14*N_ENGINES-1:0]  done_bytes,

  // decisions for a request loaded in this cycle, which is presented in the next
  output logic                     stop_next,
  output logic                     raw_next,
  output logic                     raw_mode,
  output logic [31:0]              cycles_left
);

  localparam int RATIO_LIMIT = 33751;
  localparam int START_SHARE = 2048;

  logic        counting;
  logic [31:0] cycles_ahead;
  logic [31:0] cycles_ahead_next;
  logic        stop_q;
  logic [23:0] blocks_left;

  logic [N_ENGINES-1:0]    take_q;
  logic [N_ENGINES-1:0][13:0] bytes_q;
  logic [7:0][13:0] window;
  logic [7:0][13:0] window_next;
  logic [16:0]      out_sum;

  logic [24:0] bias_c;
  logic [24:0] bias_r;

  logic [32:0] need_n_q;
  logic [3:0][28:0] prod_q;
  logic [33:0] need_r_q;
  logic        ratio_q;

  logic [32:0] need_n_qq;
  logic [35:0] need_s_qq;
  logic [33:0] need_r_qq;
  logic        ratio_qq;

  logic [41:0] prod_sum;
  logic        late_c;
  logic        fits_r;

  // cycles left
  // cycles_ahead holds C of the next cycle, and BUDGET until the first attempt starts the count
  always_comb begin
    if (dump_start) begin
      cycles_ahead_next = budget;
    end else if (!counting & !attempt) begin
      cycles_ahead_next = budget;
    end else if (cycles_ahead != '0) begin
      cycles_ahead_next = cycles_ahead - 32'd1;
    end else begin
      cycles_ahead_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      cycles_ahead <= '0;
      cycles_left  <= '0;
      stop_q       <= 1'b0;
    end else begin
      counting     <= !dump_start & (counting | attempt);
      cycles_ahead <= cycles_ahead_next;
      if (!dump_start & (counting | attempt)) begin
        cycles_left <= cycles_ahead;
      end
      stop_q <= cycles_ahead_next <= {8'd0, reserve};
    end
  end

  assign stop_next = stop_q;

  // blocks left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_left <= '0;
    end else if (dump_start) begin
      blocks_left <= dump_blocks;
    end else if (present) begin
      blocks_left <= blocks_left - 24'd1;
    end
  end

  // output window, newest result first
  // results of one cycle go in by engine number, the lowest taken as the oldest
  // the results are registered first because they come from across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        take_q[e] <= done_valid[e] & !done_kind[2*e+1];
      end
    end
    bytes_q <= done_bytes;
  end

  always_comb begin
    window_next = window;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (take_q[e]) begin
        window_next = {window_next[6:0], bytes_q[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | dump_start) begin
      window  <= {8{14'(START_SHARE)}};
      out_sum <= 17'(8 * START_SHARE);
    end else begin
      window  <= window_next;
      out_sum <= 17'(window[0]) + 17'(window[1]) + 17'(window[2]) + 17'(window[3])
               + 17'(window[4]) + 17'(window[5]) + 17'(window[6]) + 17'(window[7]);
    end
  end

  assign raw_mode = out_sum > 17'(RATIO_LIMIT);

  // the reserve is folded into the work terms, so the last stage compares each with C alone
  always_ff @(posedge clk) begin
    bias_c <= 25'(reserve) + 25'd1280;
    bias_r <= 25'(reserve) + 25'd770;
  end

  // decision pipeline, taking N and S three cycles before the presentation
  // first stage: the product in four parts, and the terms in N alone
  always_ff @(posedge clk) begin
    need_n_q    <= {1'b0, blocks_left, 8'd0} + 33'(bias_c);
    prod_q[0]   <= 29'(blocks_left) * 29'(out_sum[3:0]);
    prod_q[1]   <= 29'(blocks_left) * 29'(out_sum[7:4]);
    prod_q[2]   <= 29'(blocks_left) * 29'(out_sum[11:8]);
    prod_q[3]   <= 29'(blocks_left) * 29'(out_sum[16:12]);
    need_r_q    <= 34'({blocks_left, 9'd0}) + 34'({blocks_left, 4'd0}) + 34'(bias_r);
    ratio_q     <= raw_mode;
  end

  // second stage: N * S / 64 with the bias added below the shift, which leaves the floor unchanged
  assign prod_sum = 42'(prod_q[0]) + 42'({prod_q[1], 4'd0}) + 42'({prod_q[2], 8'd0})
                  + 42'({prod_q[3], 12'd0}) + 42'({bias_c, 6'd0});

  always_ff @(posedge clk) begin
    need_n_qq <= need_n_q;
    need_s_qq <= prod_sum[41:6];
    need_r_qq <= need_r_q;
    ratio_qq  <= ratio_q;
  end

  // last stage against C of the presentation cycle
  assign late_c = (need_n_qq > 33'(cycles_ahead)) | (need_s_qq > 36'(cycles_ahead));
  assign fits_r = need_r_qq <= 34'(cycles_ahead);

  assign raw_next = (late_c & fits_r) | (ratio_qq & !sample);

endmodule
