module vdc #(
  parameter int N_ENGINES = 6
) (
  input  logic          core_clk,
  input  logic          fch_clk,
  input  logic          mgmt_clk,
  input  logic          core_rst_n,
  input  logic          fch_rst_n,
  input  logic          mgmt_rst_n,

  // memory read port, west
  output logic          mc_req_valid,
  input  logic          mc_req_ready,
  output logic [27:0]   mc_req_addr,
  input  logic          mc_rd_valid,
  output logic          mc_rd_ready,
  input  logic [127:0]  mc_rd_data,
  input  logic          mc_rd_last,

  // flash lanes, east
  output logic [127:0]  fch_dq,
  output logic [31:0]   fch_ctl,
  output logic [7:0]    fch_fwd,
  input  logic [63:0]   fch_status,

  // register port, south
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_wr,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          pwr_fail_n,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
