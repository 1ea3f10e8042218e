module deadline_tb;

  localparam int N_ENGINES = 6;
  localparam int HISTORY   = 1 << 16;
  localparam int LAG       = 3;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [31:0]             budget = '0;
  logic [23:0]             reserve = '0;
  logic [23:0]             dump_blocks = '0;
  logic                    dump_start = 1'b0;
  logic                    attempt = 1'b0;
  logic                    present = 1'b0;
  logic                    sample = 1'b0;
  logic [N_ENGINES-1:0]    done_valid = '0;
  logic [2*N_ENGINES-1:0]  done_kind = '0;
  logic [14*N_ENGINES-1:0] done_bytes = '0;
  logic                    stop_next;
  logic                    raw_next;
  logic                    raw_mode;
  logic [31:0]             cycles_left;

  vdc_deadline #(.N_ENGINES(N_ENGINES)) dut (.*);

  always #5 clk = !clk;

  // reference model, one entry a cycle
  longint cycle;
  int    errors;
  int    checks;
  int    raw_seen;
  int    stop_seen;
  int    ratio_seen;
  int    limit_seen;
  int    time_seen;
  longint model_n [HISTORY];
  longint model_s [HISTORY];
  longint window [8];
  longint blocks_left;
  longint first_attempt;
  longint start_cycle;
  bit    checking;

  function automatic longint window_sum();
    longint total = 0;
    foreach (window[i]) total += window[i];
    return total;
  endfunction

  function automatic longint cycles_at(longint at);
    longint value;
    if (first_attempt < 0 || at <= first_attempt + 1) begin
      return longint'(budget);
    end
    value = longint'(budget) - (at - (first_attempt + 1));
    return value < 0 ? 0 : value;
  endfunction

  // the decision for a request loaded in cycle t and presented in t + 1
  task automatic check_cycle(longint t);
    longint c;
    longint n;
    longint s;
    longint a;
    longint need_c;
    longint need_r;
    bit     stop;
    bit     raw;
    c = cycles_at(t + 1);
    n = model_n[(t - 2) % HISTORY];
    s = model_s[(t - 2) % HISTORY];
    stop = c <= longint'(reserve);
    a = c - longint'(reserve);
    need_c = ((256 * n) > ((n * s) >>> 6) ? 256 * n : (n * s) >>> 6) + 1280;
    need_r = 528 * n + 770;
    raw = (need_c > a && need_r <= a) || (s > 33751 && !sample);
    checks++;
    if (stop_next !== stop) begin
      errors++;
      if (errors < 10) $display("cycle %0d: stop_next %b, expected %b (C %0d)", t, stop_next, stop, c);
    end
    // raw is only defined while a request can be presented, so it is not judged at a stop
    if (!stop && raw_next !== raw) begin
      errors++;
      if (errors < 10) $display("cycle %0d: raw_next %b, expected %b (C %0d N %0d S %0d)", t, raw_next, raw, c, n, s);
    end
    raw_seen   += int'(raw && !stop);
    stop_seen  += int'(stop);
    ratio_seen += int'(s > 33751);
    limit_seen += int'(s == 33751);
    time_seen  += int'(raw && !stop && s <= 33751);
  endtask

  // results enter the window at the edge of their cycle and S three cycles later
  always @(posedge clk) begin
    if (rst_n) begin
      if (checking && cycle >= start_cycle + 3) begin
        check_cycle(cycle);
      end
      for (int e = 0; e < N_ENGINES; e++) begin
        if (done_valid[e] && !done_kind[2*e+1]) begin
          for (int i = 7; i > 0; i--) window[i] = window[i-1];
          window[0] = longint'(done_bytes[14*e +: 14]);
        end
      end
      if (dump_start) begin
        foreach (window[i]) window[i] = 2048;
        blocks_left = longint'(dump_blocks);
        first_attempt = -1;
        start_cycle = cycle;
      end else if (present) begin
        blocks_left--;
      end
      if (attempt && first_attempt < 0 && !dump_start) begin
        first_attempt = cycle;
      end
      model_n[(cycle + 1) % HISTORY] = blocks_left;
      model_s[(cycle + LAG) % HISTORY] = window_sum();
      if (checking && cycles_left != 32'(cycles_at(cycle)) && first_attempt >= 0 && cycle > first_attempt) begin
        errors++;
        if (errors < 10) $display("cycle %0d: cycles_left %0d, expected %0d", cycle, cycles_left, cycles_at(cycle));
      end
      if (checking && dut.out_sum != 17'(model_s[cycle % HISTORY]) && cycle >= start_cycle + LAG) begin
        errors++;
        if (errors < 10) $display("cycle %0d: S %0d, expected %0d", cycle, dut.out_sum, model_s[cycle % HISTORY]);
      end
      if (checking && raw_mode !== (model_s[cycle % HISTORY] > 33751) && cycle >= start_cycle + LAG) begin
        errors++;
        if (errors < 10) $display("cycle %0d: raw_mode %b with S %0d", cycle, raw_mode, model_s[cycle % HISTORY]);
      end
      cycle++;
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // the configuration changes only between dumps, so checking pauses while it is written
  task automatic begin_dump(longint b, longint r, longint n);
    checking = 1'b0;
    budget = 32'(b);
    reserve = 24'(r);
    dump_blocks = 24'(n);
    step(2);
    dump_start = 1'b1;
    step();
    dump_start = 1'b0;
    for (int i = 0; i < LAG; i++) model_s[(cycle + i) % HISTORY] = 16384;
    checking = 1'b1;
    step(3);
    attempt = 1'b1;
    step();
    attempt = 1'b0;
  endtask

  task automatic result(int engine, int kind, int bytes);
    done_valid[engine] = 1'b1;
    done_kind[2*engine +: 2] = 2'(kind);
    done_bytes[14*engine +: 14] = 14'(bytes);
  endtask

  task automatic results_end();
    step();
    done_valid = '0;
  endtask

  // a dump whose budget puts one threshold of the time rule a given number of cycles after the
  // window has settled, the upper one (need_c) or the lower one (need_r)
  task automatic dump_with_window(longint r, longint n, int values [8], bit upper, int offset);
    longint total;
    longint need_c;
    longint need_r;
    total = 0;
    foreach (values[i]) total += values[i];
    need_c = ((256 * n) > ((n * total) >>> 6) ? 256 * n : (n * total) >>> 6) + 1280;
    need_r = 528 * n + 770;
    begin_dump(r + (upper ? need_c : need_r) + offset + 12, r, n);
    foreach (values[i]) begin
      result(i % N_ENGINES, 0, values[i]);
      results_end();
    end
    step(offset + 20);
  endtask

  task automatic present_one();
    present = 1'b1;
    step();
    present = 1'b0;
  endtask

  initial begin
    errors = 0;
    checks = 0;
    raw_seen = 0;
    stop_seen = 0;
    ratio_seen = 0;
    limit_seen = 0;
    time_seen = 0;
    cycle = 0;
    checking = 1'b0;
    first_attempt = -1;
    foreach (window[i]) window[i] = 2048;
    step(4);
    rst_n = 1'b1;

    // time rule at 2:1 with one block left: raw while 1298 <= A < 1536, then the stop
    begin_dump(2000 + 400, 400, 1);
    step(2600);

    // sample blocks and the ratio limit: S is walked across 33751 by one byte each way
    begin_dump(1_000_000, 1000, 40);
    for (int i = 0; i < 7; i++) begin
      result(i % N_ENGINES, 0, 4219);
      results_end();
      step(3);
    end
    result(0, 0, 4218);
    results_end();
    step(6);
    for (int k = 0; k < 32; k++) begin
      sample = k[3:0] == 4'd0;
      step();
    end
    result(1, 1, 4220);
    results_end();
    step(6);
    for (int k = 0; k < 32; k++) begin
      sample = k[3:0] == 4'd0;
      step();
    end
    sample = 1'b0;
    result(2, 0, 4218);
    results_end();
    step(6);
    // marked raw results leave S as it is
    result(3, 2, 16000);
    results_end();
    step(6);

    // several results in one cycle go in by engine number, and single results then evict them in
    // that order
    for (int e = 0; e < N_ENGINES; e++) begin
      result(e, e % 2, 1000 * (e + 1) + e);
    end
    results_end();
    step(8);
    result(5, 0, 16383);
    result(0, 1, 16383);
    results_end();
    step(8);
    for (int i = 0; i < 8; i++) begin
      result(i % N_ENGINES, 0, 3 + 17 * i);
      results_end();
      step(4);
    end

    // each threshold of the time rule crossed while N and S hold, with the ratio rule out of the
    // way: need_c from N * S, need_c from 256 N, and need_r at large N
    sample = 1'b1;
    dump_with_window(2000, 100, '{4218, 4218, 4218, 4218, 4218, 4218, 4218, 4218}, 1, 300);
    dump_with_window(2000, 100, '{4218, 4218, 4218, 4218, 4218, 4218, 4218, 4218}, 0, 300);
    dump_with_window(3000, 40, '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048}, 0, 300);
    dump_with_window(5000, 8000, '{7001, 6999, 7013, 6987, 7100, 6900, 7005, 6995}, 1, 300);
    dump_with_window(5000, 8000, '{7001, 6999, 7013, 6987, 7100, 6900, 7005, 6995}, 0, 300);
    dump_with_window(70000, 2_000_000, '{16383, 12000, 9999, 16000, 8191, 4097, 1234, 15000}, 1, 300);
    dump_with_window(70000, 2_000_000, '{16383, 12000, 9999, 16000, 8191, 4097, 1234, 15000}, 0, 300);

    // presentations move N, so the window is entered and left at presentations, with N taken
    // three cycles before
    begin_dump(2000 + 7106 - 600, 2000, 12);
    for (int i = 0; i < 8; i++) begin
      result(i % N_ENGINES, 0, 4218);
      results_end();
    end
    for (int k = 0; k < 12; k++) begin
      step(200);
      present_one();
    end
    step(100);
    sample = 1'b0;

    // the 256 N term decides, and N falls from 2 to 1 at a presentation with A inside the window
    // of one block
    begin_dump(1000 + 1420 + 200, 1000, 2);
    for (int i = 0; i < 8; i++) begin
      result(i % N_ENGINES, 0, 1000 + i);
      results_end();
    end
    step(192);
    present_one();
    step(60);
    begin_dump(1000 + 1420 + 200, 1000, 1);
    for (int i = 0; i < 8; i++) begin
      result(i % N_ENGINES, 0, 1000 + i);
      results_end();
    end
    step(192);
    present_one();
    step(60);

    // the widest terms: 2^24 - 1 blocks at the largest S exceed any C, so no block is raw by time
    begin_dump(4_294_967_000, 16_777_215, 16_777_215);
    for (int i = 0; i < 8; i++) begin
      result(i % N_ENGINES, 1, 16383);
      results_end();
    end
    sample = 1'b1;
    step(40);
    sample = 1'b0;
    // budget at or below the reserve stops the first request
    begin_dump(100, 100, 4);
    step(20);
    begin_dump(0, 0, 4);
    step(20);

    checking = 1'b0;
    $display("deadline checks %0d, raw %0d, stop %0d, ratio %0d, at the limit %0d, time rule %0d",
             checks, raw_seen, stop_seen, ratio_seen, limit_seen, time_seen);
    if (stop_seen < 100 || ratio_seen < 30 || limit_seen < 30 || time_seen < 100) begin
      errors++;
      $display("the scenarios did not reach both decisions");
    end
    if (errors == 0) begin
      $display("DEADLINE PASS");
    end else begin
      $display("DEADLINE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("DEADLINE FAIL: watchdog");
    $fatal(1);
  end

endmodule
