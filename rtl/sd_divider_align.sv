module sd_divider_align (
  input  logic [34:0] magnitude,
  input  logic [5:0]  shift,
  output logic [34:0] high,
  output logic [15:0] low,
  output logic        overflow
);

  logic [93:0] shifted;

  // magnitude * 2^(shift - 13): bits 28:13 feed the quotient digits, bits 63:29 start the
  // remainder, and anything above bit 63 makes the quotient reach 2^16
  assign shifted = 94'(magnitude) << shift;
  assign low = shifted[28:13];
  assign high = shifted[63:29];
  assign overflow = |shifted[93:64];

endmodule
