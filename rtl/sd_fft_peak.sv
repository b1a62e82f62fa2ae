module sd_fft_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [5:0]  result_position,
  input  logic [31:0] a_power,
  input  logic [31:0] b_power,
  input  logic        entry,
  output logic        peak_valid,
  output logic [5:0]  peak_bin,
  output logic        peak_entry,
  input  logic        peak_ready
);

  logic [4:0]  result_bin;
  logic        candidate_valid_q;
  logic        candidate_first_q;
  logic        candidate_last_q;
  logic [5:0]  candidate_bin_q;
  logic [31:0] candidate_power_q;

  logic        best_full_q;
  logic        best_entry_q;
  logic [5:0]  best_bin_q;
  logic [31:0] best_power_q;
  logic        better;
  logic        best_load;
  logic        best_clk;
  logic        handover;
  logic        peak_valid_q;
  logic [5:0]  peak_bin_q;
  logic        peak_entry_q;

  // position a = 2j holds bin bitrev6(a) (below 32), position a + 1 the same bin plus 32
  assign result_bin = {result_position[1], result_position[2], result_position[3], result_position[4],
                       result_position[5]};

  // larger of the pair, ties to the lower bin (a)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_first_q <= 1'b0;
      candidate_last_q <= 1'b0;
      candidate_bin_q <= '0;
      candidate_power_q <= '0;
    end else begin
      candidate_valid_q <= result_valid && !clear;
      candidate_first_q <= result_position == 6'd0;
      candidate_last_q <= result_position == 6'd62;
      if (b_power > a_power) begin
        candidate_bin_q <= {1'b1, result_bin};
        candidate_power_q <= b_power;
      end else begin
        candidate_bin_q <= {1'b0, result_bin};
        candidate_power_q <= a_power;
      end
    end
  end

  // running maximum, ties to the lower bin
  assign better = candidate_power_q > best_power_q
                  || (candidate_power_q == best_power_q && candidate_bin_q < best_bin_q);
  assign best_load = candidate_valid_q && (candidate_first_q || better);

  sd_clock_gate u_best_gate (
    .clk(clk),
    .enable(best_load),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_bin_q <= '0;
      best_power_q <= '0;
    end else begin
      best_bin_q <= candidate_bin_q;
      best_power_q <= candidate_power_q;
    end
  end

  // handover to refine
  assign handover = best_full_q && (!peak_valid_q || peak_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_full_q <= 1'b0;
      best_entry_q <= 1'b0;
      peak_valid_q <= 1'b0;
      peak_bin_q <= '0;
      peak_entry_q <= 1'b0;
    end else if (clear) begin
      best_full_q <= 1'b0;
      peak_valid_q <= 1'b0;
    end else begin
      if (result_valid && result_position == 6'd0) begin
        best_entry_q <= entry;
      end
      if (candidate_valid_q && candidate_last_q) begin
        best_full_q <= 1'b1;
      end else if (handover) begin
        best_full_q <= 1'b0;
      end
      if (handover) begin
        peak_valid_q <= 1'b1;
        peak_bin_q <= best_bin_q;
        peak_entry_q <= best_entry_q;
      end else if (peak_ready) begin
        peak_valid_q <= 1'b0;
      end
    end
  end

  assign peak_valid = peak_valid_q;
  assign peak_bin = peak_bin_q;
  assign peak_entry = peak_entry_q;

  // With two snapshot-buffer entries a third peak cannot start while two are held (one at the output, one
  // here), since the entry of the first is not released before refine takes it. Nothing is overwritten.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid && best_full_q));
    end
  end

endmodule
