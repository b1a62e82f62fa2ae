module sd_csr
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        enable,
  output logic        clear,

  input  logic        framing_error,
  input  logic        discard,
  input  logic        singular_event,
  input  logic        result_taken,
  input  logic        busy,

  input  logic [7:0]  iteration_cycles,
  input  logic        iteration_event,
  input  logic [9:0]  loop_cycles,
  input  logic        loop_event,
  input  logic [9:0]  desc_wait_cycles,
  input  logic        desc_wait_event,
  input  logic [7:0]  table_wait_cycles,
  input  logic        table_wait_event,

  output logic        table_request,
  output logic        table_select,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_RESULTS = 12'h003;
  localparam logic [11:0] ADDR_DISCARDS = 12'h004;
  localparam logic [11:0] ADDR_PERF_ITER = 12'h005;
  localparam logic [11:0] ADDR_PERF_LOOP = 12'h006;
  localparam logic [11:0] ADDR_PERF_DESC = 12'h007;
  localparam logic [11:0] ADDR_PERF_TABLE = 12'h008;

  logic        front_request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        request_sync;

  logic        start;
  logic        command_clk;
  logic        command_q;
  logic        command_write_q;
  logic [11:0] command_addr_q;
  logic [31:0] command_wdata_q;
  logic        table_access;
  logic        register_access;
  logic        control_write;
  logic        status_write;
  logic        table_request_q;
  logic        acknowledge_q;

  logic        read_load;
  logic        read_clk;
  logic [31:0] register_rdata;
  logic [31:0] read_data_q;

  logic        enable_q;
  logic        clear_q;
  logic        framing_q;
  logic        singular_q;
  logic        results_clk;
  logic [31:0] results_q;
  logic        discards_clk;
  logic [15:0] discards_q;
  logic [7:0]  perf_iteration;
  logic [9:0]  perf_loop;
  logic [9:0]  perf_desc;
  logic [7:0]  perf_table;

  // register clock side
  sd_csr_front u_front (
    .clk(csr_clk),
    .rst_n(csr_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request(front_request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge_q),
    .read_data(read_data_q)
  );

  sd_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(front_request),
    .q(request_sync)
  );

  // command capture, qualified by the request synchronizer
  assign start = request_sync & ~acknowledge_q & ~command_q & ~table_request_q;

  sd_clock_gate u_command_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write_q <= 1'b0;
      command_addr_q <= '0;
      command_wdata_q <= '0;
    end else begin
      command_write_q <= held_write;
      command_addr_q <= held_addr;
      command_wdata_q <= held_wdata;
    end
  end

  // execution
  assign table_access = command_q & command_addr_q[11];
  assign register_access = command_q & ~command_addr_q[11];
  assign control_write = register_access & command_write_q & (command_addr_q == ADDR_CONTROL);
  assign status_write = register_access & command_write_q & (command_addr_q == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 1'b0;
      table_request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      command_q <= start;
      table_request_q <= table_access | (table_request_q & ~table_done);
      acknowledge_q <= register_access | (table_request_q & table_done) | (acknowledge_q & request_sync);
    end
  end

  assign table_request = table_request_q;
  assign table_select = command_addr_q[10];
  assign table_write = command_write_q;
  assign table_addr = command_addr_q[7:0];
  assign table_wdata = command_wdata_q;

  // control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      clear_q <= 1'b0;
      framing_q <= 1'b0;
      singular_q <= 1'b0;
    end else begin
      if (control_write) begin
        enable_q <= command_wdata_q[0];
      end
      clear_q <= control_write & command_wdata_q[1];
      framing_q <= framing_error | (framing_q & ~(status_write & command_wdata_q[0]));
      singular_q <= singular_event | (singular_q & ~(status_write & command_wdata_q[1]));
    end
  end

  assign enable = enable_q;
  assign clear = clear_q;

  // counters
  sd_clock_gate u_results_gate (
    .clk(clk),
    .enable(result_taken),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      results_q <= '0;
    end else begin
      results_q <= results_q + 32'd1;
    end
  end

  sd_clock_gate u_discards_gate (
    .clk(clk),
    .enable(discard),
    .test_enable(scan_en),
    .gated_clk(discards_clk)
  );

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n) begin
      discards_q <= '0;
    end else begin
      discards_q <= discards_q + 16'd1;
    end
  end

  // worst cycle counts since reset
  sd_csr_worst #(
    .WIDTH(8)
  ) u_perf_iteration (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample(iteration_event),
    .cycles(iteration_cycles),
    .worst(perf_iteration)
  );

  sd_csr_worst #(
    .WIDTH(10)
  ) u_perf_loop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample(loop_event),
    .cycles(loop_cycles),
    .worst(perf_loop)
  );

  sd_csr_worst #(
    .WIDTH(10)
  ) u_perf_desc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample(desc_wait_event),
    .cycles(desc_wait_cycles),
    .worst(perf_desc)
  );

  sd_csr_worst #(
    .WIDTH(8)
  ) u_perf_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample(table_wait_event),
    .cycles(table_wait_cycles),
    .worst(perf_table)
  );

  // read data, stable until the next command
  always_comb begin
    case (command_addr_q)
      ADDR_ID: register_rdata = BLOCK_ID;
      ADDR_CONTROL: register_rdata = {31'd0, enable_q};
      ADDR_STATUS: register_rdata = {23'd0, busy, 6'd0, singular_q, framing_q};
      ADDR_RESULTS: register_rdata = results_q;
      ADDR_DISCARDS: register_rdata = {16'd0, discards_q};
      ADDR_PERF_ITER: register_rdata = {24'd0, perf_iteration};
      ADDR_PERF_LOOP: register_rdata = {22'd0, perf_loop};
      ADDR_PERF_DESC: register_rdata = {22'd0, perf_desc};
      ADDR_PERF_TABLE: register_rdata = {24'd0, perf_table};
      default: register_rdata = '0;
    endcase
  end

  assign read_load = ~command_write_q & (register_access | (table_request_q & table_done));

  sd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (command_addr_q[11]) begin
      read_data_q <= table_rdata;
    end else begin
      read_data_q <= register_rdata;
    end
  end

endmodule
