module vdc_engine_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             kill,
  input  logic             start,
  input  logic             preload_valid,
  input  logic [1:0]       preload_index,
  input  logic [127:0]     preload_data,
  input  logic             refill_valid,
  input  logic [127:0]     refill_data,
  output logic [1:0]       table_re,
  output logic [1:0][6:0]  table_raddr,
  input  logic [1:0][63:0] table_rdata,
  output logic [1:0]       table_we,
  output logic [1:0][6:0]  table_waddr,
  output logic [1:0][63:0] table_wdata,
  output logic             busy,
  output logic [31:0]      t0_bytes,
  output logic             t1_valid,
  output logic [9:0]       t1_group,
  output logic [31:0]      t1_bytes,
  output logic             v0_valid,
  output logic [9:0]       v0_group,
  output logic [31:0]      v0_bytes,
  output logic [1:0]       v0_cand,
  output logic [1:0][11:0] v0_source,
  output logic [1:0][1:0]  v0_offset,
  output logic             v0_refill,
  output logic [1:0][7:0]  v0_addr_even,
  output logic [1:0][7:0]  v0_addr_odd
);

  logic [47:0][7:0] ahead;
  logic [9:0]       group;
  logic             issuing;

  logic [3:0][31:0] key;
  logic [3:0][7:0]  digest;
  logic [3:0]       has_key;
  logic [1:0]       pick_valid;
  logic [1:0][1:0]  pick;

  logic             t0_valid;
  logic [9:0]       t0_group;
  logic [1:0]       t0_look;
  logic [1:0][1:0]  t0_offset;
  logic [1:0][6:0]  t0_row;
  logic [1:0][18:0] t0_sig;
  logic [1:0]       same_row;

  logic [1:0]       t1_look;
  logic [1:0]       t1_forward;
  logic [1:0][1:0]  t1_offset;
  logic [1:0][6:0]  t1_row;
  logic [1:0][18:0] t1_sig;
  logic [1:0][31:0] written_old;
  logic [1:0][18:0] written_sig;
  logic [1:0][63:0] written;

  logic [1:0][63:0] old_row;
  logic [1:0]       hit_new;
  logic [1:0]       hit_old;
  logic [1:0]       cand;
  logic [1:0][11:0] source;
  logic [1:0][8:0]  word_new;
  logic [1:0][8:0]  word_old;
  logic [1:0][7:0]  even_new;
  logic [1:0][7:0]  even_old;
  logic [1:0][7:0]  addr_even;
  logic [1:0][7:0]  addr_odd;
  logic             drop;
  logic             refill;
  logic [7:0]       refill_addr;

  // group issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      group   <= '0;
    end else if (kill) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      group   <= '0;
    end else if (advance & issuing) begin
      group <= group + 10'd1;
      if (group == 10'd1023) begin
        issuing <= 1'b0;
      end
    end
  end

  // bytes ahead of the hash stage, ahead[i] = b[4g + i] for the group g in H
  // the refill of words 2k+4 and 2k+5 lands here in the cycle that group 4k+4 leaves H
  always_ff @(posedge clk) begin
    // the slot is decoded into fixed part-selects, because yosys writes a variable
    // part-select on the left back out as a select at a negative offset, which verilator
    // takes as offset 0
    if (preload_valid) begin
      for (int k = 0; k < 3; k++) begin
        if (preload_index == 2'(k)) begin
          ahead[16*k +: 16] <= preload_data;
        end
      end
    end else if (advance & issuing) begin
      for (int i = 0; i < 44; i++) begin
        ahead[i] <= ahead[i+4];
      end
      ahead[47:44] <= '0;
      if (refill_valid) begin
        ahead[27:12] <= refill_data;
      end
    end
  end

  // hash
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      key[m]     = {ahead[m+3], ahead[m+2], ahead[m+1], ahead[m]};
      digest[m]  = ahead[m] ^ {ahead[m+1][4:0], ahead[m+1][7:5]} ^ {ahead[m+2][2:0], ahead[m+2][7:3]}
                 ^ {ahead[m+3][0], ahead[m+3][7:1]};
      has_key[m] = (m == 0) | (group != 10'd1023);
    end
  end

  // lowest position of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_valid[b] = 1'b0;
      pick[b]       = '0;
      for (int m = 3; m >= 0; m--) begin
        if (has_key[m] & (digest[m][7] == b[0])) begin
          pick_valid[b] = 1'b1;
          pick[b]       = 2'(m);
        end
      end
    end
  end

  // T0, read address at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
    end else if (kill) begin
      t0_valid <= 1'b0;
    end else if (advance) begin
      t0_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t0_group <= group;
      t0_bytes <= ahead[3:0];
      t0_look  <= pick_valid;
      for (int b = 0; b < 2; b++) begin
        t0_offset[b] <= pick[b];
        t0_row[b]    <= digest[pick[b]][6:0];
        t0_sig[b]    <= key[pick[b]][18:0] ^ key[pick[b]][31:13];
      end
    end
  end

  // the previous group writes its row at the edge that reads this one, so a read of the same
  // row is not issued and the written row is forwarded instead
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      same_row[b]    = t1_valid & t1_look[b] & (t1_row[b] == t0_row[b]);
      table_re[b]    = t0_valid & t0_look[b] & advance & !same_row[b];
      table_raddr[b] = t0_row[b];
    end
  end

  // T1, table data, forwarding, signature compare and insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (kill) begin
      t1_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= t0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t1_group   <= t0_group;
      t1_bytes   <= t0_bytes;
      t1_look    <= t0_look;
      t1_forward <= same_row;
      t1_offset  <= t0_offset;
      t1_row     <= t0_row;
      t1_sig     <= t0_sig;
      for (int b = 0; b < 2; b++) begin
        written_old[b] <= old_row[b][31:0];
        written_sig[b] <= t1_sig[b];
      end
    end
  end

  // the forwarded row is the previous group's, whose entry is rebuilt from its position in V0
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      written[b]     = {written_old[b], 1'b1, v0_group, v0_offset[b], written_sig[b]};
      old_row[b]     = t1_forward[b] ? written[b] : table_rdata[b];
      hit_new[b]     = old_row[b][31] & (old_row[b][18:0] == t1_sig[b]);
      hit_old[b]     = old_row[b][63] & (old_row[b][50:32] == t1_sig[b]);
      source[b]      = hit_new[b] ? old_row[b][30:19] : old_row[b][62:51];
      cand[b]        = t1_valid & t1_look[b] & (hit_new[b] | hit_old[b]);
      table_we[b]    = t1_valid & t1_look[b] & advance;
      table_waddr[b] = t1_row[b];
      table_wdata[b] = {old_row[b][31:0], 1'b1, t1_group, t1_offset[b], t1_sig[b]};
    end
  end

  // window of words w and w + 1: the even bank holds w + 1 when w is odd
  // both ways' addresses are formed alongside the signature compare, which then picks one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      word_new[b]  = old_row[b][30:22];
      word_old[b]  = old_row[b][62:54];
      even_new[b]  = word_new[b][8:1] + {7'd0, word_new[b][0]};
      even_old[b]  = word_old[b][8:1] + {7'd0, word_old[b][0]};
      addr_even[b] = hit_new[b] ? even_new[b] : even_old[b];
      addr_odd[b]  = hit_new[b] ? word_new[b][8:1] : word_old[b][8:1];
    end
  end

  // copy B refills the lookahead in groups 4k, so the bank 1 candidate is dropped there
  assign drop        = t1_group[1:0] == 2'd0;
  assign refill      = drop & (t1_group[9:2] != 8'd0) & (t1_group[9:2] <= 8'd253);
  assign refill_addr = t1_group[9:2] + 8'd2;

  // V0 registers, history addresses at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v0_valid <= 1'b0;
    end else if (kill) begin
      v0_valid <= 1'b0;
    end else if (advance) begin
      v0_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      v0_group        <= t1_group;
      v0_bytes        <= t1_bytes;
      v0_cand[0]      <= cand[0];
      v0_cand[1]      <= cand[1] & !drop;
      v0_source       <= source;
      v0_offset       <= t1_offset;
      v0_refill       <= refill;
      v0_addr_even[0] <= addr_even[0];
      v0_addr_odd[0]  <= addr_odd[0];
      v0_addr_even[1] <= refill ? refill_addr : addr_even[1];
      v0_addr_odd[1]  <= refill ? refill_addr : addr_odd[1];
    end
  end

  assign busy = issuing | t0_valid | t1_valid | v0_valid;

endmodule
