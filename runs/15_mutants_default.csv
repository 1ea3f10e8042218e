number,draw,verdict,run,change
0,all,caught,test=mixed,"rtl/vdc_lane.sv:334: bit 0 of the value after 'state_next = S_IDLE;' stuck at 1, in the logic of g_lane[6].u_lane.status_target (Yosys's $mux, pin Y, bit 0 of 4)"
1,all,survived,,"rtl/vdc_regs.sv:176: '&lanes_has_config' stuck at 1 in 'lane_sent & lane_idle & (&lanes_has_config)', in the logic of u_regs.lanes_have"
2,all,caught,test=repeats,"rtl/vdc_engine_verify.sv:164: g_engine[1].u_engine.u_verify.v1_bytes[18] inverted in 'v2_history[c][8*(k%16) +: 8] == window[8*k +: 8]', in the logic of g_engine[1].u_engine.u_verify.equal (Yosys's $eq, pin B, bit 2 of 8)"
3,all,caught,test=repeats,rtl/vdc_engine_lookup.sv:232: g_engine[2].u_engine.u_lookup.refill stuck at 1
4,all,hung,test=repeats,"rtl/vdc_engine_pack.sv:380: g_engine[0].u_engine.u_pack.count[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)"
5,all,survived,,"rtl/vdc_engine_accept.sv:357: g_engine[0].u_engine.u_accept.rec_tokens[52] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 8)"
6,all,caught,test=repeats,rtl/vdc_crc32.sv:42: g_engine[1].u_engine.u_crc_shift.crc_out[0] stuck at 1
7,all,hung,test=repeats,"rtl/vdc_bus_stage.sv:21: u_bus_stage[0].out_engine[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)"
8,all,hung,test=repeats,"rtl/vdc_engine.sv:529: '!loading & !start_pending & !raw_wait & !reserved' inverted, in the logic of g_engine[1].u_engine.idle_now"
9,all,survived,,"rtl/vdc_engine_chunk.sv:86: g_engine[0].u_engine.u_chunk.age[4] inverted (Yosys's $dff, pin Q, bit 4 of 8)"
10,all,hung,test=repeats,rtl/vdc_rst_sync.sv:10: u_fch_rst.rst_stage is never reset
11,all,hung,test=repeats,"rtl/vdc_xbar.sv:187: 'open[l] & !fch_rst_core_n' inverted, in the logic of u_xbar.lost_now"
12,all,caught,test=mixed,rtl/vdc_dist.sv:264: u_deadline.sample stuck at 1
13,all,hung,test=repeats,rtl/vdc_deadline.sv:75: u_deadline.stop_q inverted
14,all,caught,test=repeats,rtl/vdc_ingress.sv:108: u_ingress.mc_req_valid inverted
15,all,caught,test=resets,"rtl/vdc_pwr_filter.sv:20: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_regs.u_pwr_filter.fail"
16,all,caught,test=repeats,rtl/vdc_icg.sv:8: g_engine[2].u_engine.u_hist_a_odd.u_clk_gate.en inverted at pin ENA of g_engine[2].u_engine.u_hist_a_odd.u_clk_gate.u_cell
17,all,caught,test=mixed,"rtl/vdc_sync.sv:15: bit 27 of the value after 'sync_stage <= '0;' inverted, in the logic of u_xbar.u_rd_sync.sync_stage (Yosys's $mux, pin Y, bit 27 of 32)"
18,all,caught,test=repeats,rtl/vdc_rf_128x64.sv:31: g_engine[1].u_engine.u_lookup.t0_row[3] stuck at 1 at pin raddr_in of g_engine[1].u_engine.u_table0.u_macro
19,all,caught,test=repeats,rtl/vdc_rf_64x64.sv:31: g_lane[6].u_lane.u_staging.waddr[2] inverted at pin waddr_in of g_lane[6].u_lane.u_staging.u_macro
20,all,caught,test=repeats,rtl/vdc_ram_256x64.sv:21: g_engine[3].u_engine.u_hist_a_odd.u_clk_gate.gclk stuck at 1 at pin clk of g_engine[3].u_engine.u_hist_a_odd.u_macro
21,all,caught,test=mixed,"bit 24 of 'not' stuck at 0 in 'and', in the logic of g_engine[2].u_engine.u_pack.fifo_patch (Yosys's $and, pin B, bit 24 of 48)"
22,all,caught,test=lanes,"rtl/vdc_lane.sv:198: g_lane[7].u_lane.round_page_prev[17] stuck at 1 in 'check_target < round_target ? round_page : round_page_prev', in the logic of g_lane[7].u_lane.check_page (Yosys's $mux, pin A, bit 17 of 28)"
23,all,caught,test=lanes,"rtl/vdc_lane.sv:570: bit 0 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of g_lane[6].u_lane.failures (Yosys's $mux, pin Y, bit 0 of 8)"
24,all,caught,test=repeats,"rtl/vdc_lane.sv:369: bit 2 of a constant inverted in 'if (status_q[0]) begin', in the logic of g_lane[0].u_lane.poll_again (Yosys's $eq, pin B, bit 2 of 4)"
25,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:406: g_engine[1].u_engine.u_pack.wr_ptr[0] stuck at 1 as the condition of 'fifo_ready[wr_ptr] <= push_ready', in the logic of g_engine[1].u_engine.u_pack.fifo_ready (Yosys's $demux, pin S, bit 0 of 4)"
26,all,caught,test=regs,"rtl/vdc_engine_lookup.sv:123: bit 7 of a constant inverted in 'group != 10'd1023', in the logic of g_engine[1].u_engine.u_lookup.has_key (Yosys's $ne, pin B, bit 7 of 10)"
27,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:400: g_engine[0].u_engine.u_pack.fifo_patch[10] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)"
28,all,caught,test=deadline,"rtl/vdc_engine_pack.sv:120: g_engine[1].u_engine.u_accept.rec_header stuck at 1 in '13'd4088 + {11'd0, rec_carry, 1'b0} - {12'd0, rec_header}', in the logic of g_engine[1].u_engine.u_pack.abandon"
29,all,hung,test=repeats,"rtl/vdc_lane.sv:309: the case match for 'S_PAD: begin' stuck at 1, in the logic of g_lane[1].u_lane.state_next"
90,control,hung,test=repeats,"rtl/vdc_engine_pack.sv:464: the value after 'done_valid <= 1'b0;' inverted, in the logic of g_engine[2].u_engine.u_pack.done_valid"
91,control,hung,test=repeats,"rtl/vdc_lane.sv:261: g_lane[4].u_lane.has_config inverted in 'avail && has_config', in the logic of g_lane[4].u_lane.start_record"
92,control,hung,test=repeats,rtl/vdc_regs.sv:363: u_regs.access stuck at 0
93,control,caught,test=limits,"rtl/vdc_engine_accept.sv:293: '{1'b0, total[5:0]} <= b_limit' stuck at 1, in the logic of g_engine[2].u_engine.u_accept.bound_low"
94,control,hung,test=lanes,"rtl/vdc_lane.sv:461: bit 1 of 'polls_left - 16'd1' stuck at 1 in 'polls_left <= polls_left - 16'd1;', in the logic of g_lane[4].u_lane.polls_left (Yosys's $mux, pin B, bit 1 of 16)"
95,control,caught,test=repeats,"rtl/vdc_lane.sv:589: g_lane[7].u_lane.retire stuck at 1 as the condition of 'retired[check_target] <= 1'b1;', in the logic of g_lane[7].u_lane.retired"
96,control,caught,test=reqchan,"rtl/vdc_engine.sv:257: 'v0_group != 10'd0' inverted, in the logic of g_engine[0].u_engine.load_hold"
97,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: g_engine[2].u_engine.u_pack.fifo_last[4] stuck at 1 in 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[2].u_engine.u_chunk.head_last"
98,control,caught,test=mixed,"rtl/vdc_engine.sv:540: g_engine[3].u_engine.kept stuck at 0 in '!kept', in the logic of g_engine[3].u_engine.free"
99,control,hung,test=repeats,"rtl/vdc_engine_verify.sv:178: the value after 'a_valid <= 1'b0;' inverted, in the logic of g_engine[0].u_engine.u_verify.a_valid"
100,control,caught,test=repeats,"rtl/vdc_lane.sv:543: 'emit_setup || skip_target' stuck at 1, in the logic of g_lane[0].u_lane.round_target"
101,control,caught,test=repeats,"rtl/vdc_xbar.sv:237: 'word_valid[l] & word_tag[l]' stuck at 0, in the logic of u_xbar.wr_count"
102,control,caught,test=limits,"rtl/vdc_engine_pack.sv:302: 'pend_valid & !pend_queued & spill' stuck at 0 as the condition of 'end else if (pend_valid & !pend_queued & spill) begin', in the logic of g_engine[2].u_engine.u_pack.pend_words"
103,control,hung,test=repeats,"rtl/vdc_engine_accept.sv:345: the value after 'if (!rst_n) begin' stuck at 0, in the logic of g_engine[1].u_engine.u_accept.patch_valid"
104,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:280: 'state == FLUSH' stuck at 1 in '(state == FLUSH) & space', in the logic of g_engine[0].u_engine.u_pack.acc"
105,control,caught,test=reqchan,"rtl/vdc_engine.sv:251: 'beats == 9'd255' stuck at 1, in the logic of g_engine[2].u_engine.loading_next"
106,control,caught,test=lanes,"rtl/vdc_lane.sv:259: g_lane[3].u_lane.all_retired stuck at 0 in 'avail && has_config && all_retired', in the logic of g_lane[3].u_lane.discard"
107,control,hung,test=repeats,rtl/vdc_engine_chunk.sv:107: g_engine[1].u_engine.u_chunk.busy inverted
108,control,caught,test=mixed,"rtl/vdc_lane.sv:540: 'emit_setup || skip_target' inverted in 'rst_n && (emit_setup || skip_target)', in the logic of g_lane[4].u_lane.round_page"
109,control,caught,test=deadline,"rtl/vdc_engine_pack.sv:328: 'proceed & rec_first' stuck at 0, in the logic of g_engine[3].u_engine.u_pack.streaming"
