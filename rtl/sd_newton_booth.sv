module sd_newton_booth (
  input  logic signed [21:0] factor_a,
  input  logic signed [21:0] factor_b,
  output logic [45:0]        sum,
  output logic [45:0]        carry
);

  localparam int DIGITS = 11;
  localparam int ROWS = DIGITS + 1;

  // Each radix-4 row is a 24-bit two's complement value with its sign bit inverted, which adds
  // 2^23 to it. The last row takes those offsets back (-sum of 2^(23 + 2j) modulo 2^46) and adds
  // the +1 of every negated row, so that the two outputs add up to the product modulo 2^46.
  localparam logic [45:0] OFFSETS = 46'h3555_5580_0000;

  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    logic [45:0] bit_sum;
    logic [45:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [45:0] rows [ROWS];
  logic [45:0] level_1 [8];
  logic [45:0] level_2 [6];
  logic [45:0] level_3 [4];
  logic [45:0] level_4 [3];

  // rows of the radix-4 recoding
  always_comb begin
    logic [22:0] extended_b;
    logic [45:0] negatives;
    extended_b = {factor_b, 1'b0};
    negatives = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]  bits;
      logic        negative;
      logic [23:0] multiple;
      bits = extended_b[2 * digit +: 3];
      negative = bits[2];
      unique case (bits)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 24'(factor_a);
        3'b011, 3'b100: multiple = 24'(factor_a) <<< 1;
        default: multiple = '0;
      endcase
      multiple = multiple ^ {24{negative}};
      multiple[23] = ~multiple[23];
      rows[digit] = 46'(multiple) << (2 * digit);
      negatives[2 * digit] = negative;
    end
    rows[DIGITS] = OFFSETS | negatives;
  end

  // carry-save reduction, 12 rows to 2
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {level_1[2 * group + 1], level_1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1],
                                                              rows[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_2[2 * group + 1], level_2[2 * group]} = compress(level_1[3 * group], level_1[3 * group + 1],
                                                              level_1[3 * group + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int group = 0; group < 2; group++) begin
      {level_3[2 * group + 1], level_3[2 * group]} = compress(level_2[3 * group], level_2[3 * group + 1],
                                                              level_2[3 * group + 2]);
    end
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    {carry, sum} = compress(level_4[0], level_4[1], level_4[2]);
  end

endmodule
