module sd_newton_combine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [45:0] sum_a,
  input  logic signed [45:0] sum_b,
  input  logic               load_haa,
  input  logic               load_hab,
  input  logic               load_hbb,
  input  logic               load_gradient,
  input  logic               load_power,
  input  logic               load_det,
  input  logic               load_nb,
  input  logic               load_scale,

  output logic signed [17:0] ga,
  output logic signed [17:0] gb,
  output logic signed [17:0] haa,
  output logic signed [17:0] hab,
  output logic signed [17:0] hbb,
  output logic signed [35:0] det,
  output logic [34:0]        na_magnitude,
  output logic               na_negative,
  output logic [34:0]        nb_magnitude,
  output logic               nb_negative,
  output logic [5:0]         shift_a,
  output logic [5:0]         shift_b,
  output logic [39:0]        power
);

  logic               load_hessian;
  logic signed [45:0] subtrahend;
  logic signed [45:0] difference;
  logic signed [45:0] difference_negated;
  logic [44:0]        difference_magnitude;
  logic [44:0]        sum_b_magnitude;

  logic               haa_clk;
  logic               hab_clk;
  logic               hbb_clk;
  logic               hessian_clk;
  logic               gradient_clk;
  logic               power_clk;
  logic               det_clk;
  logic               nb_clk;
  logic               scale_clk;

  logic signed [44:0] haa_full_q;
  logic signed [44:0] hab_full_q;
  logic signed [44:0] hbb_full_q;
  logic [43:0]        hessian_magnitude_q;
  logic signed [42:0] ga_full_q;
  logic signed [42:0] gb_full_q;
  logic [41:0]        gradient_magnitude_q;
  logic [39:0]        power_q;
  logic signed [35:0] det_q;
  logic [34:0]        na_magnitude_q;
  logic               na_negative_q;
  logic [34:0]        nb_magnitude_q;
  logic               nb_negative_q;
  logic [5:0]         gradient_length;
  logic [5:0]         hessian_length;
  logic [4:0]         gradient_shift;
  logic [4:0]         hessian_shift;
  logic signed [17:0] ga_q;
  logic signed [17:0] gb_q;
  logic signed [17:0] haa_q;
  logic signed [17:0] hab_q;
  logic signed [17:0] hbb_q;
  logic [5:0]         shift_a_q;
  logic [5:0]         shift_b_q;

  // Hessian terms subtract sum b from sum a; everything else passes sum a
  assign load_hessian = load_haa | load_hab | load_hbb;
  assign subtrahend = load_hessian ? sum_b : '0;
  assign difference = sum_a - subtrahend;
  assign difference_negated = subtrahend - sum_a;
  assign difference_magnitude = difference[45] ? 45'(difference_negated) : 45'(difference);
  assign sum_b_magnitude = sum_b[45] ? 45'(-sum_b) : 45'(sum_b);

  sd_clock_gate u_haa_gate (.clk(clk), .enable(load_haa), .test_enable(scan_en), .gated_clk(haa_clk));
  sd_clock_gate u_hab_gate (.clk(clk), .enable(load_hab), .test_enable(scan_en), .gated_clk(hab_clk));
  sd_clock_gate u_hbb_gate (.clk(clk), .enable(load_hbb), .test_enable(scan_en), .gated_clk(hbb_clk));
  sd_clock_gate u_hessian_gate (.clk(clk), .enable(load_hessian), .test_enable(scan_en), .gated_clk(hessian_clk));
  sd_clock_gate u_gradient_gate (.clk(clk), .enable(load_gradient), .test_enable(scan_en), .gated_clk(gradient_clk));
  sd_clock_gate u_power_gate (.clk(clk), .enable(load_power), .test_enable(scan_en), .gated_clk(power_clk));
  sd_clock_gate u_det_gate (.clk(clk), .enable(load_det), .test_enable(scan_en), .gated_clk(det_clk));
  sd_clock_gate u_nb_gate (.clk(clk), .enable(load_nb), .test_enable(scan_en), .gated_clk(nb_clk));
  sd_clock_gate u_scale_gate (.clk(clk), .enable(load_scale), .test_enable(scan_en), .gated_clk(scale_clk));

  // full-width Hessian and gradient
  always_ff @(posedge haa_clk or negedge rst_n) begin
    if (!rst_n) begin
      haa_full_q <= '0;
    end else begin
      haa_full_q <= 45'(difference);
    end
  end

  always_ff @(posedge hab_clk or negedge rst_n) begin
    if (!rst_n) begin
      hab_full_q <= '0;
    end else begin
      hab_full_q <= 45'(difference);
    end
  end

  always_ff @(posedge hbb_clk or negedge rst_n) begin
    if (!rst_n) begin
      hbb_full_q <= '0;
    end else begin
      hbb_full_q <= 45'(difference);
    end
  end

  // the OR of the magnitudes has the bit length of the largest one
  always_ff @(posedge hessian_clk or negedge rst_n) begin
    if (!rst_n) begin
      hessian_magnitude_q <= '0;
    end else if (load_haa) begin
      hessian_magnitude_q <= 44'(difference_magnitude);
    end else begin
      hessian_magnitude_q <= hessian_magnitude_q | 44'(difference_magnitude);
    end
  end

  always_ff @(posedge gradient_clk or negedge rst_n) begin
    if (!rst_n) begin
      ga_full_q <= '0;
      gb_full_q <= '0;
      gradient_magnitude_q <= '0;
    end else begin
      ga_full_q <= 43'(sum_a);
      gb_full_q <= 43'(sum_b);
      gradient_magnitude_q <= 42'(difference_magnitude) | 42'(sum_b_magnitude);
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
    end else begin
      power_q <= 40'(sum_a);
    end
  end

  // solve terms: det in sum a and Na in sum b, then Nb in sum a
  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_q <= '0;
      na_magnitude_q <= '0;
      na_negative_q <= 1'b0;
    end else begin
      det_q <= 36'(sum_a);
      na_magnitude_q <= 35'(sum_b_magnitude);
      na_negative_q <= sum_b[45];
    end
  end

  always_ff @(posedge nb_clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_magnitude_q <= '0;
      nb_negative_q <= 1'b0;
    end else begin
      nb_magnitude_q <= 35'(difference_magnitude);
      nb_negative_q <= sum_a[45];
    end
  end

  // scaling to 18 bits
  sd_newton_bitlen #(
    .WIDTH(42),
    .LENGTH_BITS(6)
  ) u_gradient_length (
    .value(gradient_magnitude_q),
    .length(gradient_length)
  );

  sd_newton_bitlen #(
    .WIDTH(44),
    .LENGTH_BITS(6)
  ) u_hessian_length (
    .value(hessian_magnitude_q),
    .length(hessian_length)
  );

  assign gradient_shift = gradient_length > 6'd17 ? 5'(gradient_length - 6'd17) : 5'd0;
  assign hessian_shift = hessian_length > 6'd17 ? 5'(hessian_length - 6'd17) : 5'd0;

  // Gradient and Hessian hold here until the next detection's first iteration; divider
  // alignment 15 + fg - fh (qa) and 21 + fg - fh (qb), offset by 13 to stay positive.
  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      ga_q <= '0;
      gb_q <= '0;
      haa_q <= '0;
      hab_q <= '0;
      hbb_q <= '0;
      shift_a_q <= '0;
      shift_b_q <= '0;
    end else begin
      ga_q <= 18'(ga_full_q >>> gradient_shift);
      gb_q <= 18'(gb_full_q >>> gradient_shift);
      haa_q <= 18'(haa_full_q >>> hessian_shift);
      hab_q <= 18'(hab_full_q >>> hessian_shift);
      hbb_q <= 18'(hbb_full_q >>> hessian_shift);
      shift_a_q <= 6'd28 + 6'(gradient_shift) - 6'(hessian_shift);
      shift_b_q <= 6'd34 + 6'(gradient_shift) - 6'(hessian_shift);
    end
  end

  assign ga = ga_q;
  assign gb = gb_q;
  assign haa = haa_q;
  assign hab = hab_q;
  assign hbb = hbb_q;
  assign det = det_q;
  assign na_magnitude = na_magnitude_q;
  assign na_negative = na_negative_q;
  assign nb_magnitude = nb_magnitude_q;
  assign nb_negative = nb_negative_q;
  assign shift_a = shift_a_q;
  assign shift_b = shift_b_q;
  assign power = power_q;

endmodule
