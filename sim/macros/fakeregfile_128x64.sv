module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  logic [63:0] merged;

  assign merged = (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

  // enables as selects, so that an unknown enable spoils the word in a four-state run
  always_ff @(posedge wclk) begin
    mem[waddr_in] <= wen_in ? merged : mem[waddr_in];
  end

  always_ff @(posedge rclk) begin
    rdata_out <= ren_in ? mem[raddr_in] : rdata_out;
  end

endmodule
