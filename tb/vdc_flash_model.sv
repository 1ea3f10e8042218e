module vdc_flash_model #(
  parameter int LANE = 0
) (
  input  logic        fch_clk,
  input  logic        fwd,
  input  logic [15:0] dq,
  input  logic [3:0]  ctl,
  output logic [7:0]  status
);
  import vdc_tb_pkg::*;

  localparam logic [3:0] CTL_IDLE = 4'b0000;
  localparam logic [3:0] CTL_CMD = 4'b0001;
  localparam logic [3:0] CTL_ADDR = 4'b0010;
  localparam logic [3:0] CTL_DATA = 4'b0100;

  longint cycle = 0;

  // target state
  longint busy_until [16];
  bit last_failed [16];
  bit unchecked [16];
  int unsigned unchecked_page [16];
  int programs [16];
  int polls [16];
  bit retired [16];
  longint not_ready_sample [16];

  // page being loaded
  bit loading = 0;
  int load_target = 0;
  int address_cycles = 0;
  int unsigned load_index = 0;
  int load_epoch = 0;
  int load_fch_resets = 0;
  realtime load_started = 0;
  int halves = 0;
  logic [63:0] word = '0;
  logic [63:0] load_words [$];
  realtime load_times [$];

  bit written [longint];

  // round order
  bit started = 0;
  int next_target = 0;
  int unsigned next_index = 0;

  // status read
  longint command_cycle = -100;
  bit status_read = 0;
  int status_target = 0;

  initial begin
    status = '0;
    foreach (busy_until[t]) begin
      busy_until[t] = 0;
      last_failed[t] = 0;
      unchecked[t] = 0;
      unchecked_page[t] = 0;
      programs[t] = 0;
      polls[t] = 0;
      retired[t] = 0;
      not_ready_sample[t] = -1;
    end
  end

  function automatic int target_count();
    return targets == 0 ? 1 : targets;
  endfunction

  // a lane takes a commit made during its dump only after its flush and last status reads, so until then it retires a
  // target at the POLL.limit of the dump
  int dump_poll_limit = 16;
  bit final_reads = 0;

  function automatic int lane_poll_limit();
    return lane_in_dump[LANE] || final_reads ? dump_poll_limit : poll_limit;
  endfunction

  always @(epoch or fch_resets)
    final_reads = 0;

  function automatic bit target_ready(int t, longint at);
    if (hold_busy_target[LANE] == t && programs[t] > hold_busy_after[LANE])
      return 0;
    return at >= busy_until[t];
  endfunction

  function automatic logic [7:0] true_status(int t, longint at);
    return {6'($urandom), last_failed[t], target_ready(t, at) && !programs_held};
  endfunction

  // first target at or after (index, from) in round order, skipping retired targets
  function automatic void round_position(input int unsigned index, input int from, output int unsigned at_index, output int at_target);
    at_index = index;
    at_target = from;
    for (int step = 0; step < 32; step++) begin
      if (at_target >= target_count()) begin
        at_target = 0;
        at_index++;
      end
      if (!retired[at_target])
        return;
      at_target++;
    end
  endfunction

  task automatic program_setup(int t);
    if (loading) begin
      if (epoch == load_epoch && fch_resets == load_fch_resets)
        fail($sformatf("lane %0d: program setup on target %0d before the page on target %0d was confirmed", LANE, t, load_target));
    end
    if (t >= target_count())
      fail($sformatf("lane %0d: program setup on target %0d of %0d", LANE, t, target_count()));
    else begin
      if (retired[t])
        fail($sformatf("lane %0d: program setup on retired target %0d", LANE, t));
      if (!target_ready(t, cycle))
        fail($sformatf("lane %0d: program setup on target %0d while it programs", LANE, t));
      if (unchecked[t])
        fail($sformatf("lane %0d: program setup on target %0d before the status of its last program was read", LANE, t));
    end
    loading = 1;
    if (!lane_in_dump[LANE])
      dump_poll_limit = poll_limit;
    final_reads = 0;
    lane_in_dump[LANE] = 1;
    load_target = t;
    address_cycles = 0;
    load_index = 0;
    load_epoch = epoch;
    load_fch_resets = fch_resets;
    load_started = $realtime;
    halves = 0;
    load_words.delete();
    load_times.delete();
  endtask

  task automatic check_order();
    int unsigned index;
    int t;
    int unsigned reload_index;
    int reload_target;
    round_position(next_index, next_target, index, t);
    round_position(reload_base, 0, reload_index, reload_target);
    if (reload_pending[LANE] && reload_after_flush[LANE] && load_index == reload_index && load_target == reload_target
        && (load_index != index || load_target != t))
      fail($sformatf("lane %0d: page 0x%0h on target %0d from the PAGE_BASE committed while the lane wrote a dump, before its flush",
                     LANE, load_index, load_target));
    if (reload_pending[LANE] && load_index == reload_index && load_target == reload_target) begin
      reload_pending[LANE] = 0;
    end else if (started && (load_index != index || load_target != t)) begin
      fail($sformatf("lane %0d: page 0x%0h on target %0d, the round order gives page 0x%0h on target %0d",
                     LANE, load_index, load_target, index, t));
    end else if (!started && !reload_pending[LANE]) begin
      fail($sformatf("lane %0d: page 0x%0h on target %0d with no configuration committed", LANE, load_index, load_target));
    end
    started = 1;
    next_index = load_index;
    next_target = load_target + 1;
  endtask

  task automatic program_confirm(int t);
    Page page;
    if (!loading) begin
      fail($sformatf("lane %0d: program confirm on target %0d with no page loading", LANE, t));
      return;
    end
    if (t != load_target)
      fail($sformatf("lane %0d: program confirm on target %0d for a page set up on target %0d", LANE, t, load_target));
    if (address_cycles != 2)
      fail($sformatf("lane %0d: program confirm after %0d address cycles", LANE, address_cycles));
    if (halves != 0 || load_words.size() != page_words)
      fail($sformatf("lane %0d: program confirm after %0d data cycles, expected %0d", LANE, 4 * load_words.size() + halves,
                     4 * page_words));
    if (load_epoch != epoch && $realtime - epoch_since > 8 * 1.25)
      fail($sformatf("lane %0d: page 0x%0h, loaded before a core reset, confirmed after it", LANE, load_index));
    loading = 0;
    page = new;
    page.lane = LANE;
    page.target = load_target;
    page.index = load_index;
    page.dump = lane_dump[LANE];
    page.epoch = load_epoch;
    page.confirmed_at = $realtime;
    page.programmed_at = $realtime + program_cycles[LANE] * fch_cycle_time;
    page.words = load_words;
    page.word_at = load_times;
    programs[load_target]++;
    page.failed = fail_target[LANE] == load_target && fail_program[LANE] == programs[load_target];
    last_failed[load_target] = page.failed;
    busy_until[load_target] = cycle + program_cycles[LANE];
    unchecked[load_target] = 1;
    unchecked_page[load_target] = load_index;
    unchecked_programs[LANE]++;
    polls[load_target] = 0;
    pages.push_back(page);
    if (written.exists({32'(load_target), load_index}))
      fail($sformatf("lane %0d: page 0x%0h on target %0d written twice", LANE, load_index, load_target));
    written[{32'(load_target), load_index}] = 1;
    if (!any_page || load_index > highest_page)
      highest_page = load_index;
    any_page = 1;

    // a flush record closes the dump on this lane
    for (int at = 0; at < load_words.size(); ) begin
      if (load_words[at] == 64'd0 || load_words[at][63:60] != 4'hA)
        break;
      if (load_words[at][52]) begin
        lane_dump[LANE]++;
        final_reads = lane_in_dump[LANE];
        lane_in_dump[LANE] = 0;
        reload_after_flush[LANE] = 0;
      end
      at += 1 + int'(load_words[at][44:40]);
    end
    if (fail_flush[LANE] && lane_dump[LANE] != page.dump) begin
      page.failed = 1;
      last_failed[load_target] = 1;
    end
  endtask

  task automatic status_command(int t);
    if (t >= target_count())
      fail($sformatf("lane %0d: status read of target %0d of %0d", LANE, t, target_count()));
    else if (retired[t])
      fail($sformatf("lane %0d: status of target %0d read after its %0d reads of POLL.limit", LANE, t, lane_poll_limit()));
    if (not_ready_sample[t] >= 0) begin
      if (cycle - not_ready_sample[t] < poll_interval || cycle - not_ready_sample[t] > poll_interval + 8)
        fail($sformatf("lane %0d: status of target %0d read again %0d cycles after a busy sample, POLL.interval is %0d",
                       LANE, t, cycle - not_ready_sample[t], poll_interval));
      not_ready_sample[t] = -1;
    end
    status_read = 1;
    status_target = t;
  endtask

  // lane pins, sampled on the falling edge of the forwarded clock
  always @(negedge fwd) begin
    if (ctl !== CTL_IDLE) begin
      last_active_at[LANE] = $realtime;
      if (holdup_end > 0 && $realtime > holdup_end)
        late_lane_cycles[LANE]++;
    end
    case (ctl)
      CTL_IDLE: begin
        idle_cycles[LANE]++;
        if (dq !== 16'd0)
          fail($sformatf("lane %0d: IDLE with fch_dq 0x%04h", LANE, dq));
      end
      CTL_CMD: begin
        automatic int t = int'(dq[11:8]);
        command_cycle = cycle;
        status_read = 0;
        if (dq[15:12] !== 4'd0)
          fail($sformatf("lane %0d: command 0x%04h has bits 15:12 set", LANE, dq));
        case (dq[7:0])
          8'h80: program_setup(t);
          8'h10: program_confirm(t);
          8'h70: status_command(t);
          default: fail($sformatf("lane %0d: unknown opcode 0x%02h", LANE, dq[7:0]));
        endcase
      end
      CTL_ADDR: begin
        if (!loading || address_cycles >= 2 || halves != 0 || load_words.size() != 0)
          fail($sformatf("lane %0d: ADDR cycle out of sequence", LANE));
        else begin
          load_index = address_cycles == 0 ? {16'd0, dq} : {dq, load_index[15:0]};
          address_cycles++;
          if (address_cycles == 2)
            check_order();
        end
      end
      CTL_DATA: begin
        data_cycles[LANE]++;
        if (!loading || address_cycles != 2)
          fail($sformatf("lane %0d: DATA cycle out of sequence", LANE));
        else begin
          word[16*halves +: 16] = dq;
          halves++;
          if (halves == 4) begin
            load_words.push_back(word);
            load_times.push_back($realtime);
            halves = 0;
            if (load_words.size() > page_words)
              fail($sformatf("lane %0d: more than %0d words in page 0x%0h", LANE, page_words, load_index));
          end
        end
      end
      default: fail($sformatf("lane %0d: fch_ctl 0x%0h is never driven", LANE, ctl));
    endcase
  end

  // the pins change only on a rising edge of fch_clk, and while the forwarded clock runs only on the edge that starts
  // its pulse, so they hold through the falling edge that samples them. the constraints' multicycle exception on the
  // lane outputs rests on this. a change while the clock is stopped is sampled by no edge.
  realtime edge_at = 0;
  realtime edge_before = 0;
  realtime rise_at = 0;

  always @(posedge fch_clk) begin
    edge_before = edge_at;
    edge_at = $realtime;
  end

  always @(posedge fwd)
    rise_at = $realtime;

  always @(dq or ctl)
    if ($realtime != edge_at || (rise_at > edge_before && rise_at != $realtime))
      fail($sformatf("lane %0d: fch_dq or fch_ctl changed %0.3f ns after a rising edge of fch_clk and %0.3f ns after one of fch_fwd",
                     LANE, $realtime - edge_at, $realtime - rise_at));

  // status: the value of the addressed target from the second cycle after the command, noise before
  always @(posedge fch_clk) begin
    if (status_read && cycle == command_cycle + 4) begin
      automatic int t = status_target;
      if (status[0]) begin
        polls[t] = 0;
        // a FAIL of a program from before an fch reset, which the lane must not report
        if (!unchecked[t] && status[1])
          stale_fail_reads[LANE]++;
        if (unchecked[t]) begin
          unchecked[t] = 0;
          unchecked_programs[LANE]--;
          if (status[1]) begin
            seen_failures[LANE]++;
            seen_fail_word[LANE] = {4'(t), unchecked_page[t][27:0]};
          end
        end
      end else begin
        polls[t]++;
        held_busy_reads[LANE] += hold_busy_target[LANE] == t;
        not_ready_sample[t] = cycle;
        if (polls[t] >= lane_poll_limit() && !retired[t]) begin
          retired[t] = 1;
          seen_retired[LANE][t] = 1'b1;
          not_ready_sample[t] = -1;
          if (unchecked[t]) begin
            unchecked[t] = 0;
            unchecked_programs[LANE]--;
            seen_failures[LANE]++;
            seen_fail_word[LANE] = {4'(t), unchecked_page[t][27:0]};
            foreach (pages[i])
              if (pages[i].lane == LANE && pages[i].target == t && pages[i].index == unchecked_page[t])
                pages[i].failed = 1;
          end
        end
      end
    end
    cycle++;
    if (status_read && cycle >= command_cycle + 2)
      status <= true_status(status_target, cycle);
    else if (status_read && status_junk)
      status <= ~true_status(status_target, cycle);
    else if (status_junk)
      status <= 8'($urandom);
  end

  // a lane reset clears all but the round position, and abandons the page in progress
  always @(fch_resets) begin
    foreach (retired[t]) begin
      if (unchecked[t])
        unchecked_programs[LANE]--;
      unchecked[t] = 0;
      retired[t] = 0;
      polls[t] = 0;
      not_ready_sample[t] = -1;
    end
    status_read = 0;
  end

endmodule
