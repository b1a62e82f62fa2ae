`timescale 1ns / 1ps

module tb_front;
  import sd_pkg::*;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_WORDS = 33 * 1024;
  localparam int BEAT = 0;
  localparam int CLEAR = 1;
  localparam int RESET = 2;
  localparam int ENABLE_OFF = 3;
  localparam int IDLE = 4;
  localparam int DRAIN = 5;
  localparam int END = 15;

  // configuration
  string       test_name;
  int          seed;
  real         period_ns = 7.30;
  int          gap_percent;
  int          ring_percent;
  bit          ring_beam;
  int          lookup_percent;
  bit          lookup_lane;
  int          release_min;
  int          release_max;

  logic [127:0] stimulus [MAX_ITEMS];
  logic [31:0]  expected [MAX_WORDS];
  logic [31:0]  table_a [256];
  logic [31:0]  counts [3];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  int   enable_off = 0;
  logic enable_on = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // units
  logic              snap_valid = 1'b0;
  logic              snap_ready;
  logic              snap_last = 1'b0;
  logic [63:0]       snap_data = '0;
  logic [31:0]       snap_desc = '0;
  logic              store_write;
  logic [2:0]        store_bank;
  logic [7:0]        store_addr;
  logic [63:0]       store_wdata;
  logic              store_read_next;
  logic              slot_commit;
  logic              slot_free;
  logic [7:0]        slots_used;
  logic              desc_push;
  logic [31:0]       desc_push_data;
  logic [6:0]        desc_push_slot;
  logic              desc_queue_full;
  logic              framing_error;
  logic              discard;
  logic              ring_request;
  logic              ring_write;
  logic [6:0]        ring_addr;
  logic [31:0]       ring_wdata;
  logic              ring_grant;
  logic [31:0]       ring_rdata = '0;
  logic              ring_rvalid = 1'b0;
  logic              desc_valid;
  logic [31:0]       desc_data;
  logic              desc_pop;
  logic [9:0]        desc_wait_cycles;
  logic              desc_wait_event;
  logic              read;
  logic [7:0]        read_addr;
  logic [1:0]        pair_select;
  logic [3:0][31:0]  pair_data;
  logic [1:0]        entry_free;
  logic              entry_write;
  logic [4:0]        entry_index;
  sample_t           entry_wdata;
  logic              entry_select;
  tag_t              entry_tag;
  logic              entry_done;
  logic              lookup_request;
  logic [9:0]        lookup_phase;
  logic              lookup_grant;
  logic signed [15:0] lookup_cos = '0;
  logic signed [15:0] lookup_sin = '0;
  logic              lookup_valid = 1'b0;

  sd_ingest u_ingest (
    .clk(clk), .rst_n(rst_n), .clear(clear), .scan_en(scan_en), .enable(enable),
    .snap_valid(snap_valid), .snap_ready(snap_ready), .snap_last(snap_last), .snap_data(snap_data),
    .snap_desc(snap_desc), .store_write(store_write), .store_bank(store_bank), .store_addr(store_addr),
    .store_wdata(store_wdata), .store_read_next(store_read_next), .slot_commit(slot_commit),
    .slot_free(slot_free), .slots_used(slots_used), .desc_push(desc_push), .desc_push_data(desc_push_data),
    .desc_push_slot(desc_push_slot), .desc_queue_full(desc_queue_full), .framing_error(framing_error),
    .discard(discard)
  );

  sd_desc_ring u_desc_ring (
    .clk(clk), .rst_n(rst_n), .clear(clear), .scan_en(scan_en), .desc_push(desc_push),
    .desc_push_data(desc_push_data), .desc_push_slot(desc_push_slot), .desc_queue_full(desc_queue_full),
    .ring_request(ring_request), .ring_write(ring_write), .ring_addr(ring_addr), .ring_wdata(ring_wdata),
    .ring_grant(ring_grant), .ring_rdata(ring_rdata), .ring_rvalid(ring_rvalid), .desc_valid(desc_valid),
    .desc_data(desc_data), .desc_pop(desc_pop), .desc_wait_cycles(desc_wait_cycles),
    .desc_wait_event(desc_wait_event)
  );

  sd_store u_store (
    .clk(clk), .rst_n(rst_n), .clear(clear), .scan_en(scan_en), .store_write(store_write),
    .store_bank(store_bank), .store_addr(store_addr), .store_wdata(store_wdata), .read(read),
    .read_addr(read_addr), .pair_select(pair_select), .pair_data(pair_data)
  );

  sd_gather u_gather (
    .clk(clk), .rst_n(rst_n), .clear(clear), .scan_en(scan_en), .slots_used(slots_used),
    .slot_free(slot_free), .store_read_next(store_read_next), .read(read), .read_addr(read_addr),
    .pair_select(pair_select), .pair_data(pair_data), .desc_valid(desc_valid), .desc_data(desc_data),
    .desc_pop(desc_pop), .entry_free(entry_free), .entry_write(entry_write), .entry_index(entry_index),
    .entry_wdata(entry_wdata), .entry_select(entry_select), .entry_tag(entry_tag), .entry_done(entry_done),
    .lookup_request(lookup_request), .lookup_phase(lookup_phase), .lookup_grant(lookup_grant),
    .lookup_cos(lookup_cos), .lookup_sin(lookup_sin), .lookup_valid(lookup_valid)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FFT bank 0 stand-in: grants in random cycles or outside the butterfly window of each 256 cycles
  logic [31:0] ring_memory [128];
  logic        ring_free = 1'b0;
  logic [31:0] ring_read_q = '0;
  logic        ring_read_valid_q = 1'b0;

  always @(negedge clk) begin
    if (ring_beam) begin
      ring_free <= ((cycle % 256) < 32 || (cycle % 256) >= 224) && ($urandom_range(99) < ring_percent);
    end else begin
      ring_free <= $urandom_range(99) < ring_percent;
    end
  end

  assign ring_grant = ring_free;

  always @(posedge clk) begin
    ring_read_valid_q <= 1'b0;
    if (ring_request && ring_grant) begin
      if (ring_write) begin
        ring_memory[ring_addr] <= ring_wdata;
      end else begin
        ring_read_q <= ring_memory[ring_addr];
        ring_read_valid_q <= 1'b1;
      end
    end
    ring_rdata <= ring_read_q;
    ring_rvalid <= ring_read_valid_q;
  end

  // table A stand-in: refused in random cycles and, with a second refine lane, 16 of every 68 cycles
  logic       lookup_free = 1'b0;
  logic [1:0] lookup_pipe_valid = '0;
  logic [9:0] lookup_pipe_phase [2];

  always @(negedge clk) begin
    lookup_free <= ($urandom_range(99) < lookup_percent) && !(lookup_lane && (cycle % 68) < 16);
  end

  assign lookup_grant = lookup_free;

  function automatic logic [31:0] table_lookup(input logic [9:0] phase);
    logic signed [15:0] c;
    logic signed [15:0] s;
    c = table_a[phase[7:0]][15:0];
    s = table_a[phase[7:0]][31:16];
    case (phase[9:8])
      2'd0: return {s, c};
      2'd1: return {c, 16'(-s)};
      2'd2: return {16'(-s), 16'(-c)};
      default: return {16'(-c), s};
    endcase
  endfunction

  always @(posedge clk) begin
    lookup_pipe_valid <= {lookup_pipe_valid[0], lookup_request && lookup_grant};
    lookup_pipe_phase[0] <= lookup_phase;
    lookup_pipe_phase[1] <= lookup_pipe_phase[0];
    lookup_valid <= lookup_pipe_valid[1];
    {lookup_sin, lookup_cos} <= table_lookup(lookup_pipe_phase[1]);
  end

  // snapshot-buffer stand-in and checker
  typedef enum int {ENTRY_FREE, ENTRY_FILLING, ENTRY_FULL} entry_state_t;
  entry_state_t entry_state [2];
  longint       entry_release [2];
  int           release_next = 0;
  int           fill_next = 0;
  int           match = 0;
  int           match_at_fill = 0;
  int           index_next = 0;
  int           expected_count;
  int           entries_checked = 0;
  int           elements_checked = 0;
  int           commits_since_clear = 0;
  int           done_since_clear = 0;

  assign entry_free = {entry_state[1] == ENTRY_FREE, entry_state[0] == ENTRY_FREE};

  function automatic bit entry_matches(input int at, input tag_t tag);
    return expected[at][19:8] == tag.id && expected[at][7:0] == tag.doppler;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || clear) begin
      entry_state[0] <= ENTRY_FREE;
      entry_state[1] <= ENTRY_FREE;
      release_next <= 0;
      fill_next <= 0;
      index_next <= 0;
      commits_since_clear <= 0;
      done_since_clear <= 0;
    end else begin
      if (slot_commit) begin
        commits_since_clear <= commits_since_clear + 1;
      end
      if (entry_write) begin
        int at;
        if (entry_select != fill_next[0]) begin
          fail($sformatf("entry %0d written, entry %0d expected", entry_select, fill_next));
        end
        if (entry_index != 5'(index_next)) begin
          fail($sformatf("element %0d written, %0d expected", entry_index, index_next));
        end
        index_next <= (index_next + 1) % 32;
        at = match;
        if (entry_index == 0) begin
          entry_state[entry_select] <= ENTRY_FILLING;
          while (at < expected_count && expected[33 * at][31] && !entry_matches(33 * at, entry_tag)) begin
            at++;
          end
          if (at >= expected_count || !entry_matches(33 * at, entry_tag)) begin
            fail($sformatf("detection id %0d k %0d not expected here", entry_tag.id, entry_tag.doppler));
          end
          match <= at;
        end
        if (at < expected_count && entry_wdata !== expected[33 * at + 1 + int'(entry_index)]) begin
          fail($sformatf("id %0d element %0d: %08x, model %08x", entry_tag.id, entry_index, entry_wdata,
                         expected[33 * at + 1 + int'(entry_index)]));
        end
        elements_checked++;
      end
      if (entry_done) begin
        if (!entry_matches(33 * match, entry_tag)) begin
          fail($sformatf("tag id %0d k %0d at entry_done, model id %0d k %0d", entry_tag.id, entry_tag.doppler,
                         expected[33 * match][19:8], expected[33 * match][7:0]));
        end
        entry_state[entry_select] <= ENTRY_FULL;
        entry_release[entry_select] <= cycle + longint'($urandom_range(release_max, release_min));
        fill_next <= 1 - fill_next;
        match <= match + 1;
        entries_checked++;
        done_since_clear <= done_since_clear + 1;
      end
      if (entry_state[release_next] == ENTRY_FULL && cycle >= entry_release[release_next]) begin
        entry_state[release_next] <= ENTRY_FREE;
        release_next <= 1 - release_next;
      end
    end
  end

  // port and store rules
  int     read_cycles = 0;
  int     held_writes = 0;
  int     full_cycles = 0;
  int     wait_max = 0;
  int     waits = 0;
  int     queue_max = 0;
  int     discards = 0;
  logic   enable_at_edge = 1'b0;
  longint first_beat = -1;
  longint last_beat = 0;
  int     beats_taken = 0;
  longint pop_cycle = 0;
  int     gather_max = 0;

  always @(posedge clk) begin
    enable_at_edge <= enable;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (read && store_write) begin
        fail("store read and write in one cycle");
      end
      if (read && snap_ready) begin
        fail("snap_ready high while gather reads the store");
      end
      if (!enable_at_edge && snap_ready) begin
        fail("snap_ready high after enable was 0");
      end
      if (slots_used > 8'd128) begin
        fail("more than 128 slots in use");
      end
      if (slots_used == 8'd128 && snap_ready) begin
        fail("snap_ready high with no free slot");
      end
      if (framing_error != discard) begin
        fail("framing_error and discard differ");
      end
      read_cycles += int'(read);
      held_writes += int'(u_ingest.pending_q && u_ingest.read_now_q);
      full_cycles += int'(slots_used == 8'd128);
      discards += int'(discard);
      if (snap_valid && snap_ready) begin
        first_beat = (first_beat < 0) ? cycle : first_beat;
        last_beat = cycle;
        beats_taken++;
      end
      if (desc_pop) begin
        pop_cycle = cycle;
      end
      if (entry_done && int'(cycle - pop_cycle) > gather_max) begin
        gather_max = int'(cycle - pop_cycle);
      end
      if (desc_wait_event) begin
        waits++;
        wait_max = (int'(desc_wait_cycles) > wait_max) ? int'(desc_wait_cycles) : wait_max;
      end
      if (int'(u_desc_ring.count_q) > queue_max) begin
        queue_max = int'(u_desc_ring.count_q);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && snap_ready) begin
      fail("snap_ready high in reset");
    end
  end

  // control while a beat waits
  always @(negedge clk) begin
    if (enable_off > 0) begin
      enable_off <= enable_off - 1;
    end
  end

  assign enable = enable_on && enable_off == 0;

  // detector
  task automatic wait_drain();
    longint limit;
    limit = cycle + 200000;
    @(negedge clk);
    while (!(!u_ingest.pending_q && commits_since_clear == done_since_clear && entry_free == 2'b11 && slots_used == 0 &&
             !u_gather.busy_q)) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("drain timed out");
        break;
      end
    end
  endtask

  task automatic send_beat(input logic [127:0] item);
    int gap;
    gap = ($urandom_range(99) < gap_percent) ? $urandom_range(3, 1) : 0;
    repeat (gap) @(negedge clk);
    snap_valid = 1'b1;
    snap_last = item[96];
    snap_desc = item[95:64];
    snap_data = item[63:0];
    forever begin
      logic taken;
      taken = snap_ready;
      @(negedge clk);
      if (taken) begin
        break;
      end
    end
    snap_valid = 1'b0;
    snap_last = 1'b0;
  endtask

  task automatic apply_reset(input int cycles);
    enable_on = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    enable_on = 1'b1;
  endtask

  initial begin
    int items;
    int at;
    string directory;
    if (!$value$plusargs("test=%s", test_name)) test_name = "framing";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gap_percent = 20;
    ring_percent = 50;
    ring_beam = 1'b0;
    lookup_percent = 70;
    lookup_lane = 1'b0;
    release_min = 5;
    release_max = 60;
    case (test_name)
      "full": begin
        gap_percent = 0;
        release_min = 600;
        release_max = 800;
      end
      "burst": begin
        gap_percent = 0;
        ring_percent = 100;
        ring_beam = 1'b1;
        lookup_lane = 1'b1;
        release_min = 390;
        release_max = 410;
      end
      "random": begin
        gap_percent = 30;
        ring_percent = 30;
        lookup_percent = 50;
        lookup_lane = 1'b1;
        release_min = 0;
        release_max = 500;
      end
      default: ;
    endcase
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ring_percent=%d", ring_percent));
    void'($value$plusargs("lookup_percent=%d", lookup_percent));
    void'($value$plusargs("release_min=%d", release_min));
    void'($value$plusargs("release_max=%d", release_max));
    void'($urandom(seed));
    directory = {"build/front/", test_name};
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/table.hex"}, table_a);
    $readmemh({directory, "/counts.hex"}, counts);
    items = int'(counts[0]);
    expected_count = int'(counts[1]);
    $display("test %s: %0d items, %0d detections, %0d discards in the model", test_name, items,
             expected_count, counts[2]);

    @(negedge clk);
    apply_reset(3);
    for (at = 0; at < items; at++) begin
      logic [127:0] item;
      item = stimulus[at];
      case (int'(item[127:124]))
        BEAT: send_beat(item);
        CLEAR: begin
          if (item[100]) wait_drain();
          clear = 1'b1;
          @(negedge clk);
          clear = 1'b0;
        end
        RESET: begin
          if (item[100]) wait_drain();
          apply_reset(int'(item[31:0]));
        end
        ENABLE_OFF: enable_off = int'(item[31:0]);
        IDLE: repeat (int'(item[31:0])) @(negedge clk);
        DRAIN: wait_drain();
        default: break;
      endcase
    end
    repeat (20) @(negedge clk);

    while (match < expected_count && expected[33 * match][31]) begin
      match++;
    end
    if (match != expected_count) begin
      fail($sformatf("%0d of %0d detections gathered", match, expected_count));
    end
    if (discards != int'(counts[2])) begin
      fail($sformatf("%0d discards, model %0d", discards, counts[2]));
    end
    $display("compared %0d entries, %0d elements and tags with the model; %0d discards", entries_checked,
             elements_checked, discards);
    $display("store: %0d read cycles, %0d writes held by a read, %0d cycles with all 128 slots in use",
             read_cycles, held_writes, full_cycles);
    $display("descriptors: %0d ring writes, queue depth at most %0d, FIGURE desc_wait_max %0d", waits, queue_max,
             wait_max);
    $display("ingest: %0d beats taken in %0d cycles; gather: at most %0d cycles from desc_pop to entry_done",
             beats_taken, last_beat - first_beat + 1, gather_max);
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(50ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
