module sd_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // static select: test_mode only changes with both clocks stopped
  sg13g2_mux2_2 u_cell (
    .A0(clk_functional),
    .A1(clk_test),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
