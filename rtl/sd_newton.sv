module sd_newton
  import sd_pkg::*;
#(
  parameter int ROT_LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   scan_en,

  input  logic                   peak_valid,
  input  logic [5:0]             peak_bin,
  input  logic                   peak_entry,
  output logic                   peak_ready,

  output logic                   refine_entry,
  output logic [4:0]             refine_index [ROT_LANES],
  input  sample_t                refine_sample [ROT_LANES],
  input  tag_t                   tag [2],
  output logic                   refine_release,

  output logic                   a_request,
  output logic [PHASE_BITS-1:0]  a_phase,
  input  logic signed [15:0]     a_cos,
  input  logic signed [15:0]     a_sin,
  output logic                   b_request,
  output logic [PHASE_BITS-1:0]  b_phase,
  input  logic signed [15:0]     b_cos,
  input  logic signed [15:0]     b_sin,

  output logic                   result_valid,
  output result_t                result,
  input  logic                   result_ready,

  output logic                   singular_event,
  output logic [7:0]             iteration_cycles,
  output logic                   iteration_event
);

  // iteration schedule in cycles from its start: element requests, table data (+3), rotation
  // operands and sample read (+4), carry-save products (+5), rotated sums (+6), accumulation (+7)
  localparam int ELEMENT_CYCLES = ELEMENTS / ROT_LANES;
  localparam int READ_FIRST = 5;
  localparam int READ_LAST = ELEMENT_CYCLES + 4;
  localparam int ACCUMULATE_FIRST = 8;
  localparam int ACCUMULATE_LAST = ELEMENT_CYCLES + 7;
  localparam int EXPONENT_CYCLE = ELEMENT_CYCLES + 8;
  localparam int HAA_CYCLE = ELEMENT_CYCLES + 9;
  localparam int HAB_CYCLE = ELEMENT_CYCLES + 10;
  localparam int HBB_CYCLE = ELEMENT_CYCLES + 11;
  localparam int GRADIENT_CYCLE = ELEMENT_CYCLES + 12;
  localparam int POWER_CYCLE = ELEMENT_CYCLES + 13;
  localparam int SCALE_CYCLE = ELEMENT_CYCLES + 16;
  localparam int DET_CYCLE = ELEMENT_CYCLES + 17;
  localparam int NB_CYCLE = ELEMENT_CYCLES + 18;
  localparam int COMBINE_DELAY = 3;
  localparam int ALIGN_A_CYCLE = NB_CYCLE + COMBINE_DELAY;
  localparam int ALIGN_B_CYCLE = ALIGN_A_CYCLE + 1;
  localparam int DIVIDE_STEPS = 8;
  localparam int STEP_U_CYCLE = ALIGN_A_CYCLE + DIVIDE_STEPS + 1;
  localparam int STEP_D_CYCLE = ALIGN_B_CYCLE + DIVIDE_STEPS + 1;
  localparam int UPDATE_CYCLE = STEP_D_CYCLE + 1;
  localparam int LAST_ITERATION = 3;

  // control
  logic                     take;
  logic                     busy_q;
  logic                     finish_q;
  logic                     result_valid_q;
  logic [6:0]               cycle_q;
  logic [6:0]               cycle_next;
  logic                     busy_next;
  logic                     request_q;
  logic                     weight_enable_q;
  logic                     interp_enable_q;
  logic                     rotation_q;
  logic                     accumulate_q;
  logic                     accumulate_first_q;
  logic                     exponent_load_q;
  logic                     select_haa_q;
  logic                     select_hab_q;
  logic                     select_hbb_q;
  logic                     select_gradient_q;
  logic                     select_power_q;
  logic                     select_det_q;
  logic                     select_nb_q;
  logic                     load_haa_q;
  logic                     load_hab_q;
  logic                     load_hbb_q;
  logic                     load_gradient_q;
  logic                     load_power_q;
  logic                     load_det_q;
  logic                     load_nb_q;
  logic                     load_scale_q;
  logic                     align_a_q;
  logic                     align_b_q;
  logic                     divide_a_q;
  logic                     divide_b_q;
  logic                     load_step_u_q;
  logic                     load_step_d_q;
  logic                     update_q;
  logic                     release_read_q;
  logic                     block_end_q;
  logic [4:0]               read_element_q;
  logic [1:0]               accumulate_block_q;
  logic [1:0]               iteration_q;
  logic                     singular_q;
  logic                     last_iteration;
  logic                     singular_now;

  // detection and estimate
  logic                     take_clk;
  logic                     entry_q;
  tag_t                     tag_q;
  logic [AZIMUTH_BITS-1:0]  estimate_u;
  logic signed [15:0]       estimate_d;

  // element phases
  logic                     phase_clk;
  logic                     weight_clk;
  logic [AZIMUTH_BITS-1:0]  phase_u_step;
  logic [AZIMUTH_BITS-1:0]  phase_d_step;
  logic [AZIMUTH_BITS-1:0]  phase_q [ROT_LANES];
  logic [7:0]               fraction_q [ROT_LANES];
  logic [7:0]               fraction_delay_q [ROT_LANES];
  logic [15:0]              weight_q [ROT_LANES];
  logic signed [15:0]       table_cos [ROT_LANES];
  logic signed [15:0]       table_sin [ROT_LANES];
  logic signed [16:0]       cosine_fine [ROT_LANES];
  logic signed [16:0]       sine_fine [ROT_LANES];

  // shared multipliers and sums
  logic                     multiply_load;
  logic signed [45:0]       sum_a [ROT_LANES];
  logic signed [45:0]       sum_b [ROT_LANES];
  logic signed [17:0]       rotated_even [2];
  logic signed [17:0]       rotated_odd [2];
  logic signed [22:0]       sum_0 [2];
  logic signed [25:0]       sum_1a [2];
  logic signed [22:0]       sum_1b [2];
  logic signed [30:0]       sum_2aa [2];
  logic signed [27:0]       sum_2ab [2];
  logic signed [23:0]       sum_2bb [2];
  logic [1:0]               block_exponent;
  logic signed [19:0]       s0 [2];
  logic signed [21:0]       s1a [2];
  logic signed [21:0]       s1b [2];
  logic signed [21:0]       s2aa [2];
  logic signed [21:0]       s2ab [2];
  logic signed [21:0]       s2bb [2];

  // gradient, Hessian and solve
  logic signed [17:0]       ga;
  logic signed [17:0]       gb;
  logic signed [17:0]       haa;
  logic signed [17:0]       hab;
  logic signed [17:0]       hbb;
  logic signed [35:0]       det;
  logic                     det_nonpositive;
  logic [34:0]              na_magnitude;
  logic                     na_negative;
  logic [34:0]              nb_magnitude;
  logic                     nb_negative;
  logic [5:0]               shift_a;
  logic [5:0]               shift_b;
  logic [39:0]              power;

  // divider
  logic                     divisor_clk;
  logic [36:0]              divisor_3_q;
  logic [34:0]              aligned_high;
  logic [15:0]              aligned_low;
  logic                     aligned_overflow;
  logic [15:0]              qa_magnitude;
  logic [15:0]              qb_magnitude;
  logic                     qa_overflow;
  logic                     qb_overflow;

  // step and result
  logic                     step_u_clk;
  logic                     step_d_clk;
  logic                     result_clk;
  logic signed [17:0]       step;
  logic signed [17:0]       step_u_q;
  logic signed [13:0]       step_d_q;
  logic [5:0]               power_exponent;
  logic [5:0]               power_mantissa;
  result_t                  result_q;

  // control: one detection at a time, from the peak to the result
  assign peak_ready = !busy_q && !finish_q && !result_valid_q;
  assign take = peak_valid && peak_ready;
  assign det_nonpositive = det[35] || det == '0;
  assign singular_now = det_nonpositive || !haa[17] || qa_overflow || qb_overflow;
  assign last_iteration = iteration_q == 2'(LAST_ITERATION) || singular_q;

  always_comb begin
    busy_next = busy_q;
    cycle_next = cycle_q;
    if (clear) begin
      busy_next = 1'b0;
      cycle_next = '0;
    end else if (take) begin
      busy_next = 1'b1;
      cycle_next = 7'd1;
    end else if (update_q) begin
      cycle_next = '0;
      busy_next = !last_iteration;
    end else if (busy_q) begin
      cycle_next = cycle_q + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      finish_q <= 1'b0;
      result_valid_q <= 1'b0;
      cycle_q <= '0;
      iteration_q <= '0;
      singular_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      cycle_q <= cycle_next;
      finish_q <= !clear && update_q && last_iteration;
      if (clear) begin
        iteration_q <= '0;
        singular_q <= 1'b0;
      end else if (take) begin
        iteration_q <= 2'd1;
        singular_q <= 1'b0;
      end else if (update_q && !last_iteration) begin
        iteration_q <= iteration_q + 2'd1;
      end else if (load_step_d_q) begin
        singular_q <= singular_now;
      end
      if (clear) begin
        result_valid_q <= 1'b0;
      end else if (finish_q) begin
        result_valid_q <= 1'b1;
      end else if (result_ready) begin
        result_valid_q <= 1'b0;
      end
    end
  end

  // schedule strobes, decoded one cycle ahead so that wide selections start from a flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      weight_enable_q <= 1'b0;
      interp_enable_q <= 1'b0;
      rotation_q <= 1'b0;
      accumulate_q <= 1'b0;
      accumulate_first_q <= 1'b0;
      exponent_load_q <= 1'b0;
      select_haa_q <= 1'b0;
      select_hab_q <= 1'b0;
      select_hbb_q <= 1'b0;
      select_gradient_q <= 1'b0;
      select_power_q <= 1'b0;
      select_det_q <= 1'b0;
      select_nb_q <= 1'b0;
      load_haa_q <= 1'b0;
      load_hab_q <= 1'b0;
      load_hbb_q <= 1'b0;
      load_gradient_q <= 1'b0;
      load_power_q <= 1'b0;
      load_det_q <= 1'b0;
      load_nb_q <= 1'b0;
      load_scale_q <= 1'b0;
      align_a_q <= 1'b0;
      align_b_q <= 1'b0;
      divide_a_q <= 1'b0;
      divide_b_q <= 1'b0;
      load_step_u_q <= 1'b0;
      load_step_d_q <= 1'b0;
      update_q <= 1'b0;
      release_read_q <= 1'b0;
      block_end_q <= 1'b0;
      read_element_q <= '0;
      accumulate_block_q <= '0;
    end else begin
      request_q <= busy_next && cycle_next != '0 && cycle_next <= 7'(ELEMENT_CYCLES);
      weight_enable_q <= busy_next && cycle_next != '0 && cycle_next <= 7'(ELEMENT_CYCLES + 2);
      interp_enable_q <= busy_next && cycle_next >= 7'd4 && cycle_next <= 7'(ELEMENT_CYCLES + 3);
      rotation_q <= busy_next && cycle_next >= 7'(READ_FIRST) && cycle_next <= 7'(READ_LAST);
      accumulate_q <= busy_next && cycle_next >= 7'(ACCUMULATE_FIRST) && cycle_next <= 7'(ACCUMULATE_LAST);
      accumulate_first_q <= busy_next && cycle_next == 7'(ACCUMULATE_FIRST);
      exponent_load_q <= busy_next && cycle_next == 7'(EXPONENT_CYCLE);
      select_haa_q <= busy_next && cycle_next == 7'(HAA_CYCLE);
      select_hab_q <= busy_next && cycle_next == 7'(HAB_CYCLE);
      select_hbb_q <= busy_next && cycle_next == 7'(HBB_CYCLE);
      select_gradient_q <= busy_next && cycle_next == 7'(GRADIENT_CYCLE);
      select_power_q <= busy_next && cycle_next == 7'(POWER_CYCLE);
      select_det_q <= busy_next && cycle_next == 7'(DET_CYCLE);
      select_nb_q <= busy_next && cycle_next == 7'(NB_CYCLE);
      load_haa_q <= busy_next && cycle_next == 7'(HAA_CYCLE + COMBINE_DELAY);
      load_hab_q <= busy_next && cycle_next == 7'(HAB_CYCLE + COMBINE_DELAY);
      load_hbb_q <= busy_next && cycle_next == 7'(HBB_CYCLE + COMBINE_DELAY);
      load_gradient_q <= busy_next && cycle_next == 7'(GRADIENT_CYCLE + COMBINE_DELAY);
      load_power_q <= busy_next && cycle_next == 7'(POWER_CYCLE + COMBINE_DELAY);
      load_det_q <= busy_next && cycle_next == 7'(DET_CYCLE + COMBINE_DELAY);
      load_nb_q <= busy_next && cycle_next == 7'(NB_CYCLE + COMBINE_DELAY);
      load_scale_q <= busy_next && cycle_next == 7'(SCALE_CYCLE);
      align_a_q <= busy_next && cycle_next == 7'(ALIGN_A_CYCLE);
      align_b_q <= busy_next && cycle_next == 7'(ALIGN_B_CYCLE);
      divide_a_q <= busy_next && cycle_next > 7'(ALIGN_A_CYCLE) && cycle_next <= 7'(ALIGN_A_CYCLE + DIVIDE_STEPS);
      divide_b_q <= busy_next && cycle_next > 7'(ALIGN_B_CYCLE) && cycle_next <= 7'(ALIGN_B_CYCLE + DIVIDE_STEPS);
      load_step_u_q <= busy_next && cycle_next == 7'(STEP_U_CYCLE);
      load_step_d_q <= busy_next && cycle_next == 7'(STEP_D_CYCLE);
      update_q <= busy_next && cycle_next == 7'(UPDATE_CYCLE);
      release_read_q <= busy_next && cycle_next == 7'(READ_LAST)
                        && iteration_q == 2'(LAST_ITERATION);
      block_end_q <= 3'(7'd32 - 7'(ROT_LANES) * cycle_next) == 3'd0;
      read_element_q <= 5'(7'd32 - 7'(ROT_LANES) * (cycle_next - 7'd4));
      accumulate_block_q <= 2'((7'd32 - 7'(ROT_LANES) * (cycle_next - 7'd7)) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      assert (cycle_q < 7'(ITERATION_BOUND));
    end
  end

  sd_clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= 1'b0;
      tag_q <= '0;
    end else begin
      entry_q <= peak_entry;
      tag_q <= tag[peak_entry];
    end
  end

  // estimate registers, fed directly by the step registers
  sd_newton_estimate u_estimate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(take),
    .peak_bin(peak_bin),
    .update(update_q),
    .step_u(step_u_q),
    .step_d(step_d_q),
    .u(estimate_u),
    .d(estimate_d)
  );

  // element phases, P_n = U n + 4 D m, stepped down from n = 31
  assign phase_u_step = estimate_u << (ROT_LANES - 1);
  assign phase_d_step = AZIMUTH_BITS'(estimate_d) << 2;

  sd_clock_gate u_phase_gate (
    .clk(clk),
    .enable(take | (busy_q && cycle_q <= 7'(ELEMENT_CYCLES))),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  for (genvar lane = 0; lane < ROT_LANES; lane++) begin : gen_phase
    // lane 0 takes the even elements when there are two lanes
    localparam int FIRST_ELEMENT = ELEMENTS - ROT_LANES + lane;

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q[lane] <= '0;
      end else if (take) begin
        phase_q[lane] <= {6'(peak_bin * 6'(FIRST_ELEMENT)), 16'd0};
      end else if (cycle_q == '0) begin
        phase_q[lane] <= (estimate_u << 5) - AZIMUTH_BITS'(estimate_u * (ELEMENTS - FIRST_ELEMENT))
                         + (AZIMUTH_BITS'(estimate_d) << 3) + (AZIMUTH_BITS'(estimate_d) << 2);
      end else if (block_end_q) begin
        phase_q[lane] <= phase_q[lane] - phase_u_step - phase_d_step;
      end else begin
        phase_q[lane] <= phase_q[lane] - phase_u_step;
      end
    end
  end

  sd_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_enable_q),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  // weight 201 f of the fraction, aligned with the table data three cycles after the request
  for (genvar lane = 0; lane < ROT_LANES; lane++) begin : gen_weight
    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction_q[lane] <= '0;
        fraction_delay_q[lane] <= '0;
        weight_q[lane] <= '0;
      end else begin
        fraction_q[lane] <= phase_q[lane][11:4];
        fraction_delay_q[lane] <= fraction_q[lane];
        weight_q[lane] <= (16'(fraction_delay_q[lane]) << 7) + (16'(fraction_delay_q[lane]) << 6)
                          + (16'(fraction_delay_q[lane]) << 3) + 16'(fraction_delay_q[lane]);
      end
    end
  end

  // table lookups: lane 0 on table B, lane 1 on table A
  assign b_request = request_q;
  assign b_phase = phase_q[0][21:12];
  assign table_cos[0] = b_cos;
  assign table_sin[0] = b_sin;

  if (ROT_LANES == 2) begin : gen_table_a
    assign a_request = request_q;
    assign a_phase = phase_q[1][21:12];
    assign table_cos[1] = a_cos;
    assign table_sin[1] = a_sin;
  end else begin : gen_no_table_a
    assign a_request = 1'b0;
    assign a_phase = '0;
  end

  // snapshot-buffer reads land in the multiplier operand registers
  assign refine_entry = entry_q;
  for (genvar lane = 0; lane < ROT_LANES; lane++) begin : gen_index
    assign refine_index[lane] = read_element_q + 5'(lane);
  end

  // the last element read of the third iteration, or the step of an earlier singular iteration
  assign refine_release = release_read_q
                          || (load_step_d_q && singular_now && iteration_q != 2'(LAST_ITERATION));

  // rotation: interpolated table value, then four products per element
  assign multiply_load = rotation_q | select_haa_q | select_hab_q | select_hbb_q | select_gradient_q
                         | select_power_q | select_det_q | select_nb_q;

  for (genvar lane = 0; lane < ROT_LANES; lane++) begin : gen_lane
    sd_newton_interp u_interp (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(interp_enable_q),
      .cosine(table_cos[lane]),
      .sine(table_sin[lane]),
      .weight(weight_q[lane]),
      .cosine_fine(cosine_fine[lane]),
      .sine_fine(sine_fine[lane])
    );

    // lane 0's multipliers also form the gradient, Hessian and solve products
    sd_newton_multiply u_multiply (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(lane == 0 ? multiply_load : rotation_q),
      .select_rotation(rotation_q),
      .select_haa(lane == 0 && select_haa_q),
      .select_hab(lane == 0 && select_hab_q),
      .select_hbb(lane == 0 && select_hbb_q),
      .select_gradient(lane == 0 && select_gradient_q),
      .select_power(lane == 0 && select_power_q),
      .select_det(lane == 0 && select_det_q),
      .select_nb(lane == 0 && select_nb_q),
      .sample(refine_sample[lane]),
      .cosine_fine(cosine_fine[lane]),
      .sine_fine(sine_fine[lane]),
      .s0(s0),
      .s1a(s1a),
      .s1b(s1b),
      .s2aa(s2aa),
      .s2ab(s2ab),
      .s2bb(s2bb),
      .ga(ga),
      .gb(gb),
      .haa(haa),
      .hab(hab),
      .hbb(hbb),
      .sum_a(sum_a[lane]),
      .sum_b(sum_b[lane])
    );
  end

  // rotated element y = sum >>> 15
  assign rotated_even[0] = sum_a[0][32:15];
  assign rotated_even[1] = sum_b[0][32:15];
  if (ROT_LANES == 2) begin : gen_odd
    assign rotated_odd[0] = sum_a[1][32:15];
    assign rotated_odd[1] = sum_b[1][32:15];
  end else begin : gen_no_odd
    assign rotated_odd[0] = '0;
    assign rotated_odd[1] = '0;
  end

  sd_newton_accumulate #(
    .ROT_LANES(ROT_LANES)
  ) u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(accumulate_q),
    .first(accumulate_first_q),
    .block(accumulate_block_q),
    .rotated_even(rotated_even),
    .rotated_odd(rotated_odd),
    .sum_0(sum_0),
    .sum_1a(sum_1a),
    .sum_1b(sum_1b),
    .sum_2aa(sum_2aa),
    .sum_2ab(sum_2ab),
    .sum_2bb(sum_2bb)
  );

  sd_newton_scale u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(exponent_load_q),
    .sum_0(sum_0),
    .sum_1a(sum_1a),
    .sum_1b(sum_1b),
    .sum_2aa(sum_2aa),
    .sum_2ab(sum_2ab),
    .sum_2bb(sum_2bb),
    .exponent(block_exponent),
    .s0(s0),
    .s1a(s1a),
    .s1b(s1b),
    .s2aa(s2aa),
    .s2ab(s2ab),
    .s2bb(s2bb)
  );

  // each combine product leaves the sums three cycles after its operands were selected
  sd_newton_combine u_combine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sum_a(sum_a[0]),
    .sum_b(sum_b[0]),
    .load_haa(load_haa_q),
    .load_hab(load_hab_q),
    .load_hbb(load_hbb_q),
    .load_gradient(load_gradient_q),
    .load_power(load_power_q),
    .load_det(load_det_q),
    .load_nb(load_nb_q),
    .load_scale(load_scale_q),
    .ga(ga),
    .gb(gb),
    .haa(haa),
    .hab(hab),
    .hbb(hbb),
    .det(det),
    .na_magnitude(na_magnitude),
    .na_negative(na_negative),
    .nb_magnitude(nb_magnitude),
    .nb_negative(nb_negative),
    .shift_a(shift_a),
    .shift_b(shift_b),
    .power(power)
  );

  // two radix-4 lanes, qb one cycle behind qa, sharing the numerator alignment
  sd_clock_gate u_divisor_gate (
    .clk(clk),
    .enable(align_a_q),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_3_q <= '0;
    end else begin
      divisor_3_q <= 37'(det[34:0]) + {1'b0, det[34:0], 1'b0};
    end
  end


  sd_divider_align u_align (
    .magnitude(align_a_q ? na_magnitude : nb_magnitude),
    .shift(align_a_q ? shift_a : shift_b),
    .high(aligned_high),
    .low(aligned_low),
    .overflow(aligned_overflow)
  );

  sd_divider u_divider_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(align_a_q),
    .step(divide_a_q),
    .high(aligned_high),
    .low(aligned_low),
    .overflow_in(aligned_overflow),
    .divisor(det[34:0]),
    .divisor_3(divisor_3_q),
    .quotient(qa_magnitude),
    .overflow(qa_overflow)
  );

  sd_divider u_divider_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(align_b_q),
    .step(divide_b_q),
    .high(aligned_high),
    .low(aligned_low),
    .overflow_in(aligned_overflow),
    .divisor(det[34:0]),
    .divisor_3(divisor_3_q),
    .quotient(qb_magnitude),
    .overflow(qb_overflow)
  );

  // step registers, dU after qa and dD after qb on one constant multiplier, zero for a singular step
  sd_newton_step u_step (
    .singular(singular_now),
    .doppler(load_step_d_q),
    .quotient(load_step_d_q ? qb_magnitude : qa_magnitude),
    .negative(load_step_d_q ? nb_negative : na_negative),
    .step(step)
  );

  sd_clock_gate u_step_u_gate (
    .clk(clk),
    .enable(load_step_u_q),
    .test_enable(scan_en),
    .gated_clk(step_u_clk)
  );

  always_ff @(posedge step_u_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_u_q <= '0;
    end else begin
      step_u_q <= step;
    end
  end

  sd_clock_gate u_step_d_gate (
    .clk(clk),
    .enable(load_step_d_q),
    .test_enable(scan_en),
    .gated_clk(step_d_clk)
  );

  always_ff @(posedge step_d_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d_q <= '0;
    end else begin
      step_d_q <= 14'(step);
    end
  end

  // result
  sd_newton_power u_power (
    .power(power),
    .exponent_in(block_exponent),
    .exponent(power_exponent),
    .mantissa(power_mantissa)
  );

  sd_clock_gate u_result_gate (
    .clk(clk),
    .enable(finish_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q.id <= tag_q.id;
      result_q.azimuth <= estimate_u[21:6];
      result_q.doppler <= (16'(tag_q.doppler) <<< 7) + 16'(estimate_d >>> 3);
      result_q.power <= {power_exponent, power_mantissa};
      result_q.singular <= singular_q;
      result_q.iterations <= iteration_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result = result_q;

  // events
  assign singular_event = load_step_d_q && singular_now;
  assign iteration_event = update_q;
  assign iteration_cycles = 8'(cycle_q) + 8'd1;

endmodule
