module vdc_pwr_filter (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_fail_n,
  output logic fail
);

  logic       sample_n;
  logic [2:0] run;

  vdc_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_fail_n),
    .q     (sample_n)
  );

  // the level flips after eight samples in a row that differ from it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      run  <= '0;
    end else if (sample_n == fail) begin
      run <= run + 3'd1;
      if (run == 3'd7) begin
        fail <= !sample_n;
      end
    end else begin
      run <= '0;
    end
  end

endmodule
