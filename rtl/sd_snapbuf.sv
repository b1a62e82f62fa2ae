module sd_snapbuf
  import sd_pkg::*;
#(
  parameter int ROT_LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       entry_write,
  input  logic [4:0] entry_index,
  input  sample_t    entry_wdata,
  input  logic       entry_select,
  input  tag_t       entry_tag,
  input  logic       entry_done,
  output logic [1:0] entry_free,
  output logic [1:0] beam_pending,
  input  logic       beam_take,
  input  logic       beam_entry,
  input  logic       fft_entry,
  input  logic [4:0] fft_index,
  output sample_t    fft_sample,
  input  logic       refine_entry,
  input  logic [4:0] refine_index [ROT_LANES],
  output sample_t    refine_sample [ROT_LANES],
  output tag_t       tag [2],
  input  logic       refine_release,
  input  logic       peak_valid,
  input  logic       peak_entry,
  input  logic       peak_ready,
  input  logic       result_stalled,
  output logic [9:0] loop_cycles,
  output logic       loop_event
);

  localparam logic [9:0] COUNT_LIMIT = '1;

  sample_t    row [2][ELEMENTS];
  logic [1:0] filling_q;
  logic [1:0] full_q;
  logic [1:0] pending_q;
  logic [9:0] count_q [2];
  logic [1:0] waiting;
  logic [9:0] loop_cycles_q;
  logic       loop_event_q;
  logic [1:0] first_write;
  logic [1:0] release_entry;

  // element rows, one clock gate per row
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    for (genvar r = 0; r < ELEMENTS; r++) begin : gen_row
      logic    row_clk;
      sample_t row_q;

      sd_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write && entry_select == 1'(e) && entry_index == 5'(r)),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_q <= '0;
        end else begin
          row_q <= entry_wdata;
        end
      end

      assign row[e][r] = row_q;
    end

    logic tag_clk;
    tag_t tag_q;

    sd_clock_gate u_tag_gate (
      .clk(clk),
      .enable(entry_done && entry_select == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= '0;
      end else begin
        tag_q <= entry_tag;
      end
    end

    assign tag[e] = tag_q;
  end

  // read ports
  assign fft_sample = row[fft_entry][fft_index];

  for (genvar l = 0; l < ROT_LANES; l++) begin : gen_lane
    assign refine_sample[l] = row[refine_entry][refine_index[l]];
  end

  // entry state: filling from the first write, full from done until release
  for (genvar e = 0; e < 2; e++) begin : gen_state
    assign first_write[e] = entry_write && entry_select == 1'(e) && !filling_q[e] && !full_q[e];
    assign release_entry[e] = refine_release && refine_entry == 1'(e);
    assign entry_free[e] = !filling_q[e] && !full_q[e];

    // Cycles in which the entry waits for beam or refine to finish the other entry, or in which a finished
    // result waits for the result register, are pipeline occupancy and not part of the loop budget.
    assign waiting[e] = pending_q[e] || (peak_valid && !peak_ready && peak_entry == 1'(e)) || result_stalled;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling_q[e] <= 1'b0;
        full_q[e] <= 1'b0;
        pending_q[e] <= 1'b0;
        count_q[e] <= '0;
      end else if (clear) begin
        filling_q[e] <= 1'b0;
        full_q[e] <= 1'b0;
        pending_q[e] <= 1'b0;
      end else begin
        if (first_write[e]) begin
          filling_q[e] <= 1'b1;
        end else if (entry_done && entry_select == 1'(e)) begin
          filling_q[e] <= 1'b0;
        end
        if (entry_done && entry_select == 1'(e)) begin
          full_q[e] <= 1'b1;
        end else if (release_entry[e]) begin
          full_q[e] <= 1'b0;
        end
        if (entry_done && entry_select == 1'(e)) begin
          pending_q[e] <= 1'b1;
        end else if (beam_take && beam_entry == 1'(e)) begin
          pending_q[e] <= 1'b0;
        end
        if (first_write[e]) begin
          count_q[e] <= 10'd1;
        end else if ((filling_q[e] || full_q[e]) && !waiting[e] && count_q[e] != COUNT_LIMIT) begin
          count_q[e] <= count_q[e] + 10'd1;
        end
      end
    end
  end

  assign beam_pending = pending_q;

  // loop measurement, first write to release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycles_q <= '0;
      loop_event_q <= 1'b0;
    end else begin
      loop_event_q <= refine_release && !clear;
      if (refine_release) begin
        loop_cycles_q <= count_q[refine_entry];
      end
    end
  end

  assign loop_cycles = loop_cycles_q;
  assign loop_event = loop_event_q;

  // loop bound and hand-over order
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(refine_release && count_q[refine_entry] > 10'(LOOP_BOUND)));
      assert (!(refine_release && (!full_q[refine_entry] || pending_q[refine_entry])));
      assert (!(entry_write && full_q[entry_select]));
      assert (!(entry_done && !filling_q[entry_select]));
      assert (!(beam_take && !pending_q[beam_entry]));
    end
  end

endmodule
