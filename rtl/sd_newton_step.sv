module sd_newton_step (
  input  logic               singular,
  input  logic               doppler,
  input  logic [15:0]        quotient,
  input  logic               negative,
  output logic signed [17:0] step
);

  logic [31:0] product;
  logic [31:0] shifted;

  // q * 20861 with 20861 = 2^14 + 2^12 + 2^8 + 2^7 - 2^2 + 1
  assign product = (32'(quotient) << 14) + (32'(quotient) << 12) + (32'(quotient) << 8)
                   + (32'(quotient) << 7) - (32'(quotient) << 2) + 32'(quotient) - 32'(negative);

  // (-x) >>> s equals the complement of (x - 1) >>> s, so the sign is applied after the shift
  assign shifted = doppler ? $unsigned($signed(product) >>> 18) : $unsigned($signed(product) >>> 14);
  assign step = singular ? '0 : 18'(shifted ^ {32{negative}});

endmodule
