module sd_csr_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        acknowledge_sync;
  logic        start;
  logic        finish;
  logic        capture_read;
  logic        hold_clk;
  logic        rdata_clk;
  logic        request_q;
  logic        csr_ack_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [31:0] csr_rdata_q;

  sd_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // a new request starts once the previous handshake has fully returned to idle
  assign start = csr_req & ~request_q & ~csr_ack_q & ~acknowledge_sync;
  assign finish = request_q & acknowledge_sync;
  assign capture_read = finish & ~held_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      csr_ack_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~acknowledge_sync);
      csr_ack_q <= finish | (csr_ack_q & csr_req);
    end
  end

  // held access, stable until the core acknowledges
  sd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
    end else begin
      held_write_q <= csr_we;
      held_addr_q <= csr_addr;
      held_wdata_q <= csr_wdata;
    end
  end

  // read data, qualified by the acknowledge synchronizer
  sd_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(capture_read),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata_q <= '0;
    end else begin
      csr_rdata_q <= read_data;
    end
  end

  assign request = request_q;
  assign held_write = held_write_q;
  assign held_addr = held_addr_q;
  assign held_wdata = held_wdata_q;
  assign csr_ack = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

endmodule
