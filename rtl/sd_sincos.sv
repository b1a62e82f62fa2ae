module sd_sincos
  import sd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic                         lookup_request,
  input  logic [PHASE_BITS-1:0]        lookup_phase,
  output logic                         lookup_grant,
  output logic                         lookup_valid,
  output logic signed [15:0]           lookup_cos,
  output logic signed [15:0]           lookup_sin,

  input  logic                         a_request,
  input  logic [PHASE_BITS-1:0]        a_phase,
  output logic signed [15:0]           a_cos,
  output logic signed [15:0]           a_sin,

  input  logic                         b_request,
  input  logic [PHASE_BITS-1:0]        b_phase,
  output logic signed [15:0]           b_cos,
  output logic signed [15:0]           b_sin,

  input  logic                         table_request,
  input  logic                         table_select,
  input  logic                         table_write,
  input  logic [7:0]                   table_addr,
  input  logic [31:0]                  table_wdata,
  output logic                         table_done,
  output logic [31:0]                  table_rdata,
  output logic [7:0]                   table_wait_cycles,
  output logic                         table_wait_event
);

  logic        table_issued_q;
  logic [7:0]  table_wait_q;
  logic        table_pending;
  logic        table_issue;
  logic        table_issue_a;
  logic        table_issue_b;

  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic        a_lookup;
  logic [1:0]  a_quadrant;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_addr;
  logic [31:0] b_rdata;

  // stage 1: macro access
  logic        a_read_q;
  logic        a_lookup_q;
  logic        gather_q;
  logic [1:0]  a_quadrant_q;
  logic        b_read_q;
  logic        b_lookup_q;
  logic [1:0]  b_quadrant_q;
  logic        table_access_q;

  // stage 2: read data
  logic        a_data_clk;
  logic        b_data_clk;
  logic [31:0] a_data_q;
  logic [31:0] b_data_q;
  logic        a_mapped_q;
  logic        gather_mapped_q;
  logic [1:0]  a_mapped_quadrant_q;
  logic        b_mapped_q;
  logic [1:0]  b_mapped_quadrant_q;
  logic        table_done_q;

  // stage 3: mapped output
  logic        a_out_clk;
  logic        b_out_clk;
  logic [15:0] a_cos_d;
  logic [15:0] a_sin_d;
  logic [15:0] b_cos_d;
  logic [15:0] b_sin_d;
  logic [15:0] a_cos_q;
  logic [15:0] a_sin_q;
  logic [15:0] b_cos_q;
  logic [15:0] b_sin_q;
  logic        lookup_valid_q;

  // table A: refine lane 1, then gather, then the register port
  assign lookup_grant = lookup_request & ~a_request;
  assign table_pending = table_request & ~table_issued_q;
  assign table_issue_a = table_pending & ~table_select & ~a_request & ~lookup_request;
  assign a_lookup = a_request | lookup_request;
  assign a_enable = a_lookup | table_issue_a;
  assign a_write = table_issue_a & table_write;
  assign a_quadrant = a_request ? a_phase[9:8] : lookup_phase[9:8];

  always_comb begin
    if (a_request) begin
      a_addr = a_phase[7:0];
    end else if (lookup_request) begin
      a_addr = lookup_phase[7:0];
    end else begin
      a_addr = table_addr;
    end
  end

  // table B: refine lane 0, then the register port
  assign table_issue_b = table_pending & table_select & ~b_request;
  assign b_enable = b_request | table_issue_b;
  assign b_write = table_issue_b & table_write;
  assign b_addr = b_request ? b_phase[7:0] : table_addr;

  assign table_issue = table_issue_a | table_issue_b;

  sd_sram_1p_256x32 u_table_a (
    .clk(clk),
    .enable(a_enable),
    .write(a_write),
    .addr(a_addr),
    .wdata(table_wdata),
    .rdata(a_rdata)
  );

  sd_sram_1p_256x32 u_table_b (
    .clk(clk),
    .enable(b_enable),
    .write(b_write),
    .addr(b_addr),
    .wdata(table_wdata),
    .rdata(b_rdata)
  );

  // register port wait, counted until the access is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issued_q <= 1'b0;
      table_wait_q <= '0;
    end else begin
      table_issued_q <= table_request & (table_issued_q | table_issue);
      if (!table_request) begin
        table_wait_q <= '0;
      end else if (table_pending && !table_issue && table_wait_q != 8'hff) begin
        table_wait_q <= table_wait_q + 8'd1;
      end
    end
  end

  assign table_wait_cycles = table_wait_q;
  assign table_wait_event = table_access_q;

  always_ff @(posedge clk) begin
    if (table_wait_event) begin
      assert (table_wait_cycles <= 8'(TABLE_WAIT_BOUND));
    end
  end

  // access flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      a_lookup_q <= 1'b0;
      gather_q <= 1'b0;
      a_quadrant_q <= '0;
      b_read_q <= 1'b0;
      b_lookup_q <= 1'b0;
      b_quadrant_q <= '0;
      table_access_q <= 1'b0;
      a_mapped_q <= 1'b0;
      gather_mapped_q <= 1'b0;
      a_mapped_quadrant_q <= '0;
      b_mapped_q <= 1'b0;
      b_mapped_quadrant_q <= '0;
      table_done_q <= 1'b0;
      lookup_valid_q <= 1'b0;
    end else begin
      a_read_q <= a_enable & ~a_write;
      a_lookup_q <= a_lookup;
      gather_q <= lookup_grant & ~clear;
      a_quadrant_q <= a_quadrant;
      b_read_q <= b_enable & ~b_write;
      b_lookup_q <= b_request;
      b_quadrant_q <= b_phase[9:8];
      table_access_q <= table_issue;
      a_mapped_q <= a_lookup_q;
      gather_mapped_q <= gather_q & ~clear;
      a_mapped_quadrant_q <= a_quadrant_q;
      b_mapped_q <= b_lookup_q;
      b_mapped_quadrant_q <= b_quadrant_q;
      table_done_q <= table_access_q;
      lookup_valid_q <= gather_mapped_q & ~clear;
    end
  end

  // read data lands in flops at the macro pins
  sd_clock_gate u_a_data_gate (
    .clk(clk),
    .enable(a_read_q),
    .test_enable(scan_en),
    .gated_clk(a_data_clk)
  );

  sd_clock_gate u_b_data_gate (
    .clk(clk),
    .enable(b_read_q),
    .test_enable(scan_en),
    .gated_clk(b_data_clk)
  );

  always_ff @(posedge a_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data_q <= '0;
    end else begin
      a_data_q <= a_rdata;
    end
  end

  always_ff @(posedge b_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_data_q <= '0;
    end else begin
      b_data_q <= b_rdata;
    end
  end

  assign table_done = table_done_q;
  assign table_rdata = table_select ? b_data_q : a_data_q;

  // quadrant mapping
  // Negation is 16-bit two's complement, so a table value of -32768 maps to itself.
  always_comb begin
    case (a_mapped_quadrant_q)
      2'd0: begin
        a_cos_d = a_data_q[15:0];
        a_sin_d = a_data_q[31:16];
      end
      2'd1: begin
        a_cos_d = -a_data_q[31:16];
        a_sin_d = a_data_q[15:0];
      end
      2'd2: begin
        a_cos_d = -a_data_q[15:0];
        a_sin_d = -a_data_q[31:16];
      end
      default: begin
        a_cos_d = a_data_q[31:16];
        a_sin_d = -a_data_q[15:0];
      end
    endcase
  end

  always_comb begin
    case (b_mapped_quadrant_q)
      2'd0: begin
        b_cos_d = b_data_q[15:0];
        b_sin_d = b_data_q[31:16];
      end
      2'd1: begin
        b_cos_d = -b_data_q[31:16];
        b_sin_d = b_data_q[15:0];
      end
      2'd2: begin
        b_cos_d = -b_data_q[15:0];
        b_sin_d = -b_data_q[31:16];
      end
      default: begin
        b_cos_d = b_data_q[31:16];
        b_sin_d = -b_data_q[15:0];
      end
    endcase
  end

  sd_clock_gate u_a_out_gate (
    .clk(clk),
    .enable(a_mapped_q),
    .test_enable(scan_en),
    .gated_clk(a_out_clk)
  );

  sd_clock_gate u_b_out_gate (
    .clk(clk),
    .enable(b_mapped_q),
    .test_enable(scan_en),
    .gated_clk(b_out_clk)
  );

  always_ff @(posedge a_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_cos_q <= '0;
      a_sin_q <= '0;
    end else begin
      a_cos_q <= a_cos_d;
      a_sin_q <= a_sin_d;
    end
  end

  always_ff @(posedge b_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_cos_q <= '0;
      b_sin_q <= '0;
    end else begin
      b_cos_q <= b_cos_d;
      b_sin_q <= b_sin_d;
    end
  end

  // table A's output serves refine lane 1 and gather
  assign a_cos = a_cos_q;
  assign a_sin = a_sin_q;
  assign lookup_cos = a_cos_q;
  assign lookup_sin = a_sin_q;
  assign lookup_valid = lookup_valid_q;
  assign b_cos = b_cos_q;
  assign b_sin = b_sin_q;

endmodule
