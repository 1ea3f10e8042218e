number,draw,verdict,run,change
0,all,caught,test=repeats,"rtl/vdc_engine_accept.sv:333: bit 5 of 'b_last ? 13'd512 : total_next' stuck at 1, in the logic of g_engine[1].u_engine.u_accept.total (Yosys's $mux, pin Y, bit 5 of 13)"
1,all,caught,test=mixed,rtl/vdc_deadline.sv:148: u_deadline.ratio_q stuck at 0
2,all,hung,test=repeats,"rtl/vdc_ingress.sv:144: u_ingress.entry_sent[0] inverted in '!entry_sent[0]', in the logic of u_ingress.waiting_head"
3,all,caught,test=repeats,"rtl/vdc_regs.sv:216: u_regs.u_stat_lane_sync.q[4] stuck at 1 in 'stat_lane_ack_tgl <= '0;', in the logic of u_regs.stat_lane_ack_tgl (Yosys's $mux, pin B, bit 4 of 8)"
4,all,caught,test=mixed,"rtl/vdc_engine_verify.sv:164: g_engine[1].u_engine.u_verify.v2_limit[5] inverted in '5'(k) < v2_limit[c]', in the logic of g_engine[1].u_engine.u_verify.equal (Yosys's $lt, pin B, bit 0 of 5)"
5,all,hung,test=repeats,"rtl/vdc_xbar.sv:149: u_xbar.eligible[2] stuck at 1 in 'request & (~request + N_ENGINES'(1))', in the logic of u_xbar.pick (Yosys's $and, pin A, bit 2 of 4)"
6,all,equivalent,,"rtl/vdc_lane.sv:296: the value after 'state_next = S_PAD;' stuck at 0, in the logic of g_lane[0].u_lane.start_record"
7,all,caught,test=repeats,"rtl/vdc_engine_lookup.sv:170: g_engine[0].u_engine.u_lookup.t0_look[1] inverted in 't0_valid & t0_look[b]', in the logic of g_engine[0].u_engine.u_lookup.table_re"
8,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: 'flag_ptr == 4'(i)' inverted as the condition of 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[3].u_engine.u_chunk.head_last"
9,all,caught,test=repeats,rtl/vdc_ram_256x64.sv:21: g_engine[3].u_engine.u_hist_a_even.we inverted at pin we_in of g_engine[3].u_engine.u_hist_b_odd.u_macro
10,all,hung,test=repeats,"rtl/vdc_dist.sv:260: '(state == ST_DUMPING) & (settle == '0) & !all_sent & req_open' stuck at 0 in '(state == ST_DUMPING) & (settle == '0) & !all_sent & req_open & (candidate != '0)', in the logic of u_deadline.attempt"
11,all,caught,test=repeats,rtl/vdc_crc32.sv:42: g_engine[0].u_engine.u_crc_high.crc_out[17] stuck at 1
12,all,caught,test=repeats,rtl/vdc_icg.sv:8: g_engine[0].u_engine.u_hist_a_even.u_clk_gate.clk stuck at 0 at pin CLK of g_lane[2].u_lane.u_staging.u_wclk_gate.u_cell
13,all,caught,test=repeats,"rtl/vdc_engine.sv:232: g_engine[2].u_engine.crc_part[39] inverted (Yosys's $dff, pin Q, bit 7 of 32)"
14,all,caught,test=repeats,rtl/vdc_rf_128x64.sv:31: g_engine[3].u_engine.u_table1.waddr[0] stuck at 1 at pin waddr_in of g_engine[3].u_engine.u_table1.u_macro
15,all,caught,test=resets,rtl/vdc_engine_chunk.sv:64: g_engine[0].u_engine.u_chunk.lost_pulse inverted
16,all,caught,test=repeats,"rtl/vdc_bus_stage.sv:21: u_bus_stage[1].out_data[45] inverted (Yosys's $dff, pin Q, bit 45 of 128)"
17,all,caught,test=repeats,rtl/vdc_sync.sv:13: g_lane[0].u_lane.u_stat_ack_sync.sync_stage[0] inverted
18,all,hung,test=resets,"rtl/vdc_pwr_filter.sv:23: bit 0 of the value after 'end else if (sample_n == fail) begin' inverted, in the logic of u_dist.u_pwr_filter.run (Yosys's $mux, pin Y, bit 0 of 3)"
19,all,survived,,"rtl/vdc_rst_sync.sv:10: u_fch_rst.rst_stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)"
20,all,caught,test=repeats,rtl/vdc_rf_64x64.sv:31: g_lane[5].u_lane.u_staging.waddr[0] stuck at 1 at pin waddr_in of g_lane[5].u_lane.u_staging.u_macro
21,all,caught,test=rate,rtl/vdc_engine_accept.sv:357: g_engine[0].u_engine.u_accept.rec_carry stuck at 1
22,all,caught,test=limits,"rtl/vdc_engine_accept.sv:205: bit 4 of a constant inverted in '7'd40 - 7'(h) + {2'd0, length[c]}', in the logic of g_engine[1].u_engine.u_accept.limit_take (Yosys's $add, pin A, bit 4 of 6)"
23,all,caught,test=reqchan,"rtl/vdc_ingress.sv:186: bit 0 of a constant inverted in 'if (req_load & !entry_valid[0]) begin', in the logic of u_ingress.entry_sent"
24,all,hung,test=resets,"rtl/vdc_xbar.sv:187: '!fch_rst_core_n' stuck at 0, in the logic of u_xbar.lost_now"
25,all,caught,test=repeats,"rtl/vdc_lane.sv:369: the case match for 'if (status_q[0]) begin' stuck at 1 in 'if (status_q[0]) begin', in the logic of g_lane[0].u_lane.retire"
26,all,hung,test=repeats,"rtl/vdc_regs.sv:268: u_regs.reg_wr inverted in 'reg_wr && reg_addr == ADDR_CTRL', in the logic of u_regs.is_start"
27,all,caught,test=repeats,rtl/vdc_lane.sv:483: g_lane[4].u_lane.rec_flush stuck at 1
28,all,caught,test=resets_min,"rtl/vdc_lane.sv:570: bit 1 of the value after 'if (report_fail && confirmed_read[check_target]) begin' inverted in 'if (!rst_n) begin', in the logic of g_lane[1].u_lane.fail_target (Yosys's $mux, pin B, bit 1 of 4)"
29,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:400: g_engine[2].u_engine.u_pack.fifo_data[279] inverted (Yosys's $dff, pin Q, bit 23 of 64)"
30,all,hung,test=repeats,"rtl/vdc_engine_pack.sv:231: bit 2 of a constant inverted in 'if (raw_count[9] & !raw_inflight) begin', in the logic of g_engine[3].u_engine.u_pack.state_next (Yosys's $eq, pin B, bit 2 of 3)"
90,control,hung,test=repeats,"rtl/vdc_xbar.sv:269: u_dist.flush_req inverted in 'flush_req & (&(flush_written | ~ready_sync))', in the logic of u_xbar.flush_sent"
91,control,caught,test=mixed,"rtl/vdc_lane.sv:606: g_lane[1].u_lane.finish_flush inverted in '!core_rst_fch_n || all_retired || finish_flush', in the logic of g_lane[1].u_lane.in_dump"
92,control,hung,test=repeats,"rtl/vdc_regs.sv:410: the case match for 'budget <= reg_wdata;' stuck at 1, in the logic of u_regs.budget"
93,control,caught,test=repeats,"rtl/vdc_engine_accept.sv:167: g_engine[2].u_engine.hold stuck at 1 as the condition of 'if (advance) begin', in the logic of g_engine[2].u_engine.u_accept.b_count"
94,control,caught,test=repeats,"rtl/vdc_engine_accept.sv:113: g_engine[1].u_engine.u_verify.a_kept[1] stuck at 0 in 'a_kept[c] & (gap_in <= {2'b00, a_offset[c]})', in the logic of g_engine[1].u_engine.u_accept.eligible"
95,control,caught,test=repeats,"rtl/vdc_engine_chunk.sv:81: 'send & head_last' stuck at 0 in 'ending <= 1'b1;', in the logic of g_engine[1].u_engine.u_chunk.ending"
96,control,hung,test=repeats,"rtl/vdc_engine_lookup.sv:78: the value after 'if (!rst_n) begin' inverted, in the logic of g_engine[0].u_engine.u_lookup.issuing"
97,control,hung,test=repeats,"rtl/vdc_engine_pack.sv:298: 'place < 4'd8' inverted, in the logic of g_engine[0].u_engine.u_pack.pend_queued"
98,control,hung,test=repeats,"rtl/vdc_engine_chunk.sv:65: the value after 'if (!rst_n) begin' stuck at 1, in the logic of g_engine[0].u_engine.u_chunk.ending"
99,control,caught,test=repeats,"rtl/vdc_lane.sv:283: the case match for 'S_DATA: begin' inverted, in the logic of g_lane[1].u_lane.record_done"
100,control,caught,test=repeats,"rtl/vdc_lane.sv:519: g_lane[2].u_lane.emit_setup stuck at 0 as the condition of 'if (emit_setup) begin', in the logic of g_lane[2].u_lane.page_target"
101,control,survived,,"rtl/vdc_engine_accept.sv:158: u_core_rst.rst_stage[1] stuck at 1 in 'b_valid <= 1'b0;', in the logic of g_engine[2].u_engine.u_accept.b_valid"
102,control,equivalent,,"rtl/vdc_lane.sv:420: g_lane[0].u_lane.core_rst_fch_n stuck at 1 in 'if (!core_rst_fch_n) begin', in the logic of g_lane[4].u_lane.next_final"
103,control,hung,test=repeats,rtl/vdc_lane.sv:549: g_lane[5].u_lane.has_config stuck at 0
104,control,hung,test=repeats,"rtl/vdc_xbar.sv:199: '(east_valid & owner[l]) != '0' inverted, in the logic of u_xbar.word_valid"
105,control,caught,test=mixed,"rtl/vdc_engine_verify.sv:99: g_engine[0].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[0].u_engine.u_verify.v1_bytes"
106,control,caught,test=repeats,"rtl/vdc_engine_accept.sv:119: '!eligible[1] | longer' stuck at 0 in 'eligible[0] & (!eligible[1] | longer)', in the logic of g_engine[2].u_engine.u_accept.take"
107,control,caught,test=mixed,"rtl/vdc_engine_lookup.sv:187: g_engine[1].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[1].u_engine.u_lookup.t1_look"
108,control,hung,test=repeats,"rtl/vdc_xbar.sv:223: bit 10 of the value after 'if (!rst_n | !fch_rst_core_n) begin' stuck at 0, in the logic of u_xbar.wr_count (Yosys's $mux, pin Y, bit 10 of 16)"
109,control,equivalent,,"rtl/vdc_lane.sv:484: g_lane[0].u_lane.u_cfg_sync.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of g_lane[3].u_lane.page_left"
110,control,hung,test=repeats,"rtl/vdc_regs.sv:410: the case match for 'budget <= reg_wdata;' stuck at 1 as the condition of 'budget <= reg_wdata;', in the logic of u_regs.budget"
111,control,caught,test=repeats,"rtl/vdc_engine_chunk.sv:65: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_engine[2].u_engine.u_chunk.chunk_seq (Yosys's $mux, pin A, bit 1 of 8)"
