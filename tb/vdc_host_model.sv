module vdc_host_model (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_wr,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);
  import vdc_tb_pkg::*;

  localparam int ACK_CYCLES = 4;

  // accesses wait in order and one process performs them, so that callers stay small
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int ack_limit;
  } access_t;

  access_t waiting [$];
  logic [31:0] results [int];
  int issued = 0;
  int completed = 0;
  int accesses = 0;
  int longest_wait = 0;
  realtime last_ack_at = 0;
  bit busy = 0;

  initial begin
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // one four-phase access; ack_limit is the allowed wait in mgmt_clk cycles, beyond 4 only where the port withholds it
  initial begin
    forever begin
      access_t next;
      int waited;
      int falls;
      logic [31:0] held;
      wait (waiting.size() > 0);
      next = waiting.pop_front();
      busy = 1;
      waited = 0;
      falls = 0;
      @(negedge mgmt_clk);
      reg_wr = next.write;
      reg_addr = next.address;
      reg_wdata = next.data;
      reg_req = 1'b1;
      do begin
        @(negedge mgmt_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 200000);
      if (reg_ack !== 1'b1)
        fail($sformatf("no reg_ack for the access to 0x%03h", next.address));
      else if (waited > next.ack_limit)
        fail($sformatf("reg_ack for the access to 0x%03h came after %0d mgmt_clk cycles, at most %0d allowed", next.address,
                       waited, next.ack_limit));
      if (waited > longest_wait)
        longest_wait = waited;
      held = reg_rdata;
      last_ack_at = $realtime;
      reg_req = 1'b0;
      do begin
        @(negedge mgmt_clk);
        falls++;
        if (reg_ack === 1'b1 && !next.write && reg_rdata !== held)
          fail($sformatf("reg_rdata of 0x%03h moved while reg_ack was high", next.address));
      end while (reg_ack !== 1'b0 && falls < 200000);
      if (falls > ACK_CYCLES && mgmt_rst_n)
        fail($sformatf("reg_ack of 0x%03h fell %0d mgmt_clk cycles after reg_req", next.address, falls));
      results[completed] = held;
      accesses++;
      completed++;
      busy = waiting.size() > 0;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data,
                        input int ack_limit = ACK_CYCLES);
    int ticket = issued;
    issued++;
    busy = 1;
    waiting.push_back('{write, address, data, ack_limit});
    wait (completed > ticket);
    read_data = results[ticket];
    results.delete(ticket);
  endtask

  // the port acknowledges only a request, and never in reset. reg_ack has no defined level before the first mgmt
  // reset, as a gate-level run from a random start shows, so the check begins at that reset.
  bit reset_seen = 0;

  always @(negedge mgmt_rst_n)
    reset_seen = 1;

  always @(posedge reg_ack)
    if (!reg_req && mgmt_rst_n && reset_seen)
      fail("reg_ack rose with no reg_req");

  always @(negedge mgmt_rst_n) begin
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack not low at once in mgmt reset");
  end

  always @(posedge mgmt_clk)
    if (!mgmt_rst_n && reg_ack !== 1'b0)
      fail("reg_ack high in mgmt reset");

endmodule
