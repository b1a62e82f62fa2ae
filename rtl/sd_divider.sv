module sd_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [34:0] high,
  input  logic [15:0] low,
  input  logic        overflow_in,
  input  logic [34:0] divisor,
  input  logic [36:0] divisor_3,
  output logic [15:0] quotient,
  output logic        overflow
);

  logic        gated_clk;
  logic [34:0] remainder_q;
  logic [15:0] low_q;
  logic [15:0] quotient_q;
  logic        overflow_q;
  logic        first_q;
  logic [36:0] partial;
  logic [37:0] less_1;
  logic [37:0] less_2;
  logic [37:0] less_3;
  logic [1:0]  digit;
  logic [36:0] remainder_d;

  // radix 4: two numerator bits join the remainder, and the largest multiple of the
  // divisor that fits is taken out
  assign partial = {remainder_q, low_q[15:14]};
  assign less_1 = {1'b0, partial} - {3'b000, divisor};
  assign less_2 = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign less_3 = {1'b0, partial} - {1'b0, divisor_3};

  always_comb begin
    if (!less_3[37]) begin
      digit = 2'd3;
      remainder_d = less_3[36:0];
    end else if (!less_2[37]) begin
      digit = 2'd2;
      remainder_d = less_2[36:0];
    end else if (!less_1[37]) begin
      digit = 2'd1;
      remainder_d = less_1[36:0];
    end else begin
      digit = 2'd0;
      remainder_d = partial;
    end
  end

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(load | step),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // A quotient of 2^16 or more shows as a starting remainder not below the divisor.
  // The digits are then meaningless and the overflow flag discards them.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      low_q <= '0;
      quotient_q <= '0;
      overflow_q <= 1'b0;
      first_q <= 1'b0;
    end else if (load) begin
      remainder_q <= high;
      low_q <= low;
      quotient_q <= '0;
      overflow_q <= overflow_in;
      first_q <= 1'b1;
    end else begin
      remainder_q <= 35'(remainder_d);
      low_q <= {low_q[13:0], 2'b00};
      quotient_q <= {quotient_q[13:0], digit};
      overflow_q <= overflow_q | (first_q && remainder_q >= divisor);
      first_q <= 1'b0;
    end
  end

  assign quotient = quotient_q;
  assign overflow = overflow_q;

endmodule
