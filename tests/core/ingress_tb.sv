`timescale 1ns/1ps

module ingress_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst_n;
  logic         mc_req_valid;
  logic         mc_req_ready = 1'b0;
  logic [27:0]  mc_req_addr;
  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [127:0] mc_rd_data = '0;
  logic         mc_rd_last = 1'b0;
  logic         req_load = 1'b0;
  logic [27:0]  req_addr = '0;
  logic [2:0]   req_engine = '0;
  logic         req_open;
  logic         queue_empty;
  logic [5:0]   open = '1;
  logic         bus_valid;
  logic [2:0]   bus_engine;
  logic [127:0] bus_data;
  logic         error_clear = 1'b0;
  logic         port_error;

  assign port_rst_n = rst_n;

  vdc_ingress dut (.*);

  always #0.345 clk = !clk;

  typedef struct {
    logic [27:0] addr;
    logic [2:0]  engine;
  } request_t;

  // ready and valid patterns: 0 always, 1 every other cycle, 2 random
  int ready_mode;
  int valid_mode;
  int errors;
  int cycle;
  int requests_loaded;
  int requests_sent;
  int beats_sent;
  int beats_seen;
  int outstanding;
  bit inject;

  request_t loaded[$];
  request_t accepted[$];
  request_t reserved[$];
  int       beat_index;
  logic [130:0] expected[$];
  realtime      expected_at[$];

  // load gates: an engine's gate may shut when a request is loaded for it, and opens again 1 to 40
  // cycles after the request's first beat has reached the head of the buffer. The port registers it
  // once, so a beat leaves the buffer in the cycle after its engine's gate is seen open. An engine
  // takes one request at a time.
  bit       shut [6];
  int       gate_wait [6];
  int       engine_busy [6];
  int       bus_beats [6];
  logic [5:0] open_seen = '1;
  int       ready_low;

  function automatic logic [127:0] beat_data(logic [27:0] addr, int beat);
    return {addr, 4'h5, 32'(beat), 32'hC0DE0000 | 32'(cycle), 32'(addr) ^ 32'(beat * 7919)};
  endfunction

  // beats that transferred at an earlier edge, as a beat pushed at this edge is not yet in the buffer
  function automatic int waiting();
    int count = 0;
    foreach (expected_at[i]) count += int'(expected_at[i] < $realtime);
    return count;
  endfunction

  // pin-level checks, before the edge acts; with a request outstanding ready falls only with two beats waiting
  always @(posedge clk) begin
    if (rst_n) begin
      if (outstanding > 0 && mc_rd_ready !== (waiting() < 2)) begin
        errors++;
        if (errors < 10) $display("cycle %0d: mc_rd_ready %b with %0d beats waiting", cycle, mc_rd_ready, waiting());
      end
      ready_low += int'(!mc_rd_ready);
      if (bus_valid) begin
        if (waiting() == 0 || expected[0] !== {bus_engine, bus_data} || !open_seen[bus_engine]) begin
          errors++;
          if (errors < 10) $display("cycle %0d: unexpected beat for engine %0d", cycle, bus_engine);
        end else begin
          void'(expected.pop_front());
          void'(expected_at.pop_front());
          bus_beats[bus_engine]++;
          if (bus_beats[bus_engine] % 256 == 0) engine_busy[bus_engine]--;
        end
        beats_seen++;
        // a request is outstanding at the ingress until its last beat leaves for the bus
        if (beats_seen % 256 == 0) outstanding--;
      end else if (waiting() != 0 && open_seen[expected[0][130:128]]) begin
        errors++;
        if (errors < 10) $display("cycle %0d: beat for engine %0d missing", cycle, expected[0][130:128]);
        void'(expected.pop_front());
        void'(expected_at.pop_front());
      end
      if (req_open !== (!mc_req_valid && outstanding < 2)) begin
        errors++;
        if (errors < 10) $display("cycle %0d: req_open %b with valid %b and %0d outstanding", cycle, req_open, mc_req_valid, outstanding);
      end
    end
    open_seen = open;
  end

  // memory controller
  logic hold_valid;
  logic [27:0] hold_addr;
  always @(posedge clk) begin
    if (rst_n) begin
      if (mc_req_valid && hold_valid && mc_req_addr !== hold_addr) begin
        errors++;
        $display("cycle %0d: request address changed while waiting", cycle);
      end
      hold_valid = mc_req_valid && !mc_req_ready;
      hold_addr = mc_req_addr;
      if (mc_req_valid && mc_req_ready) begin
        request_t entry;
        if (loaded.size() == 0) begin
          errors++;
          $display("cycle %0d: request transferred that was never loaded", cycle);
        end else begin
          entry = loaded.pop_front();
          if (entry.addr !== mc_req_addr) begin
            errors++;
            $display("cycle %0d: request 0x%0h transferred, 0x%0h loaded", cycle, mc_req_addr, entry.addr);
          end
          accepted.push_back(entry);
          reserved.push_back(entry);
        end
        requests_sent++;
        outstanding++;
      end
      if (mc_rd_valid && mc_rd_ready) begin
        beats_sent++;
        if (reserved.size() != 0) begin
          expected.push_back({reserved[0].engine, mc_rd_data});
          expected_at.push_back($realtime);
          if (beat_index == 255) begin
            void'(reserved.pop_front());
          end
          beat_index = (beat_index + 1) % 256;
        end
      end
      cycle++;
    end
  end

  task automatic drive_pins();
    @(negedge clk);
    case (ready_mode)
      0: mc_req_ready = 1'b1;
      1: mc_req_ready = cycle[0];
      default: mc_req_ready = ($urandom_range(0, 3) == 0);
    endcase
    if (inject) begin
      mc_rd_valid = 1'b0;
    end else if (accepted.size() != 0 && (valid_mode == 0 || (valid_mode == 1 && cycle[0]) || (valid_mode == 2 && $urandom_range(0, 1) == 1))) begin
      mc_rd_valid = 1'b1;
      mc_rd_data  = beat_data(accepted[0].addr, beat_index);
      mc_rd_last  = beat_index == 255;
    end else begin
      mc_rd_valid = 1'b0;
      mc_rd_last  = $urandom_range(0, 1) == 1;
      mc_rd_data  = {4{$urandom()}};
    end
    if (mc_rd_valid && beat_index == 255) begin
      void'(accepted.pop_front());
    end
    for (int e = 0; e < 6; e++) begin
      if (shut[e] && waiting() > 0 && int'(expected[0][130:128]) == e) begin
        if (gate_wait[e] == 0) gate_wait[e] = $urandom_range(1, 40);
        else if (--gate_wait[e] == 0) shut[e] = 1'b0;
      end
      open[e] = !shut[e];
    end
    req_load = 1'b0;
    idle_engines.delete();
    for (int e = 0; e < 6; e++) if (engine_busy[e] == 0) idle_engines.push_back(e);
    if (req_open && requests_loaded < target && $urandom_range(0, 2) != 0 && idle_engines.size() != 0) begin
      request_t entry;
      entry.addr = 28'($urandom());
      entry.engine = 3'(idle_engines[$urandom_range(0, idle_engines.size() - 1)]);
      engine_busy[entry.engine]++;
      shut[entry.engine] = gates && $urandom_range(0, 1) == 1;
      req_load = 1'b1;
      req_addr = entry.addr;
      req_engine = entry.engine;
      loaded.push_back(entry);
      requests_loaded++;
    end
  endtask

  int target;
  bit gates;
  int idle_engines[$];

  task automatic run_blocks(int count, int ready, int valid);
    ready_mode = ready;
    valid_mode = valid;
    target = requests_loaded + count;
    while (requests_loaded < target || loaded.size() != 0 || reserved.size() != 0 || expected.size() != 0) begin
      drive_pins();
    end
    req_load = 1'b0;
    mc_rd_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_error(bit value, string what);
    if (port_error !== value) begin
      errors++;
      $display("port_error %b after %s", port_error, what);
    end
  endtask

  task automatic clear_error();
    @(negedge clk);
    error_clear = 1'b1;
    @(negedge clk);
    error_clear = 1'b0;
    expect_error(1'b0, "a clear");
  endtask

  // one raw beat at the pins, outside the controller model
  task automatic stray_beat(bit last);
    @(negedge clk);
    mc_rd_valid = 1'b1;
    mc_rd_last = last;
    mc_rd_data = '1;
    @(negedge clk);
    mc_rd_valid = 1'b0;
    mc_rd_last = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    requests_loaded = 0;
    requests_sent = 0;
    beats_sent = 0;
    beats_seen = 0;
    outstanding = 0;
    beat_index = 0;
    inject = 1'b0;
    repeat (5) @(negedge clk);
    if (mc_req_valid !== 1'b0 || mc_rd_ready !== 1'b0) begin
      errors++;
      $display("handshake outputs high in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (mc_rd_ready !== 1'b1) begin
      errors++;
      $display("mc_rd_ready low after reset");
    end

    // ready held high, every other cycle and at random, against beats back to back and with gaps, then
    // the same with the load gates shut for a while as requests are loaded
    run_blocks(6, 0, 0);
    run_blocks(6, 1, 0);
    run_blocks(6, 2, 2);
    run_blocks(4, 0, 1);
    gates = 1'b1;
    run_blocks(8, 0, 0);
    run_blocks(6, 2, 2);
    run_blocks(4, 0, 1);
    gates = 1'b0;
    expect_error(1'b0, "clean traffic");
    if (ready_low == 0) begin
      errors++;
      $display("mc_rd_ready never fell with the load gates shut");
    end
    if (requests_sent != requests_loaded || beats_seen != 256 * requests_loaded) begin
      errors++;
      $display("%0d requests loaded, %0d sent, %0d beats delivered", requests_loaded, requests_sent, beats_seen);
    end

    // a beat with no request outstanding is dropped
    inject = 1'b1;
    stray_beat(1'b0);
    expect_error(1'b1, "a beat without a request");
    inject = 1'b0;
    clear_error();

    // mc_rd_last on the wrong beat, and beat 255 without it
    begin
      fork
        run_blocks(1, 0, 0);
        begin
          wait (beat_index == 100);
          @(negedge clk);
          #0.01;
          mc_rd_last = 1'b1;
        end
      join
    end
    expect_error(1'b1, "mc_rd_last on beat 100");
    clear_error();
    begin
      fork
        run_blocks(1, 0, 0);
        begin
          wait (beat_index == 255);
          @(negedge clk);
          #0.01;
          mc_rd_last = 1'b0;
        end
      join
    end
    expect_error(1'b1, "beat 255 without mc_rd_last");
    clear_error();

    // handshakes fall with the reset, with no clock edge
    fork
      run_blocks(2, 2, 2);
      begin
        wait (mc_req_valid);
        #0.1;
        rst_n = 1'b0;
        #0.01;
        if (mc_req_valid !== 1'b0 || mc_rd_ready !== 1'b0) begin
          errors++;
          $display("handshake outputs not low at once in reset");
        end
        disable fork;
      end
    join_any
    $display("ingress: %0d requests, %0d beats, mc_rd_ready low for %0d cycles, %0d errors", requests_sent, beats_seen,
             ready_low, errors);
    if (errors == 0) begin
      $display("INGRESS PASS");
    end else begin
      $display("INGRESS FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("INGRESS FAIL: watchdog");
    $fatal(1);
  end

endmodule
