number,draw,verdict,run,change
0,all,caught,test=repeats,"rtl/vdc_engine_verify.sv:98: g_engine[1].u_engine.u_verify.v1_offset[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)"
1,all,caught,test=repeats,"rtl/vdc_engine_lookup.sv:121: g_engine[2].u_engine.u_lookup.ahead[20] stuck at 0 in 'ahead[m] ^ {ahead[m+1][4:0], ahead[m+1][7:5]}', in the logic of g_engine[2].u_engine.u_lookup.digest (Yosys's $xor, pin A, bit 4 of 8)"
2,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:393: bit 2 of a constant inverted in '(rd_ptr == 4'(DEPTH - 1)) ? 4'd0 : rd_ptr + 4'd1', in the logic of g_engine[2].u_engine.u_pack.rd_ptr (Yosys's $mux, pin B, bit 2 of 4)"
3,all,caught,test=repeats,"rtl/vdc_engine.sv:237: bit 17 of 'crc_shift ^ crc_part[0] ^ crc_part[1]' stuck at 1, in the logic of g_engine[1].u_engine.crc (Yosys's $xor, pin Y, bit 17 of 32)"
4,all,hung,test=repeats,"rtl/vdc_dist.sv:157: the value after 'if (!rst_n) begin' inverted, in the logic of u_dist.armed"
5,all,caught,test=repeats,"rtl/vdc_engine_accept.sv:333: bit 6 of 'b_last ? 13'd512 : total_next' stuck at 0, in the logic of g_engine[1].u_engine.u_accept.total (Yosys's $mux, pin Y, bit 6 of 13)"
6,all,caught,test=repeats,"rtl/vdc_lane.sv:420: the value after 'S_DATA: begin' stuck at 1 in 'if (!core_rst_fch_n) begin', in the logic of g_lane[1].u_lane.u_staging.u_rclk_gate.en"
7,all,caught,test=repeats,"rtl/vdc_xbar.sv:254: u_xbar.owner[10] stuck at 1 in 'if (!open[l]) begin', in the logic of u_xbar.owner (Yosys's $mux, pin B, bit 2 of 4)"
8,all,caught,test=repeats,"rtl/vdc_engine_chunk.sv:76: the value after 'end else if (lost | close) begin' stuck at 0, in the logic of g_engine[3].u_engine.u_chunk.ending"
9,all,caught,test=repeats,rtl/vdc_crc32.sv:42: g_engine[1].u_engine.u_crc_low.crc_out[20] inverted
10,all,caught,test=mixed,"rtl/vdc_deadline.sv:107: u_deadline.bytes_q[26] stuck at 0 (Yosys's $dff, pin Q, bit 12 of 14)"
11,all,caught,test=mixed,"rtl/vdc_ingress.sv:96: u_ingress.pin_data[6] inverted in 'if (rd_ready_q) begin', in the logic of u_ingress.pin_data (Yosys's $mux, pin A, bit 6 of 128)"
12,all,hung,test=repeats,"rtl/vdc_regs.sv:274: u_regs.fch_rst_mgmt_n inverted in 'core_rst_mgmt_n && fch_rst_mgmt_n', in the logic of u_regs.withhold"
13,all,equivalent,,"rtl/vdc_sync.sv:15: bit 1 of a constant inverted in 'sync_stage <= '0;', in the logic of u_dist.u_cfg_sync.sync_stage (Yosys's $mux, pin A, bit 1 of 2)"
14,all,caught,test=resets,"rtl/vdc_pwr_filter.sv:24: u_regs.u_pwr_filter.run[1] inverted in 'run + 3'd1', in the logic of u_regs.u_pwr_filter.run (Yosys's $add, pin A, bit 1 of 3)"
15,all,caught,test=repeats,"rtl/vdc_bus_stage.sv:21: u_bus_stage[1].out_data[88] stuck at 0 (Yosys's $dff, pin Q, bit 88 of 128)"
16,all,caught,test=repeats,rtl/vdc_ram_256x64.sv:21: u_bus_stage[0].out_data[32] stuck at 0 at pin wd_in of g_engine[0].u_engine.u_hist_a_even.u_macro
17,all,caught,test=repeats,rtl/vdc_icg.sv:8: g_engine[3].u_engine.u_hist_a_odd.u_clk_gate.en stuck at 0 at pin ENA of g_engine[3].u_engine.u_hist_a_odd.u_clk_gate.u_cell
18,all,survived,,rtl/vdc_rf_64x64.sv:31: g_lane[3].u_lane.u_staging.u_rclk_gate.en stuck at 1 at pin ren_in of g_lane[3].u_lane.u_staging.u_macro
19,all,survived,,"rtl/vdc_rst_sync.sv:10: u_fch_rst_mgmt.rst_stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)"
20,all,caught,test=repeats,rtl/vdc_rf_128x64.sv:31: g_engine[1].u_engine.u_table0.u_wclk_gate.en inverted at pin wen_in of g_engine[1].u_engine.u_table0.u_macro
21,all,survived,,"rtl/vdc_engine_verify.sv:164: bit 2 of a constant inverted in '5'(k) < v2_limit[c]', in the logic of g_engine[3].u_engine.u_verify.equal (Yosys's $lt, pin A, bit 2 of 3)"
22,all,survived,,"rtl/vdc_engine_pack.sv:343: g_engine[1].u_engine.u_pack.kept_words[5] inverted (Yosys's $dff, pin Q, bit 5 of 9)"
23,all,caught,test=repeats,rtl/vdc_engine_verify.sv:129: g_engine[1].u_engine.u_verify.v2_valid stuck at 0
24,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:168: 'place < 4'd8' stuck at 0 in 'rec_pending & (place < 4'd8)', in the logic of g_engine[3].u_engine.u_pack.push_ready"
25,all,caught,test=repeats,"rtl/vdc_engine_lookup.sv:186: g_engine[3].u_engine.u_lookup.t1_forward[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 2)"
26,all,hung,test=mixed,"rtl/vdc_engine_pack.sv:265: bit 2 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of g_engine[3].u_engine.u_pack.state (Yosys's $mux, pin Y, bit 2 of 3)"
27,all,caught,test=repeats,"rtl/vdc_engine_verify.sv:164: 'v2_history[c][8*(k%16) +: 8] == window[8*k +: 8]' inverted, in the logic of g_engine[0].u_engine.u_verify.equal"
28,all,caught,test=repeats,"rtl/vdc_engine.sv:351: g_engine[0].u_engine.beats[1] stuck at 1 in 'loading ? beats[7:0] : v0_addr_odd[c]', in the logic of g_engine[0].u_engine.hist_addr_odd (Yosys's $mux, pin A, bit 1 of 8)"
29,all,equivalent,,"rtl/vdc_engine_lookup.sv:160: g_engine[2].u_engine.u_lookup.key[10] inverted in 'key[pick[b]]', in the logic of g_engine[2].u_engine.u_lookup.t0_sig (Yosys's $bmux, pin A, bit 34 of 128)"
30,all,hung,test=mixed,"rtl/vdc_engine_pack.sv:262: bit 1 of a constant inverted in '(count + {3'd0, push} - {3'd0, pop}) == 4'(DEPTH)', in the logic of g_engine[1].u_engine.u_pack.full_next (Yosys's $eq, pin B, bit 1 of 4)"
31,all,caught,test=resets_min,"rtl/vdc_engine.sv:303: bit 7 of a constant inverted in 'beats < 9'd128', in the logic of g_engine[2].u_engine.clearing (Yosys's $lt, pin B, bit 7 of 8)"
90,control,hung,test=repeats,"rtl/vdc_engine.sv:540: g_engine[1].u_engine.read_done inverted in 'free | idle_now | (!kept & (bound_pass | keep_free)) | read_done', in the logic of g_engine[1].u_engine.free"
91,control,equivalent,,"rtl/vdc_xbar.sv:257: '!word_tag[l]' stuck at 1 in 'word_valid[l] & !word_tag[l]', in the logic of u_xbar.row"
92,control,caught,test=deadline,"rtl/vdc_engine_accept.sv:167: g_engine[0].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[0].u_engine.u_accept.b_last"
93,control,hung,test=repeats,"rtl/vdc_deadline.sv:87: 'cycles_ahead_next <= {8'd0, reserve}' inverted, in the logic of u_deadline.stop_q"
94,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:466: '!abandoned' inverted in '(state == CLOSE) & !abandoned', in the logic of g_engine[2].u_engine.u_pack.done_valid"
95,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: the value after 'if (flag_ptr == 4'(i)) begin' inverted, in the logic of g_engine[1].u_engine.u_chunk.head_last"
96,control,hung,test=repeats,"rtl/vdc_rst_sync.sv:10: u_mgmt_rst.rst_stage[0] inverted (Yosys's $aldff, pin Q, bit 0 of 2)"
97,control,caught,"test=workload,page_words=2048","rtl/vdc_engine_verify.sv:185: g_engine[2].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[2].u_engine.u_verify.a_offset"
98,control,hung,test=repeats,"rtl/vdc_dist.sv:297: 'settle != '0' inverted, in the logic of u_dist.settle"
99,control,hung,test=mixed,"rtl/vdc_lane.sv:508: g_lane[7].u_lane.rec_word[4] stuck at 0 in 'rec_word <= rec_word + 5'd1;', in the logic of g_lane[7].u_lane.rec_word (Yosys's $mux, pin A, bit 4 of 5)"
100,control,caught,test=limits,"rtl/vdc_engine_pack.sv:450: 'flag_ptr == 4'(i)' stuck at 0 as the condition of 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[3].u_engine.u_chunk.head_void"
101,control,caught,test=repeats,"rtl/vdc_engine_accept.sv:345: the value after 'end else if (kill) begin' stuck at 0 in 'if (!rst_n) begin', in the logic of g_engine[0].u_engine.u_accept.rec_valid"
102,control,caught,test=limits,"rtl/vdc_engine_accept.sv:167: g_engine[3].u_engine.hold stuck at 1 as the condition of 'if (advance) begin', in the logic of g_engine[3].u_engine.u_accept.b_phase"
103,control,hung,test=repeats,"rtl/vdc_lane.sv:194: 'round_target >= targets' inverted, in the logic of g_lane[3].u_lane.round_skip"
104,control,caught,test=repeats,"rtl/vdc_engine_chunk.sv:73: bit 6 of the value after 'end else if (lost | close) begin' stuck at 1 in 'if (grant) begin', in the logic of g_engine[1].u_engine.u_chunk.chunk_seq (Yosys's $mux, pin B, bit 6 of 8)"
105,control,caught,test=lanes,"rtl/vdc_lane.sv:457: g_lane[5].u_lane.start_check stuck at 1 as the condition of 'if (start_check) begin', in the logic of g_lane[5].u_lane.polls_left"
106,control,caught,test=mixed,"rtl/vdc_deadline.sv:173: u_deadline.sample stuck at 0 in '!sample', in the logic of u_deadline.raw_next"
107,control,caught,test=repeats,"rtl/vdc_dist.sv:379: bit 14 of the value after 'if (!rst_n | dump_start) begin' inverted, in the logic of u_dist.blocks_started (Yosys's $mux, pin Y, bit 14 of 32)"
108,control,caught,test=repeats,"rtl/vdc_lane.sv:369: the case match for 'if (status_q[0]) begin' inverted, in the logic of g_lane[3].u_lane.poll_again"
109,control,caught,test=limits,"rtl/vdc_engine_pack.sv:450: g_engine[3].u_engine.u_pack.fifo_void[9] stuck at 0 in 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[3].u_engine.u_chunk.head_void"
110,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: g_engine[0].u_engine.u_pack.fifo_void[11] stuck at 1 in 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[0].u_engine.u_chunk.head_void"
