module sd_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_q;
  logic out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= RESET_VALUE;
      out_q <= RESET_VALUE;
    end else begin
      sync_q <= d;
      out_q <= sync_q;
    end
  end

  assign q = out_q;

endmodule
