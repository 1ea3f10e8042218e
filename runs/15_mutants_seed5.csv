number,draw,verdict,run,change
0,all,caught,test=mixed,rtl/vdc_engine.sv:532: g_engine[3].u_engine.free inverted
1,all,survived,,"rtl/vdc_engine_verify.sv:164: '5'(k) < v2_limit[c]' stuck at 1, in the logic of g_engine[3].u_engine.u_verify.equal"
2,all,survived,,"rtl/vdc_xbar.sv:158: u_xbar.ready_sync[1] stuck at 1 in 'fch_rst_core_n & ready_sync[l]', in the logic of u_xbar.flush_write"
3,all,caught,test=mixed,rtl/vdc_lane.sv:420: g_lane[6].u_lane.skip_target inverted
4,all,caught,test=repeats,"rtl/vdc_engine_pack.sv:381: bit 3 of a constant inverted in 'if (!rst_n) begin', in the logic of g_engine[1].u_engine.u_pack.rd_ptr (Yosys's $mux, pin A, bit 3 of 4)"
5,all,caught,test=mixed,"rtl/vdc_dist.sv:264: u_dist.next_block[3] stuck at 1 in 'next_block[3:0] == 4'd0', in the logic of u_deadline.sample (Yosys's $logic_not, pin A, bit 3 of 4)"
6,all,caught,test=repeats,"rtl/vdc_engine_lookup.sv:258: g_engine[0].u_engine.u_lookup.addr_odd[10] inverted in 'refill ? refill_addr : addr_odd[1]', in the logic of g_engine[0].u_engine.u_lookup.v0_addr_odd (Yosys's $mux, pin A, bit 2 of 8)"
7,all,survived,,"rtl/vdc_ingress.sv:175: u_dist.req_load stuck at 0 in 'entry_valid[1] | req_load', in the logic of u_ingress.entry_valid"
8,all,caught,test=repeats,"rtl/vdc_engine_accept.sv:274: g_engine[3].u_engine.u_accept.b_distance[6] stuck at 1 in 'tokens[i] = {b_code, b_distance[11:8]};', in the logic of g_engine[3].u_engine.u_accept.tokens (Yosys's $mux, pin A, bit 6 of 8)"
9,all,caught,test=lanes,"rtl/vdc_regs.sv:491: u_regs.commit stuck at 0 as the condition of 'lanes_loaded <= 1'b0;', in the logic of u_regs.lanes_loaded"
10,all,caught,test=repeats,rtl/vdc_ram_256x64.sv:21: g_engine[3].u_engine.u_hist_a_odd.addr[7] stuck at 0 at pin addr_in of g_engine[3].u_engine.u_hist_a_odd.u_macro
11,all,caught,test=regs,"rtl/vdc_deadline.sv:75: u_deadline.cycles_left[3] inverted (Yosys's $dff, pin Q, bit 3 of 32)"
12,all,hung,test=repeats,"rtl/vdc_engine_chunk.sv:45: g_engine[1].u_engine.u_chunk.sendable stuck at 0 in '!open & sendable', in the logic of g_engine[1].u_engine.u_chunk.slot_req"
13,all,caught,test=regs,rtl/vdc_sync.sv:13: u_regs.u_pwr_filter.u_sync.sync_stage[1] stuck at 0
14,all,hung,test=regs,"rtl/vdc_pwr_filter.sv:23: 'sample_n == fail' inverted, in the logic of u_dist.u_pwr_filter.fail"
15,all,caught,test=repeats,rtl/vdc_icg.sv:8: g_lane[0].u_lane.u_staging.u_rclk_gate.clk inverted at pin CLK of g_lane[3].u_lane.u_staging.u_rclk_gate.u_cell
16,all,caught,test=repeats,rtl/vdc_crc32.sv:42: g_engine[2].u_engine.u_crc_shift.crc_out[1] inverted
17,all,hung,test=repeats,"rtl/vdc_bus_stage.sv:14: the value after 'out_valid <= 1'b0;' stuck at 0, in the logic of u_bus_stage[1].out_valid"
18,all,caught,test=repeats,rtl/vdc_rf_128x64.sv:31: g_engine[0].u_engine.u_table1.u_wclk_gate.gclk stuck at 0 at pin wclk of g_engine[0].u_engine.u_table1.u_macro
19,all,caught,test=resets,rtl/vdc_rst_sync.sv:10: u_fch_rst_core.rst_stage is never reset
20,all,hung,test=repeats,rtl/vdc_rf_64x64.sv:31: g_lane[4].u_lane.u_staging.u_wclk_gate.gclk inverted at pin wclk of g_lane[4].u_lane.u_staging.u_macro
21,all,caught,test=repeats,"rtl/vdc_xbar.sv:98: u_xbar.g_pipe[1].up_tag[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)"
22,all,survived,,"rtl/vdc_lane.sv:258: bit 2 of 'rec_word + 5'd1' inverted in 'apply_cfg = 1'b1;', in the logic of g_lane[1].u_lane.u_staging.raddr (Yosys's $mux, pin B, bit 2 of 5)"
23,all,caught,test=mixed,"rtl/vdc_dist.sv:407: 'state == ST_DUMPING' stuck at 0, in the logic of u_dist.stat_core"
24,all,survived,,"rtl/vdc_engine_accept.sv:351: g_engine[1].u_engine.hold stuck at 0 as the condition of 'end else if (advance) begin', in the logic of g_engine[1].u_engine.u_accept.rec_valid"
25,all,caught,test=lanes,"rtl/vdc_lane.sv:589: bit 0 of a constant inverted in 'retired[check_target] <= 1'b1', in the logic of g_lane[0].u_lane.retired"
26,all,survived,,"rtl/vdc_engine_verify.sv:99: g_engine[3].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[3].u_engine.u_verify.v1_last"
27,all,hung,test=repeats,"rtl/vdc_engine.sv:533: the value after 'if (!rst_n) begin' stuck at 0, in the logic of g_engine[1].u_engine.idle"
28,all,survived,,"rtl/vdc_engine_pack.sv:297: g_engine[3].u_engine.u_accept.rec_pending stuck at 1 as the condition of 'if (rec_pending) begin', in the logic of g_engine[3].u_engine.u_pack.pend_words"
29,all,caught,test=mixed,"rtl/vdc_engine_accept.sv:166: g_engine[1].u_engine.u_accept.b_distance[9] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 12)"
90,control,caught,test=mixed,"rtl/vdc_lane.sv:519: g_lane[5].u_lane.emit_setup stuck at 0 as the condition of 'if (emit_setup) begin', in the logic of g_lane[5].u_lane.page_target"
91,control,caught,test=lanes,"rtl/vdc_lane.sv:591: 'confirmed_read[check_target]' inverted, in the logic of g_lane[1].u_lane.fail_page"
92,control,hung,test=repeats,"rtl/vdc_engine_accept.sv:345: g_engine[0].u_engine.u_accept.rst_n inverted in 'if (!rst_n) begin', in the logic of g_engine[0].u_engine.u_accept.patch_valid"
93,control,caught,test=lanes,"rtl/vdc_lane.sv:592: 'failures == 8'hFF' inverted, in the logic of g_lane[4].u_lane.failures"
94,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:450: the value after 'if (flag_ptr == 4'(i)) begin' stuck at 1 in 'if (flag_ptr == 4'(i)) begin', in the logic of g_engine[0].u_engine.u_chunk.head_ready"
95,control,caught,test=mixed,"rtl/vdc_engine_pack.sv:335: 'state == RAW_TAIL' stuck at 0, in the logic of g_engine[1].u_engine.u_pack.abandoned"
96,control,hung,test=repeats,"rtl/vdc_engine_lookup.sv:182: the value after 't1_valid <= t0_valid;' inverted, in the logic of g_engine[2].u_engine.u_lookup.t1_valid"
97,control,caught,test=limits,"rtl/vdc_engine_chunk.sv:101: 'open & !lost & !due & sendable' stuck at 1 in 'open & !lost & !due & sendable & head_first', in the logic of g_engine[1].u_engine.u_chunk.block"
98,control,survived,,"rtl/vdc_lane.sv:560: g_lane[7].u_lane.apply_cfg stuck at 1 as the condition of 'if (apply_cfg) begin', in the logic of g_lane[7].u_lane.targets"
99,control,caught,test=limits,"rtl/vdc_engine_accept.sv:295: 'total[12:6] < 7'd63' inverted, in the logic of g_engine[3].u_engine.u_accept.bound_ok"
100,control,caught,test=mixed,"rtl/vdc_lane.sv:601: g_lane[0].u_lane.u_cfg_sync.rst_n inverted in 'if (!rst_n) begin', in the logic of g_lane[7].u_lane.in_dump"
101,control,caught,test=repeats,"rtl/vdc_lane.sv:420: the value after 'S_DATA: begin' inverted in 'if (!core_rst_fch_n) begin', in the logic of g_lane[3].u_lane.record_done"
102,control,caught,test=repeats,rtl/vdc_engine_lookup.sv:231: g_engine[2].u_engine.u_lookup.drop stuck at 1
103,control,hung,test=repeats,"rtl/vdc_lane.sv:336: g_lane[7].u_lane.round_skip stuck at 1 as the condition of 'skip_target = 1'b1;', in the logic of g_lane[7].u_lane.state_next"
104,control,caught,test=mixed,"rtl/vdc_engine_accept.sv:167: g_engine[2].u_engine.hold stuck at 0 as the condition of 'if (advance) begin', in the logic of g_engine[2].u_engine.u_accept.b_literal"
105,control,hung,test=repeats,"rtl/vdc_regs.sv:503: u_regs.core_send stuck at 0 as the condition of 'cfg_core_tgl <= ~cfg_core_tgl;', in the logic of u_regs.cfg_core_tgl"
106,control,caught,test=mixed,rtl/vdc_dist.sv:184: u_dist.start_seen stuck at 0
107,control,caught,test=repeats,"rtl/vdc_ingress.sv:75: the value after 'if (!rst_n) begin' inverted, in the logic of u_ingress.held_valid"
108,control,caught,test=mixed,"rtl/vdc_lane.sv:606: g_lane[2].u_lane.finish_flush stuck at 1 in '!core_rst_fch_n || all_retired || finish_flush', in the logic of g_lane[2].u_lane.in_dump"
109,control,caught,test=repeats,"rtl/vdc_engine_pack.sv:252: '!pop' stuck at 1 in 'push & !pop', in the logic of g_engine[0].u_engine.u_pack.count_next"
