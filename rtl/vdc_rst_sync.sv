module vdc_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic [1:0] rst_stage;

  // the clear is asynchronous so that a domain resets without a running clock, and release is retimed by the two flops
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_stage <= '0;
    end else begin
      rst_stage <= {rst_stage[0], 1'b1};
    end
  end

  assign rst_n_out = rst_stage[1];

endmodule
