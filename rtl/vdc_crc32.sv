module vdc_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  output logic [31:0]  crc_out
);

  // reflected ieee 802.3 polynomial, byte 0 of the beat first and each byte from its lsb
  localparam logic [31:0] POLY = 32'hEDB88320;

  // column k of the step is the register after 128 bits that start from the single bit k of
  // {data, crc}, so that each output bit is one balanced xor tree over its own inputs
  function automatic logic [159:0] column(int k);
    logic [159:0] source;
    logic [31:0]  state;
    logic [127:0] bits;
    source = 160'd1 << k;
    state  = source[31:0];
    bits   = source[159:32];
    for (int i = 0; i < 128; i++) begin
      state = (state >> 1) ^ ({32{state[0] ^ bits[i]}} & POLY);
    end
    return {128'd0, state};
  endfunction

  function automatic logic [31:0][159:0] rows();
    logic [31:0][159:0] taps;
    logic [159:0]       step;
    taps = '0;
    for (int k = 0; k < 160; k++) begin
      step = column(k);
      for (int j = 0; j < 32; j++) begin
        taps[j][k] = step[j];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][159:0] TAPS = rows();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^(TAPS[j] & {data, crc_in});
    end
  end

endmodule
