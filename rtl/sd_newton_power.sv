module sd_newton_power (
  input  logic [39:0] power,
  input  logic [1:0]  exponent_in,
  output logic [5:0]  exponent,
  output logic [5:0]  mantissa
);

  logic [5:0]  length;
  logic [46:0] aligned;

  sd_newton_bitlen #(
    .WIDTH(40),
    .LENGTH_BITS(6)
  ) u_length (
    .value(power),
    .length(length)
  );

  // the leading one moves to bit 46, and the six bits after it are the mantissa
  assign aligned = 47'(power) << (6'd47 - length);
  assign mantissa = aligned[45:40];
  assign exponent = power == '0 ? 6'd0 : length + {3'd0, exponent_in, 1'b0};

endmodule
