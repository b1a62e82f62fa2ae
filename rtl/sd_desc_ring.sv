module sd_desc_ring
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        desc_push,
  input  logic [31:0] desc_push_data,
  input  logic [6:0]  desc_push_slot,
  output logic        desc_queue_full,
  output logic        ring_request,
  output logic        ring_write,
  output logic [6:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_grant,
  input  logic [31:0] ring_rdata,
  input  logic        ring_rvalid,
  output logic        desc_valid,
  output logic [31:0] desc_data,
  input  logic        desc_pop,
  output logic [9:0]  desc_wait_cycles,
  output logic        desc_wait_event
);

  localparam int FIELD_BITS = ID_BITS + DOPPLER_BITS;
  localparam int QUEUE_BITS = $clog2(DESC_QUEUE_DEPTH);

  typedef struct packed {
    logic [FIELD_BITS-1:0] fields;
    logic [9:0]            stamp;
  } queue_entry_t;

  logic [9:0]                  time_q;

  queue_entry_t                queue_entries [DESC_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]       head_q;
  logic [QUEUE_BITS-1:0]       tail_q;
  logic [QUEUE_BITS:0]         count_q;

  logic                        request_q;
  logic                        write_q;
  logic [SLOT_BITS-1:0]        addr_q;
  queue_entry_t                request_entry_q;

  logic [SLOT_BITS:0]          written_q;
  logic [SLOT_BITS:0]          fetched_q;
  logic [1:0]                  reserved_q;
  logic [1:0]                  issued_q;

  logic [FIELD_BITS-1:0]       first_q;
  logic [FIELD_BITS-1:0]       second_q;
  logic [1:0]                  held_q;

  logic [9:0]                  wait_q;
  logic                        wait_event_q;

  logic                        load;
  logic                        load_read;
  logic                        load_write;
  logic                        granted_write;
  logic                        take;
  logic [FIELD_BITS-1:0]       ring_fields;
  logic                        request_clk;
  logic                        first_clk;
  logic                        second_clk;
  logic                        first_load;
  logic                        second_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 10'd1;
    end
  end

  // queue storage, one gated row per entry
  for (genvar e = 0; e < DESC_QUEUE_DEPTH; e++) begin : gen_entry
    logic         entry_clk;
    queue_entry_t entry_q;

    sd_clock_gate u_gate (
      .clk(clk),
      .enable(desc_push & (tail_q == QUEUE_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {desc_push_data[31:20], desc_push_data[9:2], time_q};
      end
    end

    assign queue_entries[e] = entry_q;
  end

  assign desc_queue_full = count_q[QUEUE_BITS];

  // ring access: a prefetch read when one is possible, otherwise the oldest queued write
  assign load = ~request_q | ring_grant;
  assign load_read = load & (written_q != fetched_q) & (reserved_q != 2'd2);
  assign load_write = load & ~load_read & (count_q != '0);
  assign granted_write = request_q & write_q & ring_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      request_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      written_q <= '0;
      fetched_q <= '0;
      reserved_q <= '0;
      issued_q <= '0;
    end else if (clear) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      request_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      written_q <= '0;
      fetched_q <= '0;
      reserved_q <= '0;
      issued_q <= '0;
    end else begin
      if (desc_push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (load_write) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (QUEUE_BITS + 1)'(desc_push) - (QUEUE_BITS + 1)'(load_write);

      if (load) begin
        request_q <= load_read | load_write;
        write_q <= load_write;
      end
      if (load_read) begin
        addr_q <= fetched_q[SLOT_BITS-1:0];
        fetched_q <= fetched_q + 1'b1;
      end
      if (load_write) begin
        addr_q <= written_q[SLOT_BITS-1:0];
        written_q <= written_q + 1'b1;
      end
      reserved_q <= reserved_q + 2'(load_read) - 2'(desc_pop);

      // the bank-0 capture flop returns a granted read two cycles later
      issued_q <= {issued_q[0], request_q & ~write_q & ring_grant};
    end
  end

  sd_clock_gate u_request_gate (
    .clk(clk),
    .enable(load_write),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_entry_q <= '0;
    end else begin
      request_entry_q <= queue_entries[head_q];
    end
  end

  assign ring_request = request_q;
  assign ring_write = write_q;
  assign ring_addr = addr_q;
  assign ring_wdata = {request_entry_q.fields[FIELD_BITS-1:DOPPLER_BITS], 10'd0,
                       request_entry_q.fields[DOPPLER_BITS-1:0], 2'd0};

  // two prefetched descriptors
  assign take = issued_q[1];
  assign ring_fields = {ring_rdata[31:20], ring_rdata[9:2]};
  assign first_load = take & ((held_q == 2'd0) | (held_q == 2'd1 & desc_pop)) | desc_pop & (held_q == 2'd2);
  assign second_load = take & ((held_q == 2'd1 & ~desc_pop) | (held_q == 2'd2 & desc_pop));

  sd_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  sd_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
    end else begin
      first_q <= (held_q == 2'd2) ? second_q : ring_fields;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= '0;
    end else begin
      second_q <= ring_fields;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (clear) begin
      held_q <= '0;
    end else begin
      held_q <= held_q + 2'(take) - 2'(desc_pop);
    end
  end

  assign desc_valid = held_q != 2'd0;
  assign desc_data = {first_q[FIELD_BITS-1:DOPPLER_BITS], 10'd0, first_q[DOPPLER_BITS-1:0], 2'd0};

  // wait from push to ring write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
      wait_event_q <= 1'b0;
    end else begin
      wait_q <= time_q - request_entry_q.stamp;
      wait_event_q <= granted_write & ~clear;
    end
  end

  assign desc_wait_cycles = wait_q;
  assign desc_wait_event = wait_event_q;

  // queue bound, slot order, wait bound and read return
  always_comb begin
    if (rst_n && desc_push) begin
      assert (!desc_queue_full);
      assert (desc_push_slot == written_q[SLOT_BITS-1:0] + SLOT_BITS'(count_q));
    end
    if (rst_n && granted_write) begin
      assert (time_q - request_entry_q.stamp <= 10'(DESC_WAIT_BOUND));
    end
    if (rst_n && !clear && take) begin
      assert (ring_rvalid);
    end
  end

endmodule
