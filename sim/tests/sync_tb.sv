`timescale 1ns/1ps

module sync_tb;

  localparam int CYCLES = 2000;

  logic clk = 0;

  always #5 clk = ~clk;

  int checks;
  int failures;

  task automatic expect_true(string what, bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s at %0t", what, $time);
    end
  endtask

  // data synchronizers, two and three stages

  logic       rst_n = 0;
  logic [2:0] d = 0;
  logic [2:0] q2;
  logic [2:0] q3;

  vdc_sync #(.WIDTH(3)) u_two (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q2)
  );

  vdc_sync #(.WIDTH(3), .STAGES(3)) u_three (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q3)
  );

  logic [2:0] history [$];
  bit         data_done;

  initial begin
    history = '{3'b0, 3'b0, 3'b0};
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (CYCLES) begin
      d = $urandom;
      @(posedge clk);
      if (rst_n) begin
        history.push_front(d);
      end else begin
        history = '{3'b0, 3'b0, 3'b0};
      end
      @(negedge clk);
      expect_true("two stages", q2 == history[1]);
      expect_true("three stages", q3 == history[2]);
      rst_n = $urandom_range(0, 31) != 0;
    end
    data_done = 1;
  end

  // reset synchronizer: assertion at once, release on the second edge

  logic arst_n = 0;
  logic rst_n_out;

  vdc_rst_sync u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .rst_n_out (rst_n_out)
  );

  int releases;
  bit reset_done;

  // both edges of arst_n fall half a nanosecond off the clock edges
  initial begin
    repeat (200) begin
      @(posedge clk);
      #($urandom_range(0, 8));
      #0.5;
      arst_n = 0;
      #0.1;
      expect_true("reset asserted without a clock edge", rst_n_out == 0);
      repeat ($urandom_range(0, 3)) @(posedge clk);
      #($urandom_range(0, 8));
      #0.5;
      arst_n = 1;
      @(posedge clk);
      #0.1;
      expect_true("reset held after the first edge", rst_n_out == 0);
      @(posedge clk);
      #0.1;
      expect_true("reset released on the second edge", rst_n_out == 1);
      releases++;
      repeat ($urandom_range(0, 4)) @(posedge clk);
    end
    reset_done = 1;
  end

  initial begin
    wait (data_done && reset_done);
    $display("sync: %0d checks, %0d failures, %0d reset releases", checks, failures, releases);
    if (failures != 0 || checks < 2 * CYCLES || releases == 0) begin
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
