module sd_result
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  result_t     result,
  output logic        result_ready,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic        result_taken
);

  logic    load;
  logic    result_clk;
  logic    res_valid_q;
  logic    result_taken_q;
  result_t result_q;

  // take a result when the register is empty or being emptied
  assign result_ready = ~res_valid_q | res_ready;
  assign load = result_valid & result_ready;

  sd_clock_gate u_result_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      result_taken_q <= 1'b0;
    end else begin
      res_valid_q <= load | (res_valid_q & ~res_ready);
      result_taken_q <= res_valid_q & res_ready;
    end
  end

  // bits 7:3 are reserved and read 0
  assign res_valid = res_valid_q;
  assign res_data = {result_q.id, result_q.azimuth, result_q.doppler, result_q.power, 5'b0, result_q.singular,
                     result_q.iterations};
  assign result_taken = result_taken_q;

endmodule
