module sd_newton_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [22:0] sum_0 [2],
  input  logic signed [25:0] sum_1a [2],
  input  logic signed [22:0] sum_1b [2],
  input  logic signed [30:0] sum_2aa [2],
  input  logic signed [27:0] sum_2ab [2],
  input  logic signed [23:0] sum_2bb [2],
  output logic [1:0]         exponent,
  output logic signed [19:0] s0 [2],
  output logic signed [21:0] s1a [2],
  output logic signed [21:0] s1b [2],
  output logic signed [21:0] s2aa [2],
  output logic signed [21:0] s2ab [2],
  output logic signed [21:0] s2bb [2]
);

  logic             gated_clk;
  logic [21:0]      magnitude [2];
  logic [4:0]       length;
  logic [1:0]       exponent_d;
  logic [1:0]       exponent_q;

  function automatic logic signed [21:0] saturate(input logic signed [30:0] value);
    if (value > 31'sd2097151) begin
      return 22'sh1fffff;
    end
    if (value < -31'sd2097152) begin
      return -22'sh200000;
    end
    return value[21:0];
  endfunction

  // block exponent from the larger component of S0
  for (genvar part = 0; part < 2; part++) begin : gen_magnitude
    assign magnitude[part] = sum_0[part][22] ? 22'(-sum_0[part]) : 22'(sum_0[part]);
  end

  sd_newton_bitlen #(
    .WIDTH(22),
    .LENGTH_BITS(5)
  ) u_length (
    .value(magnitude[0] | magnitude[1]),
    .length(length)
  );

  assign exponent_d = length > 5'd19 ? 2'(length - 5'd19) : 2'd0;

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_q <= '0;
    end else begin
      exponent_q <= exponent_d;
    end
  end

  assign exponent = exponent_q;

  // scaled sums, read by the multipliers while the accumulators hold
  for (genvar part = 0; part < 2; part++) begin : gen_scale
    assign s0[part] = 20'(sum_0[part] >>> exponent_q);
    assign s1a[part] = saturate(31'(sum_1a[part] >>> (exponent_q + 3'd4)));
    assign s1b[part] = saturate(31'(sum_1b[part] >>> exponent_q));
    assign s2aa[part] = saturate(sum_2aa[part] >>> (exponent_q + 4'd8));
    assign s2ab[part] = saturate(31'(sum_2ab[part] >>> (exponent_q + 3'd4)));
    assign s2bb[part] = saturate(31'(sum_2bb[part] >>> exponent_q));
  end

endmodule
