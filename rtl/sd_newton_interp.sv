module sd_newton_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic [15:0]        weight,
  output logic signed [16:0] cosine_fine,
  output logic signed [16:0] sine_fine
);

  logic               gated_clk;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;
  logic signed [23:0] sine_low_q;
  logic signed [23:0] sine_high_q;
  logic signed [23:0] cosine_low_q;
  logic signed [23:0] cosine_high_q;
  logic signed [39:0] cosine_sum;
  logic signed [39:0] sine_sum;

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // half products on the low and high byte of the weight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_q <= '0;
      sine_q <= '0;
      sine_low_q <= '0;
      sine_high_q <= '0;
      cosine_low_q <= '0;
      cosine_high_q <= '0;
    end else begin
      cosine_q <= cosine;
      sine_q <= sine;
      sine_low_q <= sine * $signed({1'b0, weight[7:0]});
      sine_high_q <= sine * $signed({1'b0, weight[15:8]});
      cosine_low_q <= cosine * $signed({1'b0, weight[7:0]});
      cosine_high_q <= cosine * $signed({1'b0, weight[15:8]});
    end
  end

  // c - ((s w) >>> 23) is taken as (c 2^23 + 2^23 - 1 - s w) >>> 23, so that one adder rounds both terms
  assign cosine_sum = $signed({cosine_q, 23'h7fffff}) - (sine_high_q <<< 8) - sine_low_q;
  assign sine_sum = $signed({sine_q, 23'h000000}) + (cosine_high_q <<< 8) + cosine_low_q;

  assign cosine_fine = cosine_sum[39:23];
  assign sine_fine = sine_sum[39:23];

endmodule
