`timescale 1ns/1ps

module icg_tb;

  localparam int CYCLES = 5000;

  logic clk = 0;
  logic en = 0;
  logic test_en = 0;
  logic gclk;

  vdc_icg u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  int checks;
  int failures;

  task automatic expect_true(string what, bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s at %0t", what, $time);
    end
  endtask

  // the edge times are noted ahead of the edge, so that gclk's own events find them
  realtime rise_at;
  realtime fall_at;
  bit      expect_pulse;

  initial begin
    forever begin
      #5;
      rise_at = $realtime;
      expect_pulse = en | test_en;
      clk = 1;
      #5;
      fall_at = $realtime;
      clk = 0;
    end
  end

  // glitches: gclk moves only with clk, and pulses exactly when the enable was high at the edge

  int pulses;
  int wanted;

  always @(posedge gclk) begin
    pulses++;
    expect_true("gclk rose away from a clk edge", $realtime == rise_at);
  end

  always @(negedge gclk) begin
    expect_true("gclk fell away from a clk edge", $realtime == fall_at);
  end

  always @(posedge clk) begin
    wanted += expect_pulse;
  end

  // a flop on gclk fed from a flop on clk takes the old value, as the netlist would

  logic [15:0] count = 0;
  logic [15:0] taken = 0;
  logic [15:0] last_count;

  always @(posedge clk) begin
    count <= count + 1;
  end

  always @(posedge gclk) begin
    taken <= count;
  end

  always @(posedge gclk) begin
    last_count = count;
    #1;
    expect_true("flop on gclk took the new value", taken == last_count);
  end

  // enables move in both phases, away from the edges, the test enable now and then

  initial begin
    repeat (CYCLES) begin
      @(posedge clk);
      #($urandom_range(0, 3));
      #0.5;
      en = $urandom_range(0, 1);
      @(negedge clk);
      #($urandom_range(0, 3));
      #0.5;
      en = $urandom_range(0, 1);
      if ($urandom_range(0, 15) == 0) begin
        test_en = ~test_en;
      end
    end
    @(negedge clk);
    expect_true("pulse count matches the enable at each edge", pulses == wanted);
    $display("icg: %0d checks, %0d failures, %0d of %0d edges passed", checks, failures, pulses, wanted);
    if (failures != 0 || pulses < CYCLES / 8 || wanted == 0) begin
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
