`timescale 1ps/100fs

module xcheck_tb;

  localparam real CORE_PERIOD = 689.6;
  localparam real FCH_PERIOD = 1250.0;
  localparam real MGMT_PERIOD = 10000.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int ACK_CYCLES = 64;
  localparam int REPORTED = 8;
  localparam logic [31:0] ID_VALUE = 32'h5644_4301;

  // the sample grid is offset from every clock edge by a tenth of a picosecond
  localparam real SAMPLE_PERIOD = 50.0;
  localparam real SAMPLE_OFFSET = 12.1;

  logic core_clk = 1'b0;
  logic fch_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fch_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic          mc_req_ready = 1'b0;
  logic [127:0]  mc_rd_data = '0;
  logic [63:0]   fch_status = '0;
  logic          reg_req = 1'b0;
  logic          reg_wr = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;

  wire           mc_req_valid;
  wire [27:0]    mc_req_addr;
  wire           mc_rd_ready;
  wire [127:0]   fch_dq;
  wire [31:0]    fch_ctl;
  wire [7:0]     fch_fwd;
  wire           reg_ack;
  wire [31:0]    reg_rdata;
  wire [15:0]    scan_out;

  vdc dut (
    .core_clk     (core_clk),
    .fch_clk      (fch_clk),
    .mgmt_clk     (mgmt_clk),
    .core_rst_n   (core_rst_n),
    .fch_rst_n    (fch_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_rd_valid  (1'b0),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data),
    .mc_rd_last   (1'b0),
    .fch_dq       (fch_dq),
    .fch_ctl      (fch_ctl),
    .fch_fwd      (fch_fwd),
    .fch_status   (fch_status),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .pwr_fail_n   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // SRAM clock pins of the netlist, each with the reset after whose release it must be known
  `include "macro_clocks.svh"

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FCH_PERIOD / 2) fch_clk = ~fch_clk;
  always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

  // known but changing data on the inputs that no handshake guards
  always @(negedge core_clk) begin
    mc_req_ready <= $urandom_range(1);
    mc_rd_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  always @(negedge fch_clk) begin
    fch_status <= {$urandom, $urandom};
  end

  // resets from an unknown start, each for its minimum length
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fch_clk);
        @(negedge fch_clk) fch_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge mgmt_clk);
        @(negedge mgmt_clk) mgmt_rst_n = 1'b1;
      end
    join
  end

  // control outputs by domain, each checked from its own reset's release
  int unknowns = 0;
  int samples = 0;

  task automatic report(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORTED) begin
      $display("xcheck: %s is %b at %0.1f ps", name, value, $realtime);
    end
  endtask

  // the first unknown of every clock pin is printed, so that a faulty gate is named among many
  int clock_unknowns = 0;
  bit [MACRO_CLOCKS-1:0] clock_reported = '0;

  task automatic sample_macro_clocks();
    for (int index = 0; index < MACRO_CLOCKS; index++) begin
      if (macro_clock_released[index] === 1'b1 && $isunknown(macro_clock[index])) begin
        clock_unknowns++;
        if (!clock_reported[index]) begin
          clock_reported[index] = 1'b1;
          $display("xcheck: %s is %b at %0.1f ps", macro_clock_name[index], macro_clock[index], $realtime);
        end
      end
    end
  endtask

  initial begin
    #(SAMPLE_OFFSET);
    forever begin
      if (core_rst_n) begin
        if ($isunknown(mc_req_valid)) report("mc_req_valid", 32'(mc_req_valid));
        if ($isunknown(mc_rd_ready)) report("mc_rd_ready", 32'(mc_rd_ready));
      end
      if (fch_rst_n) begin
        if ($isunknown(fch_ctl)) report("fch_ctl", fch_ctl);
        if ($isunknown(fch_fwd)) report("fch_fwd", 32'(fch_fwd));
      end
      if (mgmt_rst_n) begin
        if ($isunknown(reg_ack)) report("reg_ack", 32'(reg_ack));
      end
      sample_macro_clocks();
      samples++;
      #(SAMPLE_PERIOD);
    end
  end

  // four-phase register accesses, so that reg_ack and the crossings to the core and lanes move
  int timeouts = 0;
  logic [31:0] id_read = 'x;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    int waited;
    @(negedge mgmt_clk);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_CYCLES) begin
      @(negedge mgmt_clk);
      waited++;
    end
    read = reg_rdata;
    if (reg_ack !== 1'b1) begin
      timeouts++;
      $display("xcheck: no reg_ack for address %h", address);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_CYCLES) begin
      @(negedge mgmt_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] read;

    wait (core_rst_n && fch_rst_n && mgmt_rst_n);
    repeat (4) @(posedge mgmt_clk);
    access(1'b0, 16'h000, 32'd0, id_read);
    access(1'b1, 16'h008, 32'd0, read);
    repeat (RUN_CYCLES / 2) @(posedge mgmt_clk);
    access(1'b0, 16'h008, 32'd0, read);
    $display("xcheck: COMMIT reads %h", read);
    repeat (RUN_CYCLES / 2) @(posedge mgmt_clk);

    $display("xcheck: %0d samples of mc_req_valid, mc_rd_ready, fch_ctl, fch_fwd and reg_ack and of %0d macro clock pins, %0d unknown values",
             samples, MACRO_CLOCKS, unknowns + clock_unknowns);
    if (id_read !== ID_VALUE) begin
      $display("xcheck: ID reads %h, expected %h", id_read, ID_VALUE);
    end
    if (clock_unknowns != 0) begin
      $display("xcheck: %0d of %0d macro clock pins unknown after reset", $countones(clock_reported), MACRO_CLOCKS);
    end
    if (unknowns != 0 || clock_unknowns != 0 || timeouts != 0 || id_read !== ID_VALUE) begin
      $display("XCHECK FAIL");
      $error("control outputs or macro clock pins unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
