module vdc_engine_verify (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             kill,
  input  logic             v0_valid,
  input  logic [9:0]       v0_group,
  input  logic [31:0]      v0_bytes,
  input  logic [1:0]       v0_cand,
  input  logic [1:0][11:0] v0_source,
  input  logic [1:0][1:0]  v0_offset,
  input  logic             v0_refill,
  input  logic [31:0]      t0_bytes,
  input  logic [31:0]      t1_bytes,
  input  logic [1:0][63:0] hist_even,
  input  logic [1:0][63:0] hist_odd,
  output logic             refill_valid,
  output logic [127:0]     refill_data,
  output logic             busy,
  output logic             a_valid,
  output logic             a_first,
  output logic             a_last,
  output logic             a_bound,
  output logic             a_early,
  output logic [1:0]       a_phase,
  output logic [31:0]      a_bytes,
  output logic [1:0]       a_kept,
  output logic [1:0][1:0]  a_offset,
  output logic [1:0][15:0] a_match,
  output logic [1:0][11:0] a_distance
);

  logic [1:0][11:0]  position;
  logic [1:0][11:0]  distance;
  logic [12:0]       end_room;
  logic [1:0][4:0]   reach;
  logic [1:0][4:0]   limit;

  logic              v1_valid;
  logic              v1_first;
  logic              v1_last;
  logic              v1_bound;
  logic              v1_early;
  logic [1:0]        v1_phase;
  logic [31:0]       v1_bytes;
  logic [1:0]        v1_cand;
  logic [1:0][1:0]   v1_offset;
  logic [1:0][11:0]  v1_distance;
  logic [1:0][4:0]   v1_limit;
  logic [1:0][3:0]   v1_rotate;
  logic              v1_refill;

  logic [1:0][255:0] pair;
  logic [1:0][127:0] aligned;

  logic              v2_valid;
  logic              v2_first;
  logic              v2_last;
  logic              v2_bound;
  logic              v2_early;
  logic [1:0]        v2_phase;
  logic [31:0]       v2_bytes;
  logic [1:0]        v2_cand;
  logic [1:0][1:0]   v2_offset;
  logic [1:0][11:0]  v2_distance;
  logic [1:0][4:0]   v2_limit;
  logic [1:0][127:0] v2_history;

  logic [159:0]      window;
  logic [1:0][18:0]  equal;
  logic [1:0][18:0]  run;
  logic [1:0][15:0]  match;

  // V0, distance, and the compare window of the group's bytes 0 to 18: bytes below the offset j
  // of P count as equal and bytes from j + W on as unequal, where W = min(16 - Q mod 8, 4096 - P)
  // gives j + W = min(16 + j - Q mod 8, 4096 - 4g)
  assign end_room = 13'd4096 - {1'b0, v0_group, 2'b00};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      position[c] = {v0_group, v0_offset[c]};
      distance[c] = position[c] - v0_source[c];
      reach[c]    = 5'd16 + {3'd0, v0_offset[c]} - {2'd0, v0_source[c][2:0]};
      limit[c]    = (end_room < {8'd0, reach[c]}) ? end_room[4:0] : reach[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else if (kill) begin
      v1_valid <= 1'b0;
    end else if (advance) begin
      v1_valid <= v0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      v1_first    <= v0_group == 10'd0;
      v1_last     <= v0_group == 10'd1023;
      v1_bound    <= v0_group == 10'd1020;
      v1_early    <= v0_group == 10'd959;
      v1_phase    <= v0_group[1:0];
      v1_bytes    <= v0_bytes;
      v1_cand     <= v0_cand;
      v1_offset   <= v0_offset;
      v1_distance <= distance;
      v1_limit    <= limit;
      v1_refill   <= v0_refill;
      for (int c = 0; c < 2; c++) begin
        v1_rotate[c] <= v0_source[c][3:0] - {2'b00, v0_offset[c]};
      end
    end
  end

  // V1, the two words in bank order are rotated so that byte k lines up with group byte k,
  // that is history byte Q - j + k, Q mod 16 being the place of Q in the even and odd pair
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pair[c]    = {hist_odd[c], hist_even[c], hist_odd[c], hist_even[c]};
      aligned[c] = 128'(pair[c] >> {v1_rotate[c], 3'b000});
    end
  end

  assign refill_valid = v1_valid & v1_refill & advance;
  assign refill_data  = {hist_odd[1], hist_even[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid <= 1'b0;
    end else if (kill) begin
      v2_valid <= 1'b0;
    end else if (advance) begin
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      v2_first    <= v1_first;
      v2_last     <= v1_last;
      v2_bound    <= v1_bound;
      v2_early    <= v1_early;
      v2_phase    <= v1_phase;
      v2_bytes    <= v1_bytes;
      v2_cand     <= v1_cand;
      v2_offset   <= v1_offset;
      v2_distance <= v1_distance;
      v2_limit    <= v1_limit;
      v2_history  <= aligned;
    end
  end

  // V2, byte compare against the group's bytes, and the run of equal bytes from P as a
  // thermometer code of the match length
  // the four groups behind this one in the pipeline hold bytes 4g+4 to 4g+19
  assign window = {t0_bytes, t1_bytes, v0_bytes, v1_bytes, v2_bytes};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 19; k++) begin
        equal[c][k] = (5'(k) < {3'd0, v2_offset[c]})
                    | ((5'(k) < v2_limit[c]) & (v2_history[c][8*(k%16) +: 8] == window[8*k +: 8]));
      end
      run[c][0] = equal[c][0];
      for (int k = 1; k < 19; k++) begin
        run[c][k] = run[c][k-1] & equal[c][k];
      end
      match[c] = 16'(run[c] >> v2_offset[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (kill) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= v2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_first    <= v2_first;
      a_last     <= v2_last;
      a_bound    <= v2_bound;
      a_early    <= v2_early;
      a_phase    <= v2_phase;
      a_bytes    <= v2_bytes;
      a_offset   <= v2_offset;
      a_match    <= match;
      for (int c = 0; c < 2; c++) begin
        a_kept[c] <= v2_cand[c] & match[c][3];
      end
      a_distance <= v2_distance;
    end
  end

  assign busy = v1_valid | v2_valid | a_valid;

endmodule
