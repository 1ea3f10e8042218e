module vdc_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // the macro holds its contents and read data while ce is low, so its clock runs only with ce;
  // the test enable stays low because no scan flop lies behind the gate
  vdc_icg u_clk_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
