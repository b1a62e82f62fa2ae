module sd_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_release_n
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_release_n = test_mode ? rst_n : release_q;

endmodule
