`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam int CLOCKS = 3;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int REPORTED = 4;

  // clocks by index: core_clk, fch_clk, mgmt_clk
  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;

  wire          mc_req_valid;
  wire [27:0]   mc_req_addr;
  wire          mc_rd_ready;
  wire [127:0]  fch_dq;
  wire [31:0]   fch_ctl;
  wire [7:0]    fch_fwd;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [CHAINS-1:0] scan_out;

  // resets are held off, because shifting bypasses the functional inputs of every scan flop
  vdc dut (
    .core_clk     (clocks[0]),
    .fch_clk      (clocks[1]),
    .mgmt_clk     (clocks[2]),
    .core_rst_n   (1'b1),
    .fch_rst_n    (1'b1),
    .mgmt_rst_n   (1'b1),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (1'b0),
    .mc_req_addr  (mc_req_addr),
    .mc_rd_valid  (1'b0),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (128'd0),
    .mc_rd_last   (1'b0),
    .fch_dq       (fch_dq),
    .fch_ctl      (fch_ctl),
    .fch_fwd      (fch_fwd),
    .fch_status   (64'd0),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_wr       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .pwr_fail_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int mismatches [CHAINS];
  int compared [CHAINS];
  int flops_wrong [CHAINS];

  task automatic flop_wrong(input int chain, input int position);
    flops_wrong[chain]++;
    if (flops_wrong[chain] <= REPORTED) begin
      $display("scan: chain %0d flop %0d does not hold its shifted bit", chain, position);
    end
  endtask

  // the chain list's order, flop by flop, once each chain is full
  `include "scan_flops.svh"

  // one clock at a time, so that a flop on a foreign clock breaks its chain
  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      flops_wrong[chain] = 0;
    end

    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_clock[chain] == clock) begin
            scan_in[chain] = pattern[chain][shift];
          end
        end
        #(SHIFT_PERIOD / 2);
        clocks[clock] = 1'b1;
        #(SHIFT_PERIOD / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_clock[chain] == clock && checked[chain][shift]) begin
            compared[chain]++;
            if (scan_out[chain] !== expected[chain][shift]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= REPORTED) begin
                $display("scan: chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                         scan_out[chain], expected[chain][shift]);
              end
            end
          end
        end
        #(SHIFT_PERIOD / 4);
        clocks[clock] = 1'b0;
      end
      check_flops(clock);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on clock %0d, %0d flops, %0d bits compared, %0d wrong, %0d flops wrong",
               chain, chain_clock[chain], chain_length[chain], compared[chain], mismatches[chain],
               flops_wrong[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0 || flops_wrong[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not flush", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
