module sd_ingest
  import sd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        snap_last,
  input  logic [63:0] snap_data,
  input  logic [31:0] snap_desc,
  output logic        store_write,
  output logic [2:0]  store_bank,
  output logic [7:0]  store_addr,
  output logic [63:0] store_wdata,
  input  logic        store_read_next,
  output logic        slot_commit,
  input  logic        slot_free,
  output logic [7:0]  slots_used,
  output logic        desc_push,
  output logic [31:0] desc_push_data,
  output logic [6:0]  desc_push_slot,
  input  logic        desc_queue_full,
  output logic        framing_error,
  output logic        discard
);

  logic                 ready_q;
  logic                 read_now_q;
  logic [3:0]           beat_q;
  logic                 drop_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [7:0]           used_q;
  logic                 error_q;

  logic                 pending_q;
  logic                 pending_commit_q;
  logic [2:0]           bank_q;
  logic [7:0]           addr_q;
  logic [63:0]          data_q;
  logic [ID_BITS-1:0]   id_q;
  logic [DOPPLER_BITS-1:0] doppler_q;

  logic                 accept;
  logic                 last_beat;
  logic                 in_frame;
  logic                 write_beat;
  logic                 commit_beat;
  logic                 error_beat;
  logic [7:0]           taken_next;
  logic                 data_clk;
  logic                 desc_clk;

  // framing
  assign accept = snap_valid & ready_q;
  assign last_beat = beat_q == 4'd15;
  assign in_frame = accept & ~drop_q;
  assign write_beat = in_frame & (snap_last == last_beat);
  assign commit_beat = in_frame & snap_last & last_beat;
  assign error_beat = in_frame & (snap_last != last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      drop_q <= 1'b0;
      slot_q <= '0;
      error_q <= 1'b0;
    end else if (clear) begin
      // A beat taken in the clear's cycle that ends a misframed detection still counts as a discard.
      beat_q <= '0;
      drop_q <= 1'b0;
      slot_q <= '0;
      error_q <= error_beat;
    end else begin
      error_q <= error_beat;
      if (in_frame) begin
        beat_q <= snap_last ? 4'd0 : beat_q + 4'd1;
      end
      if (error_beat & last_beat) begin
        drop_q <= 1'b1;
      end else if (accept & snap_last) begin
        drop_q <= 1'b0;
      end
      if (commit_beat) begin
        slot_q <= slot_q + 1'b1;
      end
    end
  end

  assign framing_error = error_q;
  assign discard = error_q;

  // write stage, held for one cycle when gather reads the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_now_q <= 1'b0;
      pending_q <= 1'b0;
      pending_commit_q <= 1'b0;
      bank_q <= '0;
      addr_q <= '0;
    end else begin
      read_now_q <= store_read_next;
      if (clear) begin
        pending_q <= 1'b0;
        pending_commit_q <= 1'b0;
      end else if (write_beat) begin
        pending_q <= 1'b1;
        pending_commit_q <= commit_beat;
        bank_q <= beat_q[3:1];
        addr_q <= {slot_q, beat_q[0]};
      end else if (!read_now_q) begin
        pending_q <= 1'b0;
        pending_commit_q <= 1'b0;
      end
    end
  end

  sd_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= snap_data;
    end
  end

  sd_clock_gate u_desc_gate (
    .clk(clk),
    .enable(commit_beat),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_q <= '0;
      doppler_q <= '0;
    end else begin
      id_q <= snap_desc[31:20];
      doppler_q <= snap_desc[9:2];
    end
  end

  assign store_write = pending_q & ~read_now_q;
  assign store_bank = bank_q;
  assign store_addr = addr_q;
  assign store_wdata = data_q;

  // commit and descriptor push with the last write
  assign slot_commit = store_write & pending_commit_q;
  assign desc_push = slot_commit;
  assign desc_push_slot = addr_q[7:1];
  assign desc_push_data = {id_q, 10'd0, doppler_q, 2'd0};

  // slot occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (clear) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + {7'd0, slot_commit} - {7'd0, slot_free};
    end
  end

  assign slots_used = used_q;

  // A committed slot still in the write stage counts as taken, so that the beat after a commit never lands in
  // the oldest slot of a full ring.
  assign taken_next = used_q - {7'd0, slot_free} + {7'd0, pending_commit_q | commit_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ~store_read_next & ~desc_queue_full & (taken_next < 8'(SLOTS));
    end
  end

  assign snap_ready = ready_q;

endmodule
