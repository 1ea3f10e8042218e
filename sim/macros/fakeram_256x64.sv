module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  logic write;
  logic read;

  assign write = ce_in & we_in;
  assign read  = ce_in & ~we_in;

  // enables as selects, so that an unknown enable spoils the word in a four-state run
  always_ff @(posedge clk) begin
    mem[addr_in] <= write ? wd_in : mem[addr_in];
    rd_out       <= read ? mem[addr_in] : rd_out;
  end

endmodule
