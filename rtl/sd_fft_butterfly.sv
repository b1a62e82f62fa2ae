module sd_fft_butterfly
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  sample_t     a_operand,
  input  sample_t     b_operand,
  input  logic [4:0]  twiddle_index,
  input  logic        last_stage,
  output sample_t     a_result,
  output sample_t     b_result,
  output logic [31:0] a_power,
  output logic [31:0] b_power
);

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [17:0] negated_sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  sample_t            half;
  logic signed [16:0] half_quadrature_negated;
  logic signed [17:0] difference_down_i;
  logic signed [17:0] difference_down_q;
  logic signed [17:0] difference_up_i;
  logic signed [17:0] difference_up_q;
  sample_t            last_b;

  sample_t            half_q;
  sample_t            half_delay_q;
  logic               last_stage_q;
  logic               last_stage_delay_q;
  logic signed [16:0] x_q [4];
  logic signed [15:0] y_q [4];
  logic signed [31:0] product_q [4];
  sample_t            last_b_q;

  logic signed [32:0] rotated_i;
  logic signed [32:0] rotated_q;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  sample_t            b_next;
  sample_t            a_result_q;
  sample_t            b_result_q;
  logic [31:0]        a_power_q;
  logic [31:0]        b_power_q;

  // twiddle constants, round(32767 cos(2 pi t / 64)) and -round(32767 sin(2 pi t / 64))
  always_comb begin
    case (twiddle_index)
      5'd0:  begin twiddle_real = 16'sd32767;  twiddle_imag = 16'sd0;      end
      5'd1:  begin twiddle_real = 16'sd32609;  twiddle_imag = -16'sd3212;  end
      5'd2:  begin twiddle_real = 16'sd32137;  twiddle_imag = -16'sd6393;  end
      5'd3:  begin twiddle_real = 16'sd31356;  twiddle_imag = -16'sd9512;  end
      5'd4:  begin twiddle_real = 16'sd30273;  twiddle_imag = -16'sd12539; end
      5'd5:  begin twiddle_real = 16'sd28898;  twiddle_imag = -16'sd15446; end
      5'd6:  begin twiddle_real = 16'sd27245;  twiddle_imag = -16'sd18204; end
      5'd7:  begin twiddle_real = 16'sd25329;  twiddle_imag = -16'sd20787; end
      5'd8:  begin twiddle_real = 16'sd23170;  twiddle_imag = -16'sd23170; end
      5'd9:  begin twiddle_real = 16'sd20787;  twiddle_imag = -16'sd25329; end
      5'd10: begin twiddle_real = 16'sd18204;  twiddle_imag = -16'sd27245; end
      5'd11: begin twiddle_real = 16'sd15446;  twiddle_imag = -16'sd28898; end
      5'd12: begin twiddle_real = 16'sd12539;  twiddle_imag = -16'sd30273; end
      5'd13: begin twiddle_real = 16'sd9512;   twiddle_imag = -16'sd31356; end
      5'd14: begin twiddle_real = 16'sd6393;   twiddle_imag = -16'sd32137; end
      5'd15: begin twiddle_real = 16'sd3212;   twiddle_imag = -16'sd32609; end
      5'd16: begin twiddle_real = 16'sd0;      twiddle_imag = -16'sd32767; end
      5'd17: begin twiddle_real = -16'sd3212;  twiddle_imag = -16'sd32609; end
      5'd18: begin twiddle_real = -16'sd6393;  twiddle_imag = -16'sd32137; end
      5'd19: begin twiddle_real = -16'sd9512;  twiddle_imag = -16'sd31356; end
      5'd20: begin twiddle_real = -16'sd12539; twiddle_imag = -16'sd30273; end
      5'd21: begin twiddle_real = -16'sd15446; twiddle_imag = -16'sd28898; end
      5'd22: begin twiddle_real = -16'sd18204; twiddle_imag = -16'sd27245; end
      5'd23: begin twiddle_real = -16'sd20787; twiddle_imag = -16'sd25329; end
      5'd24: begin twiddle_real = -16'sd23170; twiddle_imag = -16'sd23170; end
      5'd25: begin twiddle_real = -16'sd25329; twiddle_imag = -16'sd20787; end
      5'd26: begin twiddle_real = -16'sd27245; twiddle_imag = -16'sd18204; end
      5'd27: begin twiddle_real = -16'sd28898; twiddle_imag = -16'sd15446; end
      5'd28: begin twiddle_real = -16'sd30273; twiddle_imag = -16'sd12539; end
      5'd29: begin twiddle_real = -16'sd31356; twiddle_imag = -16'sd9512;  end
      5'd30: begin twiddle_real = -16'sd32137; twiddle_imag = -16'sd6393;  end
      default: begin twiddle_real = -16'sd32609; twiddle_imag = -16'sd3212; end
    endcase
  end

  // sum and difference
  assign sum_i = 17'(a_operand.i) + 17'(b_operand.i);
  assign sum_q = 17'(a_operand.q) + 17'(b_operand.q);
  assign difference_i = 17'(a_operand.i) - 17'(b_operand.i);
  assign difference_q = 17'(a_operand.q) - 17'(b_operand.q);
  assign half.i = sum_i[16:1];
  assign half.q = sum_q[16:1];

  // -(sum >>> 1) = (~a + ~b + 3) >>> 1, without a second carry chain after the sum
  assign negated_sum_q = 18'(~a_operand.q) + 18'(~b_operand.q) + 18'sd3;
  assign half_quadrature_negated = negated_sum_q[17:1];

  // Last stage, t = 0: floor(d * 32767 / 2^16) is d >>> 1, (d - 2) >>> 1 or (d + 2) >>> 1 and never saturates.
  // All three are formed in parallel so that only one carry chain precedes the operand registers.
  assign difference_down_i = 18'(a_operand.i) - 18'(b_operand.i) - 18'sd2;
  assign difference_down_q = 18'(a_operand.q) - 18'(b_operand.q) - 18'sd2;
  assign difference_up_i = 18'(a_operand.i) - 18'(b_operand.i) + 18'sd2;
  assign difference_up_q = 18'(a_operand.q) - 18'(b_operand.q) + 18'sd2;

  function automatic logic signed [15:0] last_stage_scale(logic signed [16:0] difference,
                                                          logic signed [17:0] difference_down,
                                                          logic signed [17:0] difference_up,
                                                          logic positive);
    logic down;
    logic up;
    down = difference[0] ? !difference[16] && difference[15] : positive;
    up = difference[0] && difference[16] && !difference[15];
    if (down) begin
      return difference_down[16:1];
    end
    if (up) begin
      return difference_up[16:1];
    end
    return difference[16:1];
  endfunction

  // d > 0 from a comparison beside the subtraction rather than a zero test after it
  assign last_b.i = last_stage_scale(difference_i, difference_down_i, difference_up_i, a_operand.i > b_operand.i);
  assign last_b.q = last_stage_scale(difference_q, difference_down_q, difference_up_q, a_operand.q > b_operand.q);

  // multiplier operands: the twiddle rotation, or in the last stage the squares of both results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= '0;
      last_stage_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        x_q[k] <= '0;
        y_q[k] <= '0;
      end
    end else begin
      half_q <= half;
      last_stage_q <= last_stage;
      if (last_stage) begin
        x_q[0] <= 17'(half.i);
        y_q[0] <= half.i;
        x_q[1] <= half_quadrature_negated;
        y_q[1] <= half.q;
        x_q[2] <= 17'(last_b.i);
        y_q[2] <= last_b.i;
        x_q[3] <= 17'(last_b.q);
        y_q[3] <= last_b.q;
      end else begin
        x_q[0] <= difference_i;
        y_q[0] <= twiddle_real;
        x_q[1] <= difference_q;
        y_q[1] <= twiddle_imag;
        x_q[2] <= difference_i;
        y_q[2] <= twiddle_imag;
        x_q[3] <= difference_q;
        y_q[3] <= twiddle_real;
      end
    end
  end

  // products, 17 x 16 bits with registered inputs and outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_delay_q <= '0;
      last_stage_delay_q <= 1'b0;
      last_b_q <= '0;
      for (int k = 0; k < 4; k++) begin
        product_q[k] <= '0;
      end
    end else begin
      half_delay_q <= half_q;
      last_stage_delay_q <= last_stage_q;
      last_b_q.i <= y_q[2];
      last_b_q.q <= y_q[3];
      for (int k = 0; k < 4; k++) begin
        product_q[k] <= 32'(x_q[k] * y_q[k]);
      end
    end
  end

  // rotation sums, or the powers of both last-stage results
  assign rotated_i = 33'(product_q[0]) - 33'(product_q[1]);
  assign rotated_q = 33'(product_q[2]) + 33'(product_q[3]);
  assign shifted_i = rotated_i[31:16];
  assign shifted_q = rotated_q[31:16];

  // no rotation exceeds 23,202 (see sd_fft), so the specification's 16-bit clamp never acts
  always_comb begin
    b_next.i = shifted_i;
    b_next.q = shifted_q;
    if (last_stage_delay_q) begin
      b_next = last_b_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_result_q <= '0;
      b_result_q <= '0;
      a_power_q <= '0;
      b_power_q <= '0;
    end else begin
      a_result_q <= half_delay_q;
      b_result_q <= b_next;
      a_power_q <= rotated_i[31:0];
      b_power_q <= rotated_q[31:0];
    end
  end

  assign a_result = a_result_q;
  assign b_result = b_result_q;
  assign a_power = a_power_q;
  assign b_power = b_power_q;

endmodule
