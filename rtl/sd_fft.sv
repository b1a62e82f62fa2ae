module sd_fft
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [1:0]  beam_pending,
  output logic        beam_take,
  output logic        beam_entry,
  output logic        fft_entry,
  output logic [4:0]  fft_index,
  input  sample_t     fft_sample,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [6:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_grant,
  output logic [31:0] ring_rdata,
  output logic        ring_rvalid,
  output logic        peak_valid,
  output logic [5:0]  peak_bin,
  output logic        peak_entry,
  input  logic        peak_ready
);

  localparam int BUTTERFLIES = FFT_POINTS / 2;
  localparam int LAST_STAGE = 5;
  // cycles from a butterfly's read to its write: read, capture, operand select, sum, product, scale
  localparam int WRITE_LATENCY = 6;
  localparam int STAGE_CYCLES = BUTTERFLIES + WRITE_LATENCY;

  typedef struct packed {
    logic       valid;
    logic [2:0] stage;
    logic [5:0] position;
  } step_t;

  logic       busy_q;
  logic [2:0] stage_q;
  logic [5:0] count_q;
  logic       entry_q;
  logic       next_entry_q;
  logic       read_next;
  logic       last_read;
  logic       stage_end;
  logic       take;
  logic [5:0] position;
  logic [5:0] span;

  step_t      read_q;
  logic [5:0] read_partner_q;
  step_t      step1_q;
  step_t      step2_q;
  step_t      step3_q;
  step_t      step4_q;
  step_t      step5_q;
  step_t      write_q;
  logic       write_bank_q;
  logic [5:0] write_partner_q;
  logic [5:0] step5_span;

  logic [4:0] index_q;
  logic       select_snapshot_q;
  logic       select_bank1_q;
  logic       last_stage_q;
  sample_t    snap_q;
  logic [4:0] twiddle_index;
  sample_t    a_operand;
  sample_t    b_operand;
  sample_t    a_operand_q;
  sample_t    b_operand_q;
  sample_t    a_result;
  sample_t    b_result;
  logic [31:0] a_power;
  logic [31:0] b_power;

  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;
  logic        ring_read;
  logic        capture0a_enable_q;
  logic        capture0b_enable_q;
  logic        capture1_enable_q;
  logic        ring_read_q;
  logic        ring_rvalid_q;
  logic [31:0] bank0_a_rdata;
  logic [31:0] bank0_b_rdata;
  logic [31:0] bank1_a_rdata;
  logic [31:0] bank1_b_rdata;
  logic [31:0] capture0a_q;
  logic [31:0] capture0b_q;
  logic [31:0] capture1a_q;
  logic [31:0] capture1b_q;
  logic        bank0_a_enable;
  logic        bank0_a_write;
  logic [7:0]  bank0_a_addr;
  logic [31:0] bank0_a_wdata;
  logic [7:0]  bank0_b_addr;
  logic [7:0]  bank1_a_addr;
  logic [7:0]  bank1_b_addr;

  // sequencer
  assign read_next = busy_q && !count_q[5];
  assign last_read = busy_q && stage_q == 3'(LAST_STAGE) && count_q == 6'(BUTTERFLIES - 1);
  assign stage_end = busy_q && stage_q != 3'(LAST_STAGE) && count_q == 6'(STAGE_CYCLES - 1);
  assign take = beam_pending[next_entry_q] && (!busy_q || last_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      stage_q <= '0;
      count_q <= '0;
      entry_q <= 1'b0;
      next_entry_q <= 1'b0;
    end else if (clear) begin
      busy_q <= 1'b0;
      stage_q <= '0;
      count_q <= '0;
      entry_q <= 1'b0;
      next_entry_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
      stage_q <= '0;
      count_q <= '0;
      entry_q <= next_entry_q;
      next_entry_q <= !next_entry_q;
    end else if (last_read) begin
      busy_q <= 1'b0;
      stage_q <= '0;
      count_q <= '0;
    end else if (stage_end) begin
      stage_q <= stage_q + 3'd1;
      count_q <= '0;
    end else if (busy_q) begin
      count_q <= count_q + 6'd1;
    end
  end

  assign beam_take = take;
  assign beam_entry = next_entry_q;
  assign fft_entry = entry_q;

  // butterfly positions: a has bit (5 - stage) clear, b = a + span
  always_comb begin
    case (stage_q)
      3'd0: position = {1'b0, count_q[4:0]};
      3'd1: position = {count_q[4], 1'b0, count_q[3:0]};
      3'd2: position = {count_q[4:3], 1'b0, count_q[2:0]};
      3'd3: position = {count_q[4:2], 1'b0, count_q[1:0]};
      3'd4: position = {count_q[4:1], 1'b0, count_q[0]};
      default: position = {count_q[4:0], 1'b0};
    endcase
  end

  assign span = 6'd32 >> stage_q;

  // butterfly steps from read to write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
      read_partner_q <= '0;
      step1_q <= '0;
      step2_q <= '0;
      step3_q <= '0;
      step4_q <= '0;
      step5_q <= '0;
      write_q <= '0;
      write_bank_q <= 1'b0;
      write_partner_q <= '0;
    end else begin
      read_q.valid <= read_next && !clear;
      read_q.stage <= stage_q;
      read_q.position <= position;
      read_partner_q <= position | span;
      step1_q <= read_q;
      step1_q.valid <= read_q.valid && !clear;
      step2_q <= step1_q;
      step2_q.valid <= step1_q.valid && !clear;
      step3_q <= step2_q;
      step3_q.valid <= step2_q.valid && !clear;
      step4_q <= step3_q;
      step4_q.valid <= step3_q.valid && !clear;
      step5_q <= step4_q;
      step5_q.valid <= step4_q.valid && !clear;
      write_q <= step5_q;
      write_q.valid <= step5_q.valid && !clear;
      write_bank_q <= !step5_q.stage[0];
      write_partner_q <= step5_q.position | step5_span;
    end
  end

  assign step5_span = 6'd32 >> step5_q.stage;

  // stage 0 input from the snapshot buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      snap_q <= '0;
      select_snapshot_q <= 1'b0;
      select_bank1_q <= 1'b0;
      last_stage_q <= 1'b0;
      a_operand_q <= '0;
      b_operand_q <= '0;
    end else begin
      if (read_q.valid && read_q.stage == 3'd0) begin
        index_q <= read_q.position[4:0];
      end
      snap_q <= fft_sample;
      select_snapshot_q <= step1_q.stage == 3'd0;
      select_bank1_q <= step1_q.stage[0];
      last_stage_q <= step2_q.stage == 3'(LAST_STAGE);
      a_operand_q <= a_operand;
      b_operand_q <= b_operand;
    end
  end

  assign fft_index = index_q;

  // operands, registered: stage 0 takes the snapshot and a zero partner, stage s bank s mod 2
  always_comb begin
    if (select_snapshot_q) begin
      a_operand = snap_q;
      b_operand = '0;
    end else if (select_bank1_q) begin
      a_operand = capture1a_q;
      b_operand = capture1b_q;
    end else begin
      a_operand = capture0a_q;
      b_operand = capture0b_q;
    end
  end

  // twiddle index t = (a mod span) << stage
  always_comb begin
    case (step3_q.stage)
      3'd0: twiddle_index = step3_q.position[4:0];
      3'd1: twiddle_index = {step3_q.position[3:0], 1'b0};
      3'd2: twiddle_index = {step3_q.position[2:0], 2'b0};
      3'd3: twiddle_index = {step3_q.position[1:0], 3'b0};
      3'd4: twiddle_index = {step3_q.position[0], 4'b0};
      default: twiddle_index = '0;
    endcase
  end

  sd_fft_butterfly u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .a_operand(a_operand_q),
    .b_operand(b_operand_q),
    .twiddle_index(twiddle_index),
    .last_stage(last_stage_q),
    .a_result(a_result),
    .b_result(b_result),
    .a_power(a_power),
    .b_power(b_power)
  );

  // bank ports; stage s reads bank s mod 2 and writes the other
  assign read0 = read_q.valid && read_q.stage != 3'd0 && !read_q.stage[0];
  assign read1 = read_q.valid && read_q.stage[0];
  assign write0 = write_q.valid && !write_bank_q;
  assign write1 = write_q.valid && write_bank_q;
  assign ring_grant = ring_request && !read0 && !write0;
  assign ring_read = ring_grant && !ring_write;

  assign bank0_a_enable = read0 || write0 || ring_grant;
  assign bank0_a_write = write0 || (ring_grant && ring_write);

  always_comb begin
    if (write0) begin
      bank0_a_addr = {2'b00, write_q.position};
    end else if (read0) begin
      bank0_a_addr = {2'b00, read_q.position};
    end else begin
      bank0_a_addr = {1'b1, ring_addr};
    end
  end

  assign bank0_a_wdata = write0 ? a_result : ring_wdata;

  assign bank0_b_addr = write0 ? {2'b00, write_partner_q} : {2'b00, read_partner_q};
  assign bank1_a_addr = write1 ? {2'b00, write_q.position} : {2'b00, read_q.position};
  assign bank1_b_addr = write1 ? {2'b00, write_partner_q} : {2'b00, read_partner_q};

  sd_sram_2p_256x32 u_bank0 (
    .clk(clk),
    .a_enable(bank0_a_enable),
    .a_write(bank0_a_write),
    .a_addr(bank0_a_addr),
    .a_wdata(bank0_a_wdata),
    .a_rdata(bank0_a_rdata),
    .b_enable(read0 || write0),
    .b_write(write0),
    .b_addr(bank0_b_addr),
    .b_wdata(b_result),
    .b_rdata(bank0_b_rdata)
  );

  sd_sram_2p_256x32 u_bank1 (
    .clk(clk),
    .a_enable(read1 || write1),
    .a_write(write1),
    .a_addr(bank1_a_addr),
    .a_wdata(a_result),
    .a_rdata(bank1_a_rdata),
    .b_enable(read1 || write1),
    .b_write(write1),
    .b_addr(bank1_b_addr),
    .b_wdata(b_result),
    .b_rdata(bank1_b_rdata)
  );

  // A bank is never read and written by the butterflies in one cycle. Stage 0 halves the input magnitude
  // (46,341 at most) and each stage adds at most 1.5 by rounding, so every operand stays within 23,200 of
  // zero, no rotation exceeds 23,202 and the butterfly leaves out the specification's 16-bit clamp.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read0 && write0) && !(read1 && write1));
      if (step2_q.valid && step2_q.stage != 3'd0) begin
        assert (int'(a_operand.i) * int'(a_operand.i) + int'(a_operand.q) * int'(a_operand.q) <= 23200 * 23200);
        assert (int'(b_operand.i) * int'(b_operand.i) + int'(b_operand.q) * int'(b_operand.q) <= 23200 * 23200);
      end
    end
  end

  // capture registers at the bank pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0a_enable_q <= 1'b0;
      capture0b_enable_q <= 1'b0;
      capture1_enable_q <= 1'b0;
      ring_read_q <= 1'b0;
      ring_rvalid_q <= 1'b0;
    end else begin
      capture0a_enable_q <= read0 || ring_read;
      capture0b_enable_q <= read0;
      capture1_enable_q <= read1;
      ring_read_q <= ring_read && !clear;
      ring_rvalid_q <= ring_read_q && !clear;
    end
  end

  sd_fft_capture u_capture0a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(capture0a_enable_q),
    .rdata(bank0_a_rdata),
    .data_q(capture0a_q)
  );

  sd_fft_capture u_capture0b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(capture0b_enable_q),
    .rdata(bank0_b_rdata),
    .data_q(capture0b_q)
  );

  sd_fft_capture u_capture1a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(capture1_enable_q),
    .rdata(bank1_a_rdata),
    .data_q(capture1a_q)
  );

  sd_fft_capture u_capture1b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(capture1_enable_q),
    .rdata(bank1_b_rdata),
    .data_q(capture1b_q)
  );

  assign ring_rdata = capture0a_q;
  assign ring_rvalid = ring_rvalid_q;

  // peak search on the last stage's results
  sd_fft_peak u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .result_valid(write_q.valid && write_q.stage == 3'(LAST_STAGE)),
    .result_position(write_q.position),
    .a_power(a_power),
    .b_power(b_power),
    .entry(entry_q),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_entry(peak_entry),
    .peak_ready(peak_ready)
  );

endmodule
