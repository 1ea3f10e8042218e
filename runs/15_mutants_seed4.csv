number,draw,verdict,run,change
0,all,caught,test=repeats,"rtl/vdc_lane.sv:537: bit 0 of the value after 'if (rst_n && apply_cfg && bundle_load_pointers) begin' stuck at 1, in the logic of g_lane[1].u_lane.round_target (Yosys's $mux, pin Y, bit 0 of 4)"
1,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:141: bit 6 of a constant inverted in '(patch_acc & (pend_byte == 3'(i))) ? patch_byte : acc[i]', in the logic of g_engine[2].u_engine.u_pack.acc_patched (Yosys's $mux, pin B, bit 6 of 8)"
2,all,caught,test=resets_min,"rtl/vdc_engine_chunk.sv:101: 'open & !lost & !due & sendable' stuck at 1 in 'open & !lost & !due & sendable & head_first', in the logic of g_engine[0].u_engine.u_chunk.block"
3,all,caught,test=regs,"rtl/vdc_regs.sv:386: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_regs.page_base (Yosys's $mux, pin A, bit 0 of 32)"
4,all,caught,test=repeats,rtl/vdc_engine_accept.sv:238: g_engine[2].u_engine.u_accept.full stuck at 1
5,all,caught,test=repeats,"rtl/vdc_engine_lookup.sv:96: g_engine[1].u_engine.u_lookup.ahead[105] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 8)"
6,all,caught,"test=workload,page_words=2048","rtl/vdc_engine.sv:557: the value after 'opened <= 1'b0;' stuck at 1, in the logic of g_engine[2].u_engine.opened"
7,all,caught,test=repeats,rtl/vdc_engine_verify.sv:184: g_engine[3].u_engine.u_verify.a_last stuck at 0
8,all,hung,test=repeats,"rtl/vdc_dist.sv:178: the value after 'dump_start <= 1'b0;' stuck at 0, in the logic of u_dist.dump_start"
9,all,survived,,"rtl/vdc_xbar.sv:85: g_engine[0].u_engine.u_accept.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_xbar.g_pipe[0].down_lost"
10,all,caught,test=repeats,"rtl/vdc_crc32.sv:42: bit 1 of a constant inverted in '^(TAPS[j] & {data, crc_in})', in the logic of g_engine[3].u_engine.u_crc_high.crc_out (Yosys's $reduce_xor, pin A, bit 1 of 160)"
11,all,caught,test=repeats,rtl/vdc_ram_256x64.sv:21: u_bus_stage[1].out_data[78] inverted at pin wd_in of g_engine[3].u_engine.u_hist_a_odd.u_macro
12,all,survived,,rtl/vdc_icg.sv:8: g_engine[0].u_engine.u_hist_a_even.u_clk_gate.clk inverted at pin CLK of g_lane[0].u_lane.u_staging.u_wclk_gate.u_cell
13,all,hung,test=repeats,rtl/vdc_sync.sv:13: g_lane[7].u_lane.u_cfg_sync.sync_stage[1] inverted
14,all,hung,test=repeats,"rtl/vdc_ingress.sv:125: u_ingress.open_q[0] stuck at 0 in 'head_gate = open_q[e];', in the logic of u_ingress.head_gate"
15,all,caught,test=rate,"rtl/vdc_deadline.sv:151: u_deadline.out_sum[7] stuck at 0 in '29'(blocks_left) * 29'(out_sum[7:4])', in the logic of u_deadline.prod_q (Yosys's $mul, pin B, bit 3 of 4)"
16,all,caught,test=resets,"rtl/vdc_pwr_filter.sv:25: 'run == 3'd7' stuck at 0, in the logic of u_regs.u_pwr_filter.fail"
17,all,caught,test=repeats,rtl/vdc_rf_128x64.sv:31: g_engine[1].u_engine.u_table0.u_wclk_gate.gclk stuck at 1 at pin wclk of g_engine[1].u_engine.u_table0.u_macro
18,all,caught,test=repeats,rtl/vdc_rf_64x64.sv:31: u_xbar.st_we[3] inverted at pin wen_in of g_lane[3].u_lane.u_staging.u_macro
19,all,caught,test=resets,"rtl/vdc_rst_sync.sv:10: u_fch_rst_core.rst_stage[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 2)"
20,all,caught,test=repeats,rtl/vdc_bus_stage.sv:12: u_bus_stage[0].out_valid stuck at 1
21,all,caught,test=lanes,"rtl/vdc_lane.sv:400: g_lane[0].u_lane.unchecked_read[14] stuck at 1 in 'unchecked_read[check_target]', in the logic of g_lane[0].u_lane.emit_status (Yosys's $bmux, pin A, bit 14 of 16)"
22,all,caught,test=lanes,"rtl/vdc_lane.sv:334: bit 0 of a constant inverted in 'state_next = S_IDLE;', in the logic of g_lane[3].u_lane.skip_target"
23,all,survived,,"rtl/vdc_engine_chunk.sv:101: g_engine[0].u_engine.u_chunk.lost stuck at 0 in '!lost', in the logic of g_engine[0].u_engine.u_chunk.block"
24,all,hung,test=mixed,"rtl/vdc_lane.sv:286: 'rec_word != rec_count' inverted in 'if (beat == 2'd3) begin', in the logic of g_lane[7].u_lane.next_word"
25,all,caught,test=repeats,"rtl/vdc_lane.sv:337: g_lane[2].u_lane.round_target[0] stuck at 0 in 'end else if (unchecked_read[round_target]) begin', in the logic of g_lane[2].u_lane.status_target (Yosys's $mux, pin B, bit 0 of 4)"
26,all,caught,test=repeats,"rtl/vdc_lane.sv:369: the value after 'if (status_q[0]) begin' inverted, in the logic of g_lane[3].u_lane.report_fail"
27,all,caught,test=mixed,"rtl/vdc_engine_pack.sv:120: bit 7 of '13'd4088 + {11'd0, rec_carry, 1'b0} - {12'd0, rec_header}' inverted, in the logic of g_engine[0].u_engine.u_pack.abandon (Yosys's $sub, pin Y, bit 7 of 13)"
28,all,hung,test=repeats,"rtl/vdc_engine_chunk.sv:51: g_engine[3].u_engine.u_chunk.abandon inverted in 'due | abandon', in the logic of g_engine[3].u_engine.u_chunk.close"
29,all,hung,test=repeats,"rtl/vdc_lane.sv:420: the value after 'if (all_retired) begin' stuck at 1 in 'if (!core_rst_fch_n) begin', in the logic of g_lane[6].u_lane.emit_setup"
90,control,caught,test=lanes,"rtl/vdc_lane.sv:591: 'confirmed_read[check_target]' inverted in 'report_fail && confirmed_read[check_target]', in the logic of g_lane[3].u_lane.fail_page"
91,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: the value after 'if (flag_ptr == 4'(i)) begin' stuck at 0 in 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[2].u_engine.u_chunk.head_first"
92,control,caught,test=repeats,"rtl/vdc_engine_accept.sv:167: g_engine[3].u_engine.hold inverted as the condition of 'if (advance) begin', in the logic of g_engine[3].u_engine.u_accept.b_count"
93,control,caught,test=mixed,"rtl/vdc_engine_verify.sv:185: g_engine[1].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[1].u_engine.u_verify.a_offset"
94,control,caught,test=lanes,"rtl/vdc_lane.sv:560: g_lane[3].u_lane.apply_cfg stuck at 1 as the condition of 'if (apply_cfg) begin', in the logic of g_lane[3].u_lane.poll_limit"
95,control,equivalent,,"rtl/vdc_xbar.sv:85: g_engine[0].u_engine.u_accept.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_xbar.g_pipe[0].up_req"
96,control,caught,test=repeats,"rtl/vdc_engine_verify.sv:140: g_engine[2].u_engine.hold stuck at 1 as the condition of 'if (advance) begin', in the logic of g_engine[2].u_engine.u_verify.v2_bytes"
97,control,hung,test=repeats,"rtl/vdc_dist.sv:260: 'candidate != '0' stuck at 0, in the logic of u_deadline.attempt"
98,control,caught,test=repeats,rtl/vdc_engine_accept.sv:303: g_engine[0].u_engine.u_accept.early_valid stuck at 1
99,control,hung,test=mixed,"rtl/vdc_engine_pack.sv:126: 'kill & pend_valid' stuck at 0 in 'kill & pend_valid & pend_queued', in the logic of g_engine[1].u_engine.u_pack.rewind"
100,control,caught,test=repeats,rtl/vdc_engine_accept.sv:357: g_engine[2].u_engine.u_accept.rec_last stuck at 1
101,control,caught,test=mixed,"rtl/vdc_lane.sv:607: the value after 'in_dump <= 1'b0;' stuck at 0, in the logic of g_lane[0].u_lane.in_dump"
102,control,caught,test=repeats,"rtl/vdc_lane.sv:420: g_lane[0].u_lane.core_rst_fch_n inverted in 'if (!core_rst_fch_n) begin', in the logic of g_lane[6].u_lane.emit_status"
103,control,hung,test=repeats,rtl/vdc_engine_chunk.sv:53: g_engine[3].u_engine.u_chunk.pop inverted
104,control,hung,test=repeats,"rtl/vdc_sync.sv:15: g_lane[7].u_lane.u_wr_ptr_sync.rst_n inverted as the condition of 'sync_stage <= '0;', in the logic of g_lane[7].u_lane.u_wr_ptr_sync.sync_stage"
105,control,hung,test=mixed,"rtl/vdc_engine_pack.sv:130: '(state == NORMAL) & !streaming' inverted, in the logic of g_engine[0].u_engine.u_pack.raw_start"
106,control,equivalent,,"rtl/vdc_xbar.sv:85: g_engine[0].u_engine.u_accept.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_xbar.g_pipe[1].up_req"
107,control,caught,test=lanes,"rtl/vdc_xbar.sv:214: u_xbar.grant_lane[6] stuck at 1 as the condition of 'for (int e = 0; e < N_ENGINES; e++) begin', in the logic of u_xbar.after_last"
108,control,hung,test=repeats,"rtl/vdc_lane.sv:467: g_lane[6].u_lane.start_final stuck at 1 as the condition of 'check_target <= '0;', in the logic of g_lane[6].u_lane.check_target"
109,control,caught,test=lanes,"rtl/vdc_lane.sv:519: g_lane[1].u_lane.page_words[0] stuck at 0 in 'if (emit_setup) begin', in the logic of g_lane[1].u_lane.page_left (Yosys's $mux, pin B, bit 0 of 16)"
110,control,caught,test=repeats,"rtl/vdc_xbar.sv:238: bit 1 of 'wr_count[l] + 2'd1' stuck at 1 in 'wr_count[l] <= wr_count[l] + 2'd1;', in the logic of u_xbar.wr_count (Yosys's $mux, pin B, bit 1 of 2)"
111,control,caught,test=mixed,"rtl/vdc_engine_pack.sv:297: the value after 'end else if (pend_valid & !pend_queued & spill) begin' stuck at 1 in 'if (rec_pending) begin', in the logic of g_engine[3].u_engine.u_pack.pend_queued"
