module sd_fft_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] rdata,
  output logic [31:0] data_q
);

  logic gated_clk;

  sd_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // read data straight from the macro pins, no logic in front
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= rdata;
    end
  end

endmodule
