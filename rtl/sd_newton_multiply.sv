module sd_newton_multiply
  import sd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               load,
  input  logic               select_rotation,
  input  logic               select_haa,
  input  logic               select_hab,
  input  logic               select_hbb,
  input  logic               select_gradient,
  input  logic               select_power,
  input  logic               select_det,
  input  logic               select_nb,

  input  sample_t            sample,
  input  logic signed [16:0] cosine_fine,
  input  logic signed [16:0] sine_fine,
  input  logic signed [19:0] s0 [2],
  input  logic signed [21:0] s1a [2],
  input  logic signed [21:0] s1b [2],
  input  logic signed [21:0] s2aa [2],
  input  logic signed [21:0] s2ab [2],
  input  logic signed [21:0] s2bb [2],
  input  logic signed [17:0] ga,
  input  logic signed [17:0] gb,
  input  logic signed [17:0] haa,
  input  logic signed [17:0] hab,
  input  logic signed [17:0] hbb,

  output logic signed [45:0] sum_a,
  output logic signed [45:0] sum_b
);

  localparam int PRODUCTS = 4;

  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               product_load_q;
  logic               sum_load_q;
  logic signed [21:0] factor_a [PRODUCTS];
  logic signed [21:0] factor_b [PRODUCTS];
  logic signed [21:0] factor_a_q [PRODUCTS];
  logic signed [21:0] factor_b_q [PRODUCTS];
  logic               negate_a;
  logic               negate_b;
  logic               negate_a_q;
  logic               negate_b_q;
  logic               negate_a_product_q;
  logic               negate_b_product_q;
  logic [45:0]        partial_sum [PRODUCTS];
  logic [45:0]        partial_carry [PRODUCTS];
  logic [45:0]        sum_q [PRODUCTS];
  logic [45:0]        carry_q [PRODUCTS];
  logic [45:0]        mask_a;
  logic [45:0]        mask_b;
  logic signed [45:0] sum_a_d;
  logic signed [45:0] sum_b_d;
  logic signed [45:0] sum_a_q;
  logic signed [45:0] sum_b_q;

  // operand selection: slots 0 and 1 add into sum a, slots 2 and 3 into sum b
  always_comb begin
    for (int slot = 0; slot < PRODUCTS; slot++) begin
      factor_a[slot] = '0;
      factor_b[slot] = '0;
    end
    unique case (1'b1)
      select_rotation: begin
        factor_a[0] = 22'(sample.i);
        factor_b[0] = 22'(cosine_fine);
        factor_a[1] = 22'(sample.q);
        factor_b[1] = 22'(sine_fine);
        factor_a[2] = 22'(sample.q);
        factor_b[2] = 22'(cosine_fine);
        factor_a[3] = 22'(sample.i);
        factor_b[3] = 22'(sine_fine);
      end
      select_haa: begin
        factor_a[0] = s1a[0];
        factor_b[0] = s1a[0];
        factor_a[1] = s1a[1];
        factor_b[1] = s1a[1];
        factor_a[2] = 22'(s0[0]);
        factor_b[2] = s2aa[0];
        factor_a[3] = 22'(s0[1]);
        factor_b[3] = s2aa[1];
      end
      select_hab: begin
        factor_a[0] = s1a[0];
        factor_b[0] = s1b[0];
        factor_a[1] = s1a[1];
        factor_b[1] = s1b[1];
        factor_a[2] = 22'(s0[0]);
        factor_b[2] = s2ab[0];
        factor_a[3] = 22'(s0[1]);
        factor_b[3] = s2ab[1];
      end
      select_hbb: begin
        factor_a[0] = s1b[0];
        factor_b[0] = s1b[0];
        factor_a[1] = s1b[1];
        factor_b[1] = s1b[1];
        factor_a[2] = 22'(s0[0]);
        factor_b[2] = s2bb[0];
        factor_a[3] = 22'(s0[1]);
        factor_b[3] = s2bb[1];
      end
      select_gradient: begin
        factor_a[0] = 22'(s0[0]);
        factor_b[0] = s1a[1];
        factor_a[1] = 22'(s0[1]);
        factor_b[1] = s1a[0];
        factor_a[2] = 22'(s0[0]);
        factor_b[2] = s1b[1];
        factor_a[3] = 22'(s0[1]);
        factor_b[3] = s1b[0];
      end
      select_power: begin
        factor_a[0] = 22'(s0[0]);
        factor_b[0] = 22'(s0[0]);
        factor_a[1] = 22'(s0[1]);
        factor_b[1] = 22'(s0[1]);
      end
      select_det: begin
        factor_a[0] = 22'(haa);
        factor_b[0] = 22'(hbb);
        factor_a[1] = 22'(hab);
        factor_b[1] = 22'(hab);
        factor_a[2] = 22'(hab);
        factor_b[2] = 22'(gb);
        factor_a[3] = 22'(hbb);
        factor_b[3] = 22'(ga);
      end
      select_nb: begin
        factor_a[0] = 22'(hab);
        factor_b[0] = 22'(ga);
        factor_a[1] = 22'(haa);
        factor_b[1] = 22'(gb);
      end
      default: begin
      end
    endcase
  end

  assign negate_a = select_gradient | select_det | select_nb;
  assign negate_b = select_rotation | select_gradient | select_det;

  sd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < PRODUCTS; slot++) begin
        factor_a_q[slot] <= '0;
        factor_b_q[slot] <= '0;
      end
      negate_a_q <= 1'b0;
      negate_b_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < PRODUCTS; slot++) begin
        factor_a_q[slot] <= factor_a[slot];
        factor_b_q[slot] <= factor_b[slot];
      end
      negate_a_q <= negate_a;
      negate_b_q <= negate_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_load_q <= 1'b0;
      sum_load_q <= 1'b0;
    end else begin
      product_load_q <= load;
      sum_load_q <= product_load_q;
    end
  end

  // products in carry-save form; the sums stage does the carry propagation
  for (genvar slot = 0; slot < PRODUCTS; slot++) begin : gen_product
    sd_newton_booth u_booth (
      .factor_a(factor_a_q[slot]),
      .factor_b(factor_b_q[slot]),
      .sum(partial_sum[slot]),
      .carry(partial_carry[slot])
    );
  end

  sd_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load_q),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < PRODUCTS; slot++) begin
        sum_q[slot] <= '0;
        carry_q[slot] <= '0;
      end
      negate_a_product_q <= 1'b0;
      negate_b_product_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < PRODUCTS; slot++) begin
        sum_q[slot] <= partial_sum[slot];
        carry_q[slot] <= partial_carry[slot];
      end
      negate_a_product_q <= negate_a_q;
      negate_b_product_q <= negate_b_q;
    end
  end

  // pairs of products, the second one negated by inverting both carry-save rows and adding 2
  assign mask_a = {46{negate_a_product_q}};
  assign mask_b = {46{negate_b_product_q}};
  assign sum_a_d = $signed(sum_q[0] + carry_q[0] + (sum_q[1] ^ mask_a) + (carry_q[1] ^ mask_a)
                           + {44'd0, negate_a_product_q, 1'b0});
  assign sum_b_d = $signed(sum_q[2] + carry_q[2] + (sum_q[3] ^ mask_b) + (carry_q[3] ^ mask_b)
                           + {44'd0, negate_b_product_q, 1'b0});

  sd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_load_q),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a_q <= '0;
      sum_b_q <= '0;
    end else begin
      sum_a_q <= sum_a_d;
      sum_b_q <= sum_b_d;
    end
  end

  assign sum_a = sum_a_q;
  assign sum_b = sum_b_q;

endmodule
