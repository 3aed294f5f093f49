// GSE CRC-32 step over the first one to eight bytes of a 64-bit word.
module gd_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  bytes,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // CONSTANT TABLES
  function automatic logic [31:0] power_remainder(int power);
    logic [31:0] remainder;
    remainder = 32'd1;
    for (int step = 0; step < power; step++) begin
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
    end
    return remainder;
  endfunction

  function automatic logic [95:0] feed_mask(logic [4:0] position);
    logic [95:0] mask;
    logic [31:0] remainder;
    for (int power = 0; power < 96; power++) begin
      remainder = power_remainder(power);
      mask[power] = remainder[position];
    end
    return mask;
  endfunction

  // DIVIDEND
  // The register after k bytes is (crc_in * x^8k + message * x^32) mod P, so both
  // terms are placed in one 96-bit dividend and reduced by a fixed XOR network.
  logic [3:0]  count;
  logic [95:0] dividend;

  always_comb begin
    count = (bytes > 4'd8) ? 4'd8 : bytes;
    dividend = ({64'd0, crc_in} << (8 * count)) ^ ({32'd0, data >> (64 - 8 * count)} << 32);
  end

  // REDUCTION
  for (genvar position = 0; position < 32; position++) begin : g_remainder
    localparam logic [95:0] MASK = feed_mask(position);
    assign crc_out[position] = ^(dividend & MASK);
  end

endmodule
