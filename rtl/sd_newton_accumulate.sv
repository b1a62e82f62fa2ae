module sd_newton_accumulate #(
  parameter int ROT_LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               first,
  input  logic [1:0]         block,
  input  logic signed [17:0] rotated_even [2],
  input  logic signed [17:0] rotated_odd [2],
  output logic signed [22:0] sum_0 [2],
  output logic signed [25:0] sum_1a [2],
  output logic signed [22:0] sum_1b [2],
  output logic signed [30:0] sum_2aa [2],
  output logic signed [27:0] sum_2ab [2],
  output logic signed [23:0] sum_2bb [2]
);

  logic gated_clk;

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Elements arrive from n = 31 down to 0. Each sum is kept relative to the newest element,
  // so that n and n^2 weights build up from earlier sums without a multiplier.
  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [22:0] level_1_q;
    logic signed [25:0] level_2_q;
    logic signed [30:0] level_3_q;
    logic signed [22:0] block_1_q;
    logic signed [27:0] block_2_q;
    logic signed [23:0] block_square_q;
    logic signed [22:0] level_1;
    logic signed [25:0] level_2;
    logic signed [30:0] level_3;
    logic signed [22:0] block_1;
    logic signed [27:0] block_2;
    logic signed [23:0] block_square;
    logic signed [19:0] newest;
    logic signed [19:0] pair;
    logic signed [22:0] newest_block;
    logic signed [22:0] pair_block;
    logic signed [23:0] pair_square;

    // old sums read as zero on the first element of an iteration
    assign level_1 = first ? '0 : level_1_q;
    assign level_2 = first ? '0 : level_2_q;
    assign level_3 = first ? '0 : level_3_q;
    assign block_1 = first ? '0 : block_1_q;
    assign block_2 = first ? '0 : block_2_q;
    assign block_square = first ? '0 : block_square_q;

    if (ROT_LANES == 1) begin : gen_one
      assign newest = 20'(rotated_even[part]);
      assign pair = newest;
    end else begin : gen_two
      assign newest = 20'(rotated_odd[part]);
      assign pair = 20'(rotated_odd[part]) + 20'(rotated_even[part]);
    end

    // block weights m and m^2 of the current block
    always_comb begin
      newest_block = '0;
      pair_block = '0;
      pair_square = '0;
      if (block[0]) begin
        newest_block = 23'(newest);
        pair_block = 23'(pair);
        pair_square = 24'(pair);
      end
      if (block[1]) begin
        newest_block = newest_block + (23'(newest) <<< 1);
        pair_block = pair_block + (23'(pair) <<< 1);
        pair_square = pair_square + (block[0] ? (24'(pair) <<< 3) : (24'(pair) <<< 2));
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_1_q <= '0;
        level_2_q <= '0;
        level_3_q <= '0;
        block_1_q <= '0;
        block_2_q <= '0;
        block_square_q <= '0;
      end else if (ROT_LANES == 1) begin
        level_1_q <= level_1 + 23'(pair);
        level_2_q <= level_2 + 26'(level_1);
        level_3_q <= level_3 + (31'(level_2) <<< 1) + 31'(level_1);
        block_1_q <= block_1 + pair_block;
        block_2_q <= block_2 + 28'(block_1);
        block_square_q <= block_square + pair_square;
      end else begin
        level_1_q <= level_1 + 23'(pair);
        level_2_q <= level_2 + (26'(level_1) <<< 1) + 26'(newest);
        level_3_q <= level_3 + (31'(level_2) <<< 2) + (31'(level_1) <<< 2) + 31'(newest);
        block_1_q <= block_1 + pair_block;
        block_2_q <= block_2 + (28'(block_1) <<< 1) + 28'(newest_block);
        block_square_q <= block_square + pair_square;
      end
    end

    assign sum_0[part] = level_1_q;
    assign sum_1a[part] = level_2_q;
    assign sum_2aa[part] = level_3_q;
    assign sum_1b[part] = block_1_q;
    assign sum_2ab[part] = block_2_q;
    assign sum_2bb[part] = block_square_q;
  end

endmodule
