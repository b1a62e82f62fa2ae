module sd_newton_bitlen #(
  parameter int WIDTH = 8,
  parameter int LENGTH_BITS = 6
) (
  input  logic [WIDTH-1:0]       value,
  output logic [LENGTH_BITS-1:0] length
);

  logic [WIDTH-1:0] covered;
  logic [WIDTH-1:0] leading;

  // covered[i] is the OR of value[i] and every bit above it, built in log2(WIDTH) levels
  always_comb begin
    covered = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      covered = covered | (covered >> span);
    end
  end

  assign leading = covered & ~(covered >> 1);

  // the leading one at bit i gives length i + 1
  always_comb begin
    length = '0;
    for (int k = 0; k < LENGTH_BITS; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i + 1) >> k) & 1) begin
          length[k] = length[k] | leading[i];
        end
      end
    end
  end

endmodule
