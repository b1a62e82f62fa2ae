module sd_newton_estimate
  import sd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [5:0]              peak_bin,
  input  logic                    update,
  input  logic signed [17:0]      step_u,
  input  logic signed [13:0]      step_d,
  output logic [AZIMUTH_BITS-1:0] u,
  output logic signed [15:0]      d
);

  logic                    gated_clk;
  logic [AZIMUTH_BITS-1:0] u_q;
  logic signed [15:0]      d_q;

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(start | update),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // U = peak << 16 and D = 0 at the start, then U + dU modulo 2^22 and D + dD
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_q <= '0;
      d_q <= '0;
    end else if (start) begin
      u_q <= {peak_bin, 16'd0};
      d_q <= '0;
    end else begin
      u_q <= u_q + AZIMUTH_BITS'(step_u);
      d_q <= d_q + 16'(step_d);
    end
  end

  assign u = u_q;
  assign d = d_q;

endmodule
