module sd_store_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [63:0] low_rdata,
  input  logic [63:0] high_rdata,
  input  logic [1:0]  pair_select,
  output logic [31:0] pair_data
);

  logic        capture_q;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_q;
  logic [63:0] high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= read;
    end
  end

  // capture at the bank pins
  sd_clock_gate u_low_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  sd_clock_gate u_high_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
    end else begin
      low_q <= low_rdata;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
    end else begin
      high_q <= high_rdata;
    end
  end

  // sample selection
  always_comb begin
    case (pair_select)
      2'd0: pair_data = low_q[31:0];
      2'd1: pair_data = low_q[63:32];
      2'd2: pair_data = high_q[31:0];
      default: pair_data = high_q[63:32];
    endcase
  end

endmodule
