module sd_gather
  import sd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    scan_en,
  input  logic [7:0]              slots_used,
  output logic                    slot_free,
  output logic                    store_read_next,
  output logic                    read,
  output logic [7:0]              read_addr,
  output logic [1:0]              pair_select,
  input  logic [3:0][31:0]        pair_data,
  input  logic                    desc_valid,
  input  logic [31:0]             desc_data,
  output logic                    desc_pop,
  input  logic [1:0]              entry_free,
  output logic                    entry_write,
  output logic [4:0]              entry_index,
  output sample_t                 entry_wdata,
  output logic                    entry_select,
  output tag_t                    entry_tag,
  output logic                    entry_done,
  output logic                    lookup_request,
  output logic [PHASE_BITS-1:0]   lookup_phase,
  input  logic                    lookup_grant,
  input  logic signed [15:0]      lookup_cos,
  input  logic signed [15:0]      lookup_sin,
  input  logic                    lookup_valid
);

  // step counts from 61 at start, so that step[4:0] is the sample index while step[5] is low
  localparam logic [5:0] FIRST_STEP = 6'd61;
  localparam logic [5:0] SECOND_READ_STEP = 6'd12;
  localparam logic signed [16:0] UNIT_COSINE = 17'sd32768;

  logic                    busy_q;
  logic [5:0]              step_q;
  logic [SLOT_BITS-1:0]    slot_q;
  logic                    entry_q;
  tag_t                    tag_q;
  logic                    read_next_q;
  logic                    read_q;
  logic                    word_q;
  logic                    slot_free_q;

  logic                    request_q;
  logic [1:0]              request_tx_slot_q;
  logic [PHASE_BITS-1:0]   phase_q;
  logic                    lookup_started_q;
  logic                    coefficients_ready_q;
  logic [LOOKUP_LATENCY-1:0]       return_valid_q;
  logic [LOOKUP_LATENCY-1:0][1:0]  return_tx_slot_q;
  logic signed [16:0]      cos_table [TX_SLOTS];
  logic signed [15:0]      sin_table [TX_SLOTS];

  sample_t                 x_q;
  logic signed [16:0]      c_q;
  logic signed [15:0]      s_q;
  logic                    x_valid_q;
  logic signed [24:0]      ic_high_q;
  logic signed [24:0]      ic_low_q;
  logic signed [23:0]      qs_high_q;
  logic signed [24:0]      qs_low_q;
  logic signed [24:0]      qc_high_q;
  logic signed [24:0]      qc_low_q;
  logic signed [23:0]      is_high_q;
  logic signed [24:0]      is_low_q;
  logic                    product_valid_q;
  sample_t                 y_q;
  logic                    write_q;
  logic [4:0]              index_q;
  logic                    done_q;

  logic                    start;
  logic                    begin_lookup;
  logic                    select;
  logic [1:0]              select_tx_slot;
  logic signed [PHASE_BITS-1:0] phase_one;
  logic signed [PHASE_BITS-1:0] phase_two;
  logic [PHASE_BITS-1:0]   next_phase;
  logic signed [33:0]      sum_i;
  logic signed [33:0]      sum_q;
  logic signed [8:0]       c_high;
  logic signed [8:0]       c_low;
  logic signed [7:0]       s_high;
  logic signed [8:0]       s_low;
  logic                    tag_clk;
  logic                    x_clk;
  logic                    coefficient_clk;
  logic                    product_clk;
  logic                    y_clk;

  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // start of a detection
  assign start = ~busy_q & coefficients_ready_q & (slots_used != 8'd0) & entry_free[entry_q];
  assign desc_pop = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      slot_q <= '0;
      entry_q <= 1'b0;
      read_next_q <= 1'b0;
      read_q <= 1'b0;
      word_q <= 1'b0;
      slot_free_q <= 1'b0;
    end else if (clear) begin
      busy_q <= 1'b0;
      step_q <= '0;
      slot_q <= '0;
      entry_q <= 1'b0;
      read_next_q <= 1'b0;
      read_q <= 1'b0;
      word_q <= 1'b0;
      slot_free_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        step_q <= FIRST_STEP;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 6'd1;
      end
      if (done_q) begin
        entry_q <= ~entry_q;
      end

      // word 0 in the cycle after start's announcement, word 1 sixteen cycles later
      read_next_q <= start | (busy_q & (step_q == SECOND_READ_STEP));
      read_q <= read_next_q;
      if (read_next_q) begin
        word_q <= ~step_q[5];
      end
      slot_free_q <= read_q & word_q;
      if (read_q & word_q) begin
        slot_q <= slot_q + 1'b1;
      end
    end
  end

  assign store_read_next = read_next_q;
  assign read = read_q;
  assign read_addr = {slot_q, word_q};
  assign slot_free = slot_free_q;

  sd_clock_gate u_tag_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {desc_data[31:20], desc_data[9:2]};
    end
  end

  // table A lookups for the next descriptor, p = m k mod 1024 for m = 1 to 3
  assign phase_one = PHASE_BITS'(signed'(desc_data[9:2]));
  assign phase_two = phase_one <<< 1;
  assign begin_lookup = ~busy_q & ~lookup_started_q & desc_valid;

  always_comb begin
    case (request_tx_slot_q)
      2'd1: next_phase = phase_two;
      default: next_phase = phase_one + phase_two;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_tx_slot_q <= '0;
      phase_q <= '0;
      lookup_started_q <= 1'b0;
      coefficients_ready_q <= 1'b0;
      return_valid_q <= '0;
      return_tx_slot_q <= '0;
    end else if (clear) begin
      request_q <= 1'b0;
      request_tx_slot_q <= '0;
      phase_q <= '0;
      lookup_started_q <= 1'b0;
      coefficients_ready_q <= 1'b0;
      return_valid_q <= '0;
      return_tx_slot_q <= '0;
    end else begin
      if (begin_lookup) begin
        request_q <= 1'b1;
        request_tx_slot_q <= 2'd1;
        phase_q <= phase_one;
        lookup_started_q <= 1'b1;
      end else if (request_q & lookup_grant) begin
        request_q <= request_tx_slot_q != 2'd3;
        request_tx_slot_q <= request_tx_slot_q + 2'd1;
        phase_q <= next_phase;
      end
      if (start) begin
        lookup_started_q <= 1'b0;
        coefficients_ready_q <= 1'b0;
      end else if (return_valid_q[LOOKUP_LATENCY-1] & (return_tx_slot_q[LOOKUP_LATENCY-1] == 2'd3)) begin
        coefficients_ready_q <= 1'b1;
      end
      return_valid_q <= {return_valid_q[LOOKUP_LATENCY-2:0], request_q & lookup_grant};
      return_tx_slot_q <= {return_tx_slot_q[LOOKUP_LATENCY-2:0], request_tx_slot_q};
    end
  end

  assign lookup_request = request_q;
  assign lookup_phase = phase_q;

  // m = 0 multiplies by 2^15 and leaves the sample unchanged
  assign cos_table[0] = UNIT_COSINE;
  assign sin_table[0] = '0;

  for (genvar m = 1; m < TX_SLOTS; m++) begin : gen_coefficient
    logic               result_clk;
    logic signed [15:0] cos_q;
    logic signed [15:0] sin_q;

    sd_clock_gate u_gate (
      .clk(clk),
      .enable(return_valid_q[LOOKUP_LATENCY-1] & (return_tx_slot_q[LOOKUP_LATENCY-1] == 2'(m))),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        cos_q <= '0;
        sin_q <= '0;
      end else begin
        cos_q <= lookup_cos;
        sin_q <= lookup_sin;
      end
    end

    assign cos_table[m] = 17'(cos_q);
    assign sin_table[m] = sin_q;
  end

  // sample selection, element n = 8 m + r with m = step[4:3] and r = step[2:0]
  assign select = busy_q & ~step_q[5];
  assign select_tx_slot = step_q[4:3];
  assign pair_select = {step_q[0], step_q[3]};

  sd_clock_gate u_x_gate (
    .clk(clk),
    .enable(select),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
    end else begin
      x_q <= pair_data[step_q[2:1]];
    end
  end

  sd_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(select & (step_q[2:0] == 3'd0)),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_q <= '0;
      s_q <= '0;
    end else begin
      c_q <= cos_table[select_tx_slot];
      s_q <= sin_table[select_tx_slot];
    end
  end

  // derotation: partial products, then sums
  // Each product is registered as two halves split at coefficient bit 8, high part signed and low part unsigned,
  // and the sums add the four halves. A whole 16 x 17 product in one cycle did not meet 7.30 ns after routing.
  assign c_high = c_q[16:8];
  assign c_low = {1'b0, c_q[7:0]};
  assign s_high = s_q[15:8];
  assign s_low = {1'b0, s_q[7:0]};

  sd_clock_gate u_product_gate (
    .clk(clk),
    .enable(x_valid_q),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      ic_high_q <= '0;
      ic_low_q <= '0;
      qs_high_q <= '0;
      qs_low_q <= '0;
      qc_high_q <= '0;
      qc_low_q <= '0;
      is_high_q <= '0;
      is_low_q <= '0;
    end else begin
      ic_high_q <= x_q.i * c_high;
      ic_low_q <= x_q.i * c_low;
      qs_high_q <= x_q.q * s_high;
      qs_low_q <= x_q.q * s_low;
      qc_high_q <= x_q.q * c_high;
      qc_low_q <= x_q.q * c_low;
      is_high_q <= x_q.i * s_high;
      is_low_q <= x_q.i * s_low;
    end
  end

  assign sum_i = (34'(ic_high_q) <<< 8) + 34'(ic_low_q) + (34'(qs_high_q) <<< 8) + 34'(qs_low_q);
  assign sum_q = (34'(qc_high_q) <<< 8) + 34'(qc_low_q) - (34'(is_high_q) <<< 8) - 34'(is_low_q);

  sd_clock_gate u_y_gate (
    .clk(clk),
    .enable(product_valid_q),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_q <= '0;
    end else begin
      y_q <= {saturate(sum_q), saturate(sum_i)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      write_q <= 1'b0;
      index_q <= '0;
      done_q <= 1'b0;
    end else if (clear) begin
      x_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      write_q <= 1'b0;
      index_q <= '0;
      done_q <= 1'b0;
    end else begin
      x_valid_q <= select;
      product_valid_q <= x_valid_q;
      write_q <= product_valid_q;
      if (write_q) begin
        index_q <= index_q + 5'd1;
      end
      done_q <= write_q & (index_q == 5'd31);
    end
  end

  assign entry_write = write_q;
  assign entry_index = index_q;
  assign entry_wdata = y_q;
  assign entry_select = entry_q;
  assign entry_tag = tag_q;
  assign entry_done = done_q;

  // table A returns every granted lookup
  always_comb begin
    if (rst_n && !clear && return_valid_q[LOOKUP_LATENCY-1]) begin
      assert (lookup_valid);
    end
  end

endmodule
