module vdc_bus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [2:0]   in_engine,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_engine,
  output logic [127:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // engine number and data need no reset because out_valid qualifies them
  always_ff @(posedge clk) begin
    out_engine <= in_engine;
    out_data   <= in_data;
  end

endmodule
