module vdc_engine_accept (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             kill,
  input  logic             a_valid,
  input  logic             a_first,
  input  logic             a_last,
  input  logic             a_bound,
  input  logic             a_early,
  input  logic [1:0]       a_phase,
  input  logic [31:0]      a_bytes,
  input  logic [1:0]       a_kept,
  input  logic [1:0][1:0]  a_offset,
  input  logic [1:0][15:0] a_match,
  input  logic [1:0][11:0] a_distance,
  output logic             bound_pass,
  output logic             early_pass,
  output logic             busy,
  output logic             rec_valid,
  output logic             rec_first,
  output logic             rec_last,
  output logic             rec_need_free,
  output logic [6:0][7:0]  rec_tokens,
  output logic [2:0]       rec_count,
  output logic             rec_pending,
  output logic [1:0]       rec_place,
  output logic [12:0]      rec_total,
  output logic             rec_header,
  output logic             rec_carry,
  output logic             patch_valid,
  output logic [3:0]       patch_value
);

  // A
  logic [3:0]       gap;
  logic [3:0]       gap_in;
  logic [1:0][4:0]  length;
  logic [1:0]       eligible;
  logic             longer;
  logic [1:0]       take;
  logic [1:0][3:0]  jump;
  logic [3:0]       gap_next;
  logic [2:0]       lit_none;
  logic [1:0][2:0]  lit_take;
  logic [2:0]       lit_count;
  logic [3:0]       credit;
  logic [3:0]       step_none;
  logic [1:0][3:0]  step_take;
  logic [1:0][6:0]  limit_none;
  logic [1:0][1:0][6:0] limit_take;
  logic [1:0][6:0]  limit;
  logic             header_held;

  logic             b_valid;
  logic             b_first;
  logic             b_last;
  logic             b_bound;
  logic             b_early;
  logic [1:0]       b_phase;
  logic [31:0]      b_literal;
  logic             b_take;
  logic [2:0]       b_count;
  logic [3:0]       b_code;
  logic [11:0]      b_distance;
  logic [3:0]       b_gap;
  logic [3:0]       b_step;
  logic [6:0]       b_limit;

  // B
  logic [3:0]       open;
  logic [12:0]      total;
  logic             total_header;
  logic             bound_seen;
  logic [3:0]       step;
  logic             over;
  logic             header;
  logic [1:0]       header_at;
  logic [3:0]       count_after;
  logic             full;
  logic             close;
  logic [7:0]       header_byte;
  logic [4:0][7:0]  run_bytes;
  logic [2:0]       run_count;
  logic [6:0][7:0]  tokens;
  logic [2:0]       delta;
  logic [12:0]      total_next;
  logic             carry;
  logic             bound_low;
  logic             bound_ok;
  logic             early_valid;
  logic [3:0]       early_gap;

  // match length from its thermometer code
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      length[c][4] = a_match[c][15];
      for (int k = 0; k < 4; k++) begin
        length[c][k] = 1'b0;
        for (int m = 0; m < 16 >> (k + 1); m++) begin
          length[c][k] = length[c][k] | (a_match[c][(m << (k + 1)) + (1 << k) - 1] & !a_match[c][((m + 1) << (k + 1)) - 1]);
        end
      end
    end
  end

  // accept loop: gap is the cursor less the group's first position, 0 when the cursor is behind
  // and at the start of a block
  assign gap_in = gap;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      eligible[c] = a_kept[c] & (gap_in <= {2'b00, a_offset[c]});
      jump[c]     = {2'b00, a_offset[c]} + length[c][3:0] - 4'd4;
    end
  end

  assign longer  = (a_match[1] & ~a_match[0]) == 16'd0;
  assign take[0] = eligible[0] & (!eligible[1] | longer);
  assign take[1] = eligible[1] & !take[0];

  always_comb begin
    if (take[0]) begin
      gap_next = jump[0];
    end else if (take[1]) begin
      gap_next = jump[1];
    end else if (gap_in >= 4'd4) begin
      gap_next = gap_in - 4'd4;
    end else begin
      gap_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (kill) begin
      gap <= '0;
    end else if (advance & a_valid) begin
      gap <= a_last ? 4'd0 : gap_next;
    end
  end

  // literals of the group run from the cursor to P, or to the group end
  // each outcome's count is formed from flops alone, and the decision picks one
  assign lit_none = (gap_in >= 4'd4) ? 3'd0 : 3'd4 - gap_in[2:0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lit_take[c] = {1'b0, a_offset[c]} - gap_in[2:0];
    end
  end

  assign lit_count = take[0] ? lit_take[0] : (take[1] ? lit_take[1] : lit_none);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (kill) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_first    <= a_first;
      b_last     <= a_last;
      b_bound    <= a_bound;
      b_early    <= a_early;
      b_phase    <= a_phase;
      b_literal  <= a_bytes >> {gap_in[1:0], 3'b000};
      b_take     <= take != 2'b00;
      b_count    <= lit_count;
      b_code     <= (take[0] ? length[0][3:0] : length[1][3:0]) - 4'd3;
      b_distance <= take[0] ? a_distance[0] : a_distance[1];
      b_gap      <= gap_next;
      b_step     <= step;
      b_limit    <= limit[header_held];
    end
  end

  // total grows by the group's literals and match, and falls by 2 for each 16 bytes that the
  // group boundary passes, while B adds the header bit
  assign credit    = (a_phase == 2'd3) ? 4'd2 : 4'd0;
  assign step_none = {1'b0, lit_none} - credit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      step_take[c] = {1'b0, lit_take[c]} + 4'd2 - credit;
    end
  end

  assign step = take[0] ? step_take[0] : (take[1] ? step_take[1] : step_none);

  // end-of-block limit of each outcome, 46 + gap - (gap != 12) - literals - 2 * take in the
  // terms of B. it comes to 41 + gap when nothing is taken, and to 40 + L + gap - (P + L != 16)
  // for a taken match of length L at offset P, which has the cursor at most 3 bytes in. index 1
  // is one less, for a header bit left in total_header.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      limit_none[h] = 7'd41 - 7'(h) + {3'd0, gap_in};
      for (int c = 0; c < 2; c++) begin
        limit_take[h][c] = 7'd40 - 7'(h) + {2'd0, length[c]} + {5'd0, gap_in[1:0]}
                         - {6'd0, jump[c] != 4'd12};
      end
    end
  end

  // an and-or select keeps the sums apart, so that the decision comes after them
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      limit[h] = ({7{take[0]}} & limit_take[h][0]) | ({7{take[1]}} & limit_take[h][1])
               | ({7{take == 2'b00}} & limit_none[h]);
    end
  end

  // literal tokens: open counts the bytes of the open run's last token, 0 when it has none or
  // is full, and a token's header stays pending until it is full or the run closes
  assign close = b_take | b_last;

  // the group's literals fill the open token (full) or also start the next one (over)
  always_comb begin
    case (b_count)
      3'd1: begin
        full = open == 4'd15;
        over = 1'b0;
      end
      3'd2: begin
        full = open >= 4'd14;
        over = open == 4'd15;
      end
      3'd3: begin
        full = open >= 4'd13;
        over = open >= 4'd14;
      end
      3'd4: begin
        full = open >= 4'd12;
        over = open >= 4'd13;
      end
      default: begin
        full = 1'b0;
        over = 1'b0;
      end
    endcase
  end

  assign header      = (b_count != 3'd0) & ((open == 4'd0) | over);
  assign header_at   = 2'd0 - open[1:0];
  assign count_after = open + {1'b0, b_count};
  assign header_byte = (close & header) ? {4'h0, count_after - 4'd1} : 8'h00;

  // group's token bytes: literals with any header placed before its byte, then the match
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (header & (3'(i) == {1'b0, header_at})) begin
        run_bytes[i] = header_byte;
      end else if (header & (3'(i) > {1'b0, header_at})) begin
        run_bytes[i] = b_literal[8*((i+3)%4) +: 8];
      end else begin
        run_bytes[i] = b_literal[8*(i%4) +: 8];
      end
    end
  end

  assign run_count = b_count + {2'b00, header};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (3'(i) < run_count) begin
        tokens[i] = run_bytes[i%5];
      end else if (3'(i) == run_count) begin
        tokens[i] = {b_code, b_distance[11:8]};
      end else begin
        tokens[i] = b_distance[7:0];
      end
    end
  end

  // abandon bound: total + total_header holds E + 2 * (256 - floor((4g + 4) / 16)), so that the
  // bound of the rule is that less 2 * carry, carry being set when the cursor passes the next 16
  // bytes. the header bit arrives last, so it enters the sum of the next group instead.
  assign delta      = run_count + {b_take, 1'b0};
  assign total_next = total + {{9{b_step[3]}}, b_step} + {12'd0, total_header};
  assign carry      = {1'b0, b_phase + 2'd1, 2'b00} + {1'b0, b_gap} >= 5'd16;

  // end-of-block bound after group 1020: U = E + R + ceil(R / 16) with E = total - 2 and
  // R = 12 - gap, as the cursor never passes the block end. U <= 4088 is tested as total
  // against 4078 less this group's bytes, which stays within 4032 + 38 to 4032 + 58.
  // the limit comes from A in b_limit, less the header bit that total_header holds, so that
  // the path to free holds only the compares, and the header bit, the latest input, picks one
  assign bound_low = header ? ({1'b0, total[5:0]} < b_limit) : ({1'b0, total[5:0]} <= b_limit);

  assign bound_ok = (total[12:6] < 7'd63) | ((total[12:6] == 7'd63) & bound_low);

  assign bound_pass = b_valid & b_bound & advance & !kill & bound_ok;

  // early bound after group 959, where 4g + 4 = 3840: E = total + header - 32 and R = 256 - gap
  // after the group, so U <= 4088 is total + header <= 3848 + gap. It is tested in the cycle after,
  // from the group's record and its gap. A block that passes is never abandoned, because the abandon
  // bound of every later group is at most this U.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= b_valid & b_early & advance;
    end
  end

  always_ff @(posedge clk) begin
    early_gap <= b_gap;
  end

  assign early_pass = early_valid & (rec_total + {12'd0, rec_header} <= 13'd3848 + {9'd0, early_gap});

  // the header bit that total_header takes at the edge that loads b_limit
  assign header_held = kill ? 1'b0 : (b_valid ? header & !b_last : total_header);

  // a block starts with no open token, and total at 512 for the 256 tokens that R can still take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= '0;
      total        <= 13'd512;
      total_header <= 1'b0;
      bound_seen   <= 1'b0;
    end else if (kill) begin
      open         <= '0;
      total        <= 13'd512;
      total_header <= 1'b0;
    end else if (advance & b_valid) begin
      open         <= close ? 4'd0 : count_after;
      total        <= b_last ? 13'd512 : total_next;
      total_header <= header & !b_last;
      if (b_first) begin
        bound_seen <= 1'b0;
      end else if (b_bound) begin
        bound_seen <= bound_ok;
      end
    end
  end

  // record for the packer, with the resolved header of an earlier group as a patch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      patch_valid <= 1'b0;
    end else if (kill) begin
      rec_valid   <= 1'b0;
      patch_valid <= 1'b0;
    end else if (advance) begin
      rec_valid   <= b_valid;
      patch_valid <= b_valid & (full | (close & (count_after != 4'd0) & !header));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rec_first     <= b_first;
      rec_last      <= b_last;
      rec_need_free <= !bound_seen;
      rec_tokens    <= tokens;
      rec_count     <= delta;
      rec_pending   <= header & !close;
      rec_place     <= header_at;
      rec_total     <= total_next;
      rec_header    <= header;
      rec_carry     <= carry;
      patch_value   <= full ? 4'd15 : count_after - 4'd1;
    end
  end

  assign busy = b_valid | rec_valid;

endmodule
