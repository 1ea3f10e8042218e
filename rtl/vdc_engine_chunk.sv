module vdc_engine_chunk #(
  parameter int ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic        head_ready,
  input  logic [63:0] head_data,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_void,
  output logic        pop,
  output logic        slot_req,
  input  logic        grant,
  output logic        wr_valid,
  output logic        wr_tag,
  output logic [63:0] wr_data,
  input  logic        lost,
  output logic        lost_pulse,
  output logic        busy
);

  // a chunk that fills slowly is closed 200 cycles after its grant, because its lane drains
  // its other slot of 32 words in 128 fch_clk cycles (232 core cycles) and must not run dry
  // while this one waits
  localparam int TIMEOUT = 200;

  logic        open;
  logic [4:0]  count;
  logic [7:0]  age;
  logic [7:0]  chunk_seq;
  logic        ending;
  logic [31:0] block;
  logic        raw;

  logic        sendable;
  logic        full;
  logic        due;
  logic        abandon;
  logic        close;
  logic        send;

  assign sendable = head_valid & head_ready;
  assign full     = count == 5'd31;
  assign slot_req = !open & sendable;

  // a chunk closes after the stream's trailer, when full, at the abandon mark, or at the
  // time-out, and a full chunk leaves the abandon mark to an empty chunk of its own
  assign due     = ending | full | (age == 8'(TIMEOUT));
  assign abandon = sendable & head_void & !full;
  assign close   = open & !lost & (due | abandon);
  assign send    = open & !lost & !close & sendable;
  assign pop     = send | (close & abandon);

  // a void word at the head closes the chunk whenever a word is written, so the data select
  // takes the void flag alone and leaves the handshake off the wide path
  assign wr_valid = close | send;
  assign wr_tag   = close;
  assign wr_data  = (due | head_void) ? {4'hA, 4'(ID), 3'b000, 1'b0, raw, abandon, ending, chunk_seq == 8'd0,
                                         3'b000, count, chunk_seq, block} : head_data;

  // a stream's chunks are numbered from 0, and a lost chunk takes its number even when it held
  // no word, so that every chunk lost leaves a gap in its stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      ending     <= 1'b0;
      chunk_seq  <= '0;
      lost_pulse <= 1'b0;
    end else begin
      lost_pulse <= lost;
      if (!open) begin
        if (grant) begin
          open <= 1'b1;
        end
      end else if (lost | close) begin
        open      <= 1'b0;
        ending    <= 1'b0;
        chunk_seq <= (ending | (close & abandon)) ? 8'd0 : chunk_seq + 8'd1;
      end else if (send & head_last) begin
        ending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      count <= '0;
      age   <= 8'd1;
    end else begin
      age <= age + 8'd1;
      if (send) begin
        count <= count + 5'd1;
      end
    end
  end

  // the header word names the stream's block and kind
  always_ff @(posedge clk) begin
    // a first word is never void, so this is send with the void flag left out
    if (open & !lost & !due & sendable & head_first) begin
      block <= head_data[63:32];
      raw   <= head_data[1];
    end
  end

  assign busy = open | head_valid;

endmodule
