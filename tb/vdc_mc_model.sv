module vdc_mc_model (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [27:0]   req_addr,
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [127:0]  rd_data,
  output logic          rd_last
);
  import vdc_tb_pkg::*;

  Request open_requests [$];
  int beat = 0;
  bit waiting = 0;
  logic [27:0] waiting_address = '0;
  longint presented_at = 0;
  realtime presented_time = 0;
  bit injecting = 0;
  bit toggle = 0;
  int gap_waited = 0;
  bit gap = 0;
  int held_for = 0;

  initial begin
    req_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_last = 1'b0;
  end

  function automatic logic [127:0] beat_data(int unsigned address, int index);
    return {memory_word(address, 2 * index + 1), memory_word(address, 2 * index)};
  endfunction

  // the controller shares core_rst_n and drops every request that it has not completed
  always @(negedge core_rst_n) begin
    open_requests.delete();
    beat = 0;
    mc_outstanding = 0;
    mc_beat = 0;
    waiting = 0;
    injecting = 0;
    gap_waited = 0;
    held_for = 0;
    req_ready = 1'b0;
    rd_valid = 1'b0;
    rd_last = 1'b0;
    #0.001;
    if (req_valid !== 1'b0 || rd_ready !== 1'b0)
      fail($sformatf("read port handshakes not low at once in core reset: mc_req_valid %b mc_rd_ready %b", req_valid, rd_ready));
  end

  always @(posedge core_clk) begin
    automatic longint cycle = core_cycle;
    core_cycle++;
    if (!core_rst_n) begin
      if (req_valid !== 1'b0 || rd_ready !== 1'b0)
        fail($sformatf("read port handshakes high in core reset: mc_req_valid %b mc_rd_ready %b", req_valid, rd_ready));
    end else begin

      // while a request is outstanding the block drops ready only with its two-entry buffer full, which
      // then holds beats 0 and 1 of a block whose engine is not yet open, as an open engine takes a beat
      // in every cycle
      if (rd_ready === 1'b0 && open_requests.size() > 0) begin
        mc_ready_low++;
        if (beat != 2)
          fail($sformatf("mc_rd_ready low with %0d beats of the first outstanding block taken", beat));
      end

      // request channel
      if (req_valid === 1'b1) begin
        if (!waiting) begin
          waiting = 1;
          waiting_address = req_addr;
          presented_at = cycle;
          presented_time = $realtime;
        end else if (req_addr !== waiting_address) begin
          fail($sformatf("mc_req_addr moved from 0x%0h to 0x%0h while the request waited", waiting_address, req_addr));
          waiting_address = req_addr;
        end
        if (req_ready) begin
          automatic Request request = new;
          if (open_requests.size() >= 2)
            fail($sformatf("a third request (address 0x%0h) transferred with two outstanding", req_addr));
          request.address = req_addr;
          request.presented = presented_at;
          request.accepted = cycle;
          request.seen_at = presented_time;
          request.epoch = epoch;
          requests.push_back(request);
          open_requests.push_back(request);
          waiting = 0;
        end
      end else if (req_valid !== 1'b0) begin
        fail($sformatf("mc_req_valid is %b", req_valid));
      end else if (waiting) begin
        fail($sformatf("mc_req_valid fell before the request to 0x%0h transferred", waiting_address));
        waiting = 0;
      end

      // read data channel
      if (rd_valid && rd_ready === 1'b1) begin
        if (injecting) begin
          injecting = 0;
          mc_inject = 0;
        end else begin
          if (beat == 0) begin
            open_requests[0].first_beat = cycle;
            open_requests[0].first_beat_at = $realtime;
          end
          beats_taken++;
          beat++;
          if (beat == 256) begin
            open_requests[0].last_beat = cycle;
            void'(open_requests.pop_front());
            beat = 0;
            gap_waited = 0;
          end
        end
      end

      mc_outstanding = open_requests.size();
      mc_beat = beat;

      // next cycle
      toggle = ~toggle;
      held_for = req_valid === 1'b1 && !req_ready ? held_for + 1 : 0;
      case (mc_ready_mode)
        0: req_ready <= 1'b1;
        1: req_ready <= toggle;
        2: req_ready <= 1'($urandom_range(1));
        default: req_ready <= held_for >= mc_ready_hold;
      endcase
      // a fixed gap before one beat of every block, counted from its request's transfer
      gap = open_requests.size() > 0 && beat == mc_gap_beat && gap_waited < mc_gap_cycles;
      if (gap)
        gap_waited++;
      else if (beat != mc_gap_beat)
        gap_waited = 0;
      if (mc_inject && open_requests.size() == 0) begin
        injecting = 1;
        rd_valid <= 1'b1;
        rd_data <= {2{64'hBAD0_BEA7_0000_0000}};
        rd_last <= 1'b0;
      end else if (open_requests.size() > 0 && cycle + 1 >= open_requests[0].accepted + mc_latency
                   && !(beat > 0 && mc_stall_percent > 0 && $urandom_range(99) < mc_stall_percent) && !gap) begin
        rd_valid <= 1'b1;
        rd_data <= beat_data(open_requests[0].address, beat);
        rd_last <= beat == 255;
      end else begin
        rd_valid <= 1'b0;
        rd_data <= '0;
        rd_last <= 1'b0;
      end
    end
  end

endmodule
