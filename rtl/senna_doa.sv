module senna_doa
  import sd_pkg::*;
#(
  parameter int ROT_LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_csr,
  input  logic        rst_n,

  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        snap_last,
  input  logic [63:0] snap_data,
  input  logic [31:0] snap_desc,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  core_rst_n;
  logic                  csr_clock;
  logic                  ingest_rst_n;
  logic                  desc_ring_rst_n;
  logic                  store_rst_n;
  logic                  gather_rst_n;
  logic                  snapbuf_rst_n;
  logic                  fft_rst_n;
  logic                  newton_rst_n;
  logic                  sincos_rst_n;
  logic                  result_rst_n;
  logic                  csr_core_rst_n;
  logic                  csr_rst_n;

  logic                  enable;
  logic                  clear;
  logic                  busy;

  logic                  store_write;
  logic [2:0]            store_bank;
  logic [7:0]            store_addr;
  logic [63:0]           store_wdata;
  logic                  store_read_next;
  logic                  slot_free;
  logic [7:0]            slots_used;
  logic                  framing_error;
  logic                  discard;

  logic                  desc_push;
  logic [31:0]           desc_push_data;
  logic [6:0]            desc_push_slot;
  logic                  desc_queue_full;
  logic                  ring_request;
  logic                  ring_write;
  logic [6:0]            ring_addr;
  logic [31:0]           ring_wdata;
  logic                  ring_grant;
  logic [31:0]           ring_rdata;
  logic                  ring_rvalid;
  logic                  desc_valid;
  logic [31:0]           desc_data;
  logic                  desc_pop;
  logic [9:0]            desc_wait_cycles;
  logic                  desc_wait_event;

  logic                  store_read;
  logic [7:0]            store_read_addr;
  logic [1:0]            pair_select;
  logic [3:0][31:0]      pair_data;

  logic                  lookup_request;
  logic [PHASE_BITS-1:0] lookup_phase;
  logic                  lookup_grant;
  logic                  lookup_valid;
  logic signed [15:0]    lookup_cos;
  logic signed [15:0]    lookup_sin;

  logic [1:0]            entry_free;
  logic                  entry_write;
  logic [4:0]            entry_index;
  sample_t               entry_wdata;
  logic                  entry_select;
  tag_t                  entry_tag;
  logic                  entry_done;
  logic [1:0]            beam_pending;
  logic                  beam_take;
  logic                  beam_entry;
  logic                  fft_entry;
  logic [4:0]            fft_index;
  sample_t               fft_sample;
  logic                  refine_entry;
  logic [4:0]            refine_index [ROT_LANES];
  sample_t               refine_sample [ROT_LANES];
  tag_t                  tag [2];
  logic                  refine_release;
  logic [9:0]            loop_cycles;
  logic                  loop_event;

  logic                  peak_valid;
  logic [5:0]            peak_bin;
  logic                  peak_entry;
  logic                  peak_ready;

  logic                  a_request;
  logic [PHASE_BITS-1:0] a_phase;
  logic signed [15:0]    a_cos;
  logic signed [15:0]    a_sin;
  logic                  b_request;
  logic [PHASE_BITS-1:0] b_phase;
  logic signed [15:0]    b_cos;
  logic signed [15:0]    b_sin;
  logic                  result_valid;
  result_t               result;
  logic                  result_ready;
  logic                  singular_event;
  logic [7:0]            iteration_cycles;
  logic                  iteration_event;

  logic                  table_request;
  logic                  table_select;
  logic                  table_write;
  logic [7:0]            table_addr;
  logic [31:0]           table_wdata;
  logic                  table_done;
  logic [31:0]           table_rdata;
  logic [7:0]            table_wait_cycles;
  logic                  table_wait_event;

  logic                  result_taken;

  // clocks and resets
  sd_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  // release stage per unit
  // Each unit's reset leaves through a register of its own, placed with the unit's registers, so that no reset
  // net spans the die. All of them sample the one synchronized reset, so every unit leaves reset in the same cycle.
  sd_reset_release u_release_ingest (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(ingest_rst_n)
  );

  sd_reset_release u_release_desc_ring (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(desc_ring_rst_n)
  );

  sd_reset_release u_release_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(store_rst_n)
  );

  sd_reset_release u_release_gather (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(gather_rst_n)
  );

  sd_reset_release u_release_snapbuf (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(snapbuf_rst_n)
  );

  sd_reset_release u_release_fft (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(fft_rst_n)
  );

  sd_reset_release u_release_newton (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(newton_rst_n)
  );

  sd_reset_release u_release_sincos (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(sincos_rst_n)
  );

  sd_reset_release u_release_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(result_rst_n)
  );

  sd_reset_release u_release_csr_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_release_n(csr_core_rst_n)
  );

  sd_clock_mux u_csr_clock (
    .clk_functional(clk_csr),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(csr_clock)
  );

  sd_reset_sync u_reset_csr (
    .clk(csr_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(csr_rst_n)
  );

  // ingest and store
  sd_ingest u_ingest (
    .clk(clk_core),
    .rst_n(ingest_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .enable(enable),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_last(snap_last),
    .snap_data(snap_data),
    .snap_desc(snap_desc),
    .store_write(store_write),
    .store_bank(store_bank),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_read_next(store_read_next),
    .slot_commit(),
    .slot_free(slot_free),
    .slots_used(slots_used),
    .desc_push(desc_push),
    .desc_push_data(desc_push_data),
    .desc_push_slot(desc_push_slot),
    .desc_queue_full(desc_queue_full),
    .framing_error(framing_error),
    .discard(discard)
  );

  sd_desc_ring u_desc_ring (
    .clk(clk_core),
    .rst_n(desc_ring_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .desc_push(desc_push),
    .desc_push_data(desc_push_data),
    .desc_push_slot(desc_push_slot),
    .desc_queue_full(desc_queue_full),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_grant(ring_grant),
    .ring_rdata(ring_rdata),
    .ring_rvalid(ring_rvalid),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .desc_wait_cycles(desc_wait_cycles),
    .desc_wait_event(desc_wait_event)
  );

  sd_store u_store (
    .clk(clk_core),
    .rst_n(store_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .store_write(store_write),
    .store_bank(store_bank),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .read(store_read),
    .read_addr(store_read_addr),
    .pair_select(pair_select),
    .pair_data(pair_data)
  );

  // gather and snapshot buffer
  sd_gather u_gather (
    .clk(clk_core),
    .rst_n(gather_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .slots_used(slots_used),
    .slot_free(slot_free),
    .store_read_next(store_read_next),
    .read(store_read),
    .read_addr(store_read_addr),
    .pair_select(pair_select),
    .pair_data(pair_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .entry_free(entry_free),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_wdata(entry_wdata),
    .entry_select(entry_select),
    .entry_tag(entry_tag),
    .entry_done(entry_done),
    .lookup_request(lookup_request),
    .lookup_phase(lookup_phase),
    .lookup_grant(lookup_grant),
    .lookup_cos(lookup_cos),
    .lookup_sin(lookup_sin),
    .lookup_valid(lookup_valid)
  );

  sd_snapbuf #(
    .ROT_LANES(ROT_LANES)
  ) u_snapbuf (
    .clk(clk_core),
    .rst_n(snapbuf_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_wdata(entry_wdata),
    .entry_select(entry_select),
    .entry_tag(entry_tag),
    .entry_done(entry_done),
    .entry_free(entry_free),
    .beam_pending(beam_pending),
    .beam_take(beam_take),
    .beam_entry(beam_entry),
    .fft_entry(fft_entry),
    .fft_index(fft_index),
    .fft_sample(fft_sample),
    .refine_entry(refine_entry),
    .refine_index(refine_index),
    .refine_sample(refine_sample),
    .tag(tag),
    .refine_release(refine_release),
    .peak_valid(peak_valid),
    .peak_entry(peak_entry),
    .peak_ready(peak_ready),
    .result_stalled(result_valid && !result_ready),
    .loop_cycles(loop_cycles),
    .loop_event(loop_event)
  );

  // beam and refine
  sd_fft u_fft (
    .clk(clk_core),
    .rst_n(fft_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .beam_pending(beam_pending),
    .beam_take(beam_take),
    .beam_entry(beam_entry),
    .fft_entry(fft_entry),
    .fft_index(fft_index),
    .fft_sample(fft_sample),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_grant(ring_grant),
    .ring_rdata(ring_rdata),
    .ring_rvalid(ring_rvalid),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_entry(peak_entry),
    .peak_ready(peak_ready)
  );

  sd_newton #(
    .ROT_LANES(ROT_LANES)
  ) u_newton (
    .clk(clk_core),
    .rst_n(newton_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_entry(peak_entry),
    .peak_ready(peak_ready),
    .refine_entry(refine_entry),
    .refine_index(refine_index),
    .refine_sample(refine_sample),
    .tag(tag),
    .refine_release(refine_release),
    .a_request(a_request),
    .a_phase(a_phase),
    .a_cos(a_cos),
    .a_sin(a_sin),
    .b_request(b_request),
    .b_phase(b_phase),
    .b_cos(b_cos),
    .b_sin(b_sin),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready),
    .singular_event(singular_event),
    .iteration_cycles(iteration_cycles),
    .iteration_event(iteration_event)
  );

  sd_sincos u_sincos (
    .clk(clk_core),
    .rst_n(sincos_rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .lookup_request(lookup_request),
    .lookup_phase(lookup_phase),
    .lookup_grant(lookup_grant),
    .lookup_valid(lookup_valid),
    .lookup_cos(lookup_cos),
    .lookup_sin(lookup_sin),
    .a_request(a_request),
    .a_phase(a_phase),
    .a_cos(a_cos),
    .a_sin(a_sin),
    .b_request(b_request),
    .b_phase(b_phase),
    .b_cos(b_cos),
    .b_sin(b_sin),
    .table_request(table_request),
    .table_select(table_select),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .table_wait_cycles(table_wait_cycles),
    .table_wait_event(table_wait_event)
  );

  // result and registers
  sd_result u_result (
    .clk(clk_core),
    .rst_n(result_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_taken(result_taken)
  );

  // a detection is stored, in a snapshot-buffer entry, held as a peak, in the refiner or offered
  // The refiner accepts a peak only when it holds nothing, so a low peak_ready marks it busy.
  assign busy = (slots_used != 8'd0) | ~&entry_free | peak_valid | ~peak_ready | res_valid;

  sd_csr u_csr (
    .clk(clk_core),
    .rst_n(csr_core_rst_n),
    .scan_en(scan_en),
    .csr_clk(csr_clock),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .enable(enable),
    .clear(clear),
    .framing_error(framing_error),
    .discard(discard),
    .singular_event(singular_event),
    .result_taken(result_taken),
    .busy(busy),
    .iteration_cycles(iteration_cycles),
    .iteration_event(iteration_event),
    .loop_cycles(loop_cycles),
    .loop_event(loop_event),
    .desc_wait_cycles(desc_wait_cycles),
    .desc_wait_event(desc_wait_event),
    .table_wait_cycles(table_wait_cycles),
    .table_wait_event(table_wait_event),
    .table_request(table_request),
    .table_select(table_select),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

  // chains are connected by scan insertion
  assign scan_out = 8'd0;

endmodule
