module vdc_rf_128x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic gated_wclk;
  logic gated_rclk;

  // the macro holds its contents and read data while an enable is low, so each clock runs only
  // with its enable; the test enables stay low because no scan flop lies behind the gates
  vdc_icg u_wclk_gate (
    .clk     (wclk),
    .en      (we),
    .test_en (1'b0),
    .gclk    (gated_wclk)
  );

  vdc_icg u_rclk_gate (
    .clk     (rclk),
    .en      (re),
    .test_en (1'b0),
    .gclk    (gated_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
