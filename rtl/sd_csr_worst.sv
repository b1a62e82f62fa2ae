module sd_csr_worst #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sample,
  input  logic [WIDTH-1:0] cycles,
  output logic [WIDTH-1:0] worst
);

  logic             update;
  logic             worst_clk;
  logic [WIDTH-1:0] worst_q;

  assign update = sample & (cycles > worst_q);

  sd_clock_gate u_worst_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(worst_clk)
  );

  always_ff @(posedge worst_clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_q <= '0;
    end else begin
      worst_q <= cycles;
    end
  end

  assign worst = worst_q;

endmodule
