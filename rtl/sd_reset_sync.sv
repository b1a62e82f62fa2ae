module sd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_q;
  logic out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
      out_q <= 1'b0;
    end else begin
      sync_q <= 1'b1;
      out_q <= sync_q;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : out_q;

endmodule
