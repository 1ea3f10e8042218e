`timescale 1ns/1ps

module macros_tb;

  localparam int CYCLES = 20000;

  int checks;
  int failures;
  bit ram_done;
  bit rf_done;
  bit mask_done;

  task automatic expect_word(string what, logic [63:0] seen, logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $error("%s: read %h, expected %h", what, seen, wanted);
    end
  endtask

  // single-port history bank

  logic        clk = 0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  vdc_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #2.5 clk = ~clk;

  logic [63:0] ram_ref [256];
  logic [63:0] ram_out;

  initial begin
    ce = 1;
    we = 1;
    for (int i = 0; i < 256; i++) begin
      addr = i[7:0];
      wdata = {$urandom, $urandom};
      ram_ref[i] = wdata;
      @(negedge clk);
    end
    ce = 1;
    we = 0;
    addr = 0;
    @(negedge clk);
    ram_out = rdata;
    repeat (CYCLES) begin
      ce = $urandom_range(0, 3) != 0;
      we = $urandom_range(0, 1);
      addr = $urandom;
      wdata = {$urandom, $urandom};
      // ones over zeros and back, to show that a write replaces the word
      if ($urandom_range(0, 7) == 0) begin
        wdata = ~ram_ref[addr];
      end
      @(negedge clk);
      if (ce && we) begin
        ram_ref[addr] = wdata;
      end else if (ce) begin
        ram_out = ram_ref[addr];
      end
      expect_word("ram", rdata, ram_out);
    end
    ram_done = 1;
  end

  // two-clock table bank, wrapper with the mask tied

  logic        wclk = 0;
  logic        rclk = 0;
  logic        rf_we;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_re;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;

  vdc_rf_128x64 u_rf (
    .wclk  (wclk),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .rclk  (rclk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  // periods of core_clk and fch_clk, offset so that no two edges meet
  always #0.3448 wclk = ~wclk;

  initial begin
    #0.103;
    forever #0.625 rclk = ~rclk;
  end

  logic [63:0] rf_ref [128];
  logic [63:0] rf_out;
  bit          rf_filled = 0;

  initial begin
    rf_we = 1;
    for (int i = 0; i < 128; i++) begin
      rf_waddr = i[6:0];
      rf_wdata = {$urandom, $urandom};
      rf_ref[i] = rf_wdata;
      @(negedge wclk);
    end
    rf_filled = 1;
    repeat (CYCLES) begin
      rf_we = $urandom_range(0, 1);
      rf_waddr = $urandom;
      rf_wdata = {$urandom, $urandom};
      if ($urandom_range(0, 7) == 0) begin
        rf_wdata = ~rf_ref[rf_waddr];
      end
      @(posedge wclk);
      if (rf_we) begin
        rf_ref[rf_waddr] = rf_wdata;
      end
      @(negedge wclk);
    end
  end

  initial begin
    rf_re = 0;
    rf_raddr = 0;
    wait (rf_filled);
    @(negedge rclk);
    rf_out = rf_rdata;
    repeat (CYCLES / 2) begin
      rf_re = $urandom_range(0, 1);
      rf_raddr = $urandom;
      @(posedge rclk);
      if (rf_re) begin
        rf_out = rf_ref[rf_raddr];
      end
      @(negedge rclk);
      expect_word("rf_128x64", rf_rdata, rf_out);
    end
    rf_done = 1;
  end

  // staging bank model itself, with random write masks

  logic        mask_clk = 0;
  logic        mask_we;
  logic [5:0]  mask_waddr;
  logic [63:0] mask_wdata;
  logic [63:0] mask_bits;
  logic        mask_re;
  logic [5:0]  mask_raddr;
  logic [63:0] mask_rdata;

  fakeregfile_64x64 u_staging (
    .wclk      (mask_clk),
    .wen_in    (mask_we),
    .waddr_in  (mask_waddr),
    .wdata_in  (mask_wdata),
    .wmask_in  (mask_bits),
    .rclk      (mask_clk),
    .ren_in    (mask_re),
    .raddr_in  (mask_raddr),
    .rdata_out (mask_rdata)
  );

  always #0.5 mask_clk = ~mask_clk;

  logic [63:0] mask_ref [64];
  logic [63:0] mask_out;

  initial begin
    mask_re = 0;
    mask_we = 1;
    mask_bits = '1;
    for (int i = 0; i < 64; i++) begin
      mask_waddr = i[5:0];
      mask_wdata = {$urandom, $urandom};
      mask_ref[i] = mask_wdata;
      @(negedge mask_clk);
    end
    mask_out = mask_rdata;
    repeat (CYCLES) begin
      mask_we = $urandom_range(0, 1);
      mask_waddr = $urandom;
      mask_wdata = {$urandom, $urandom};
      mask_bits = {$urandom, $urandom};
      mask_re = $urandom_range(0, 1);
      mask_raddr = $urandom;
      // a read of the row being written sees the old word
      if (mask_re) begin
        mask_out = mask_ref[mask_raddr];
      end
      if (mask_we) begin
        mask_ref[mask_waddr] = (mask_wdata & mask_bits) | (mask_ref[mask_waddr] & ~mask_bits);
      end
      @(negedge mask_clk);
      expect_word("rf_64x64 masked", mask_rdata, mask_out);
    end
    mask_done = 1;
  end

  initial begin
    wait (ram_done && rf_done && mask_done);
    $display("macros: %0d checks, %0d failures", checks, failures);
    if (failures != 0 || checks < 3 * CYCLES / 2) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
