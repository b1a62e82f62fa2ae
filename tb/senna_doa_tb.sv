`timescale 1ns/1ps

module senna_doa_tb;

  // sizes and bounds
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_EVENTS = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int HISTORY = 16;

  localparam logic [31:0] ID_VALUE = 32'h5D0A_0001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_RESULTS = 12'h003;
  localparam logic [11:0] ADDR_DISCARDS = 12'h004;
  localparam logic [11:0] ADDR_PERF_ITER = 12'h005;
  localparam logic [11:0] ADDR_PERF_LOOP = 12'h006;
  localparam logic [11:0] ADDR_PERF_DESC = 12'h007;
  localparam logic [11:0] ADDR_PERF_TABLE = 12'h008;
  localparam logic [11:0] ADDR_TABLE_A = 12'h800;
  localparam logic [11:0] ADDR_TABLE_B = 12'hC00;

  localparam int ITER_BOUND = 68;
  localparam int LOOP_BOUND = 480;
  localparam int DESC_BOUND = 256;
  localparam int TABLE_BOUND = 68;
  localparam int DETECTION_BOUND = 256;
  localparam int BACKPRESSURE_CYCLES = 5000;
  localparam int STORE_SLOTS = 128;
  localparam int BURST_DETECTIONS = 128;
  localparam int BURST_SLACK_CYCLES = 64;
  localparam int STEADY_SKIP = 16;
  // refine reads the 32 elements of an entry in each of three iterations, at most two a cycle (two lanes), and
  // all of those reads lie between gather's first write and the last read that ends the loop
  localparam int LOOP_FLOOR = 48;
  localparam int CLEAR_HOLD_CYCLES = 900;

  localparam int CSR_TIMEOUT = 400;
  localparam int IDLE_TIMEOUT = 40000;
  localparam real RESET_MIN_NS = 40.0;

  localparam int KIND_RESET = 1;
  localparam int KIND_CLEAR = 2;

  localparam int RANDOM_STREAM = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_CSR = 2;
  localparam int RANDOM_RESET = 3;
  localparam int RANDOM_JUNK = 4;

  // ports
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_n = 1'b1;
  logic snap_valid = 1'b0;
  logic snap_last = 1'b0;
  logic [63:0] snap_data = '0;
  logic [31:0] snap_desc = '0;
  logic res_ready = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire snap_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  senna_doa dut (
    .clk_core   (clk_core),
    .clk_csr    (clk_csr),
    .rst_n      (rst_n),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_last  (snap_last),
    .snap_data  (snap_data),
    .snap_desc  (snap_desc),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run configuration
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 7.3;
  real core_half_ns = 3.65;
  real csr_phase_ns = 0.0;
  bit gaps_on = 1'b1;
  int gap_percent = 30;
  int ready_percent = 70;
  bit ready_always = 1'b0;
  bit hold_ready = 1'b0;
  bit heavy_registers = 1'b0;
  bit reset_sweep = 1'b0;
  bit measure_throughput = 1'b0;
  bit measure_burst = 1'b0;
  real watchdog_ns = 0.0;

  // vectors
  logic [99:0] beat_mem [MAX_BEATS];
  logic [67:0] result_mem [MAX_RESULTS];
  logic [31:0] table_mem [256];
  int beat_count = 0;
  int result_count = 0;

  // framing of the vectors
  int beat_commit [MAX_BEATS];
  bit beat_discard [MAX_BEATS];
  bit commit_isolated [MAX_RESULTS];
  int commits_before [MAX_BEATS];
  int result_segment [MAX_RESULTS];
  int event_kind [MAX_EVENTS];
  int event_first_result [MAX_EVENTS];
  int segment_total [MAX_EVENTS];
  int event_total = 0;
  int reset_flags = 0;
  int clear_flags = 0;

  // random streams
  int unsigned random_state [5];

  // run state
  longint core_cycle = 0;
  int error_count = 0;
  int events_issued = 0;
  bit event_acked [MAX_EVENTS];
  int stale_after_ack [MAX_EVENTS];
  int stale_limit [MAX_EVENTS];
  int acking_event = -1;
  bit hold_for_clear = 1'b0;
  int segment_matched [MAX_EVENTS];
  int expected_index = 0;
  int results_received = 0;
  int results_matched = 0;
  int results_stale = 0;
  int results_since_reset = 0;
  int commits_since_reset = 0;
  int crowded_since_reset = 0;
  int desc_reference = -1;
  int desc_checks = 0;
  bit three_since_reset = 1'b0;
  int discards_since_reset = 0;
  bit framing_since_clear = 1'b0;
  bit singular_seen = 1'b0;
  bit singular_possible = 1'b0;
  int beats_sent = 0;
  int detections_committed = 0;
  int detections_discarded = 0;
  int three_iteration_results = 0;
  int singular_results = 0;
  longint first_beat_cycle = -1;
  longint burst_done_cycle = -1;
  longint result_cycle [MAX_RESULTS];
  real first_beat_ns = 0.0;
  real last_result_ns = 0.0;
  int results_history [HISTORY];
  int discards_history [HISTORY];
  bit framing_history [HISTORY];
  bit stream_done = 1'b0;
  bit background_stop = 1'b0;
  bit background_done = 1'b0;
  bit checks_armed = 1'b0;

  // reset state
  int core_edges_after_rise = 0;
  int csr_edges_after_rise = 0;
  bit reset_seen_core = 1'b0;
  bit reset_seen_csr = 1'b0;
  bit request_at_rise = 1'b0;
  int resets_done = 0;
  int clears_done = 0;
  int clears_held = 0;
  int handshake_resets = 0;
  bit enable_zero = 1'b1;
  bit control_enable_in_flight = 1'b0;

  // result port monitor state
  bit result_pending = 1'b0;
  logic [63:0] pending_data = '0;

  // stream pump state
  int pump_next = 0;
  bit pump_next_valid = 1'b0;
  bit pump_busy = 1'b0;
  bit pump_taken = 1'b0;
  int pump_beat = 0;

  // register port state
  int lock_next = 0;
  int lock_serving = 0;
  bit request_at_edge = 1'b0;
  bit ack_previous = 1'b0;
  logic [31:0] last_read = '0;
  bit last_read_known = 1'b0;
  int csr_accesses = 0;
  int registers_checked = 0;
  int table_reads = 0;
  int table_rewrites = 0;
  int enable_toggles = 0;
  int perf_reads = 0;
  int worst_iter = 0;
  int worst_loop = 0;
  int worst_desc = 0;
  int worst_table = 0;
  int perf_last [4];
  int perf_reported [4];

  // messages
  function automatic string describe(logic [63:0] word);
    return $sformatf("id %03h az %04h dop %04h pwr %0d/%0d flags %02h (%016h)", word[63:52], word[51:36], word[35:20],
                     word[19:14], word[13:8], word[7:0], word);
  endfunction

  function automatic string run_name();
    return $sformatf("test=%s seed=%0d", test_name, seed);
  endfunction

  function automatic void print_summary();
    $display("SUMMARY %s case %s: results received %0d, matched %0d of %0d expected, lost at reset or clear %0d, taken after a clear %0d",
             run_name(), case_name, results_received, results_matched, result_count, result_count - results_matched, results_stale);
    $display("SUMMARY beats sent %0d of %0d, detections committed %0d, discarded by framing %0d, three-iteration results %0d, singular results %0d",
             beats_sent, beat_count, detections_committed, detections_discarded, three_iteration_results, singular_results);
    $display("SUMMARY register accesses %0d, register values checked %0d, table words loaded 512, read back %0d, rewritten %0d",
             csr_accesses, registers_checked, table_reads, table_rewrites);
    $display("SUMMARY resets %0d (%0d during a register handshake), clears %0d, enable toggles %0d, performance reads %0d, core cycles %0d",
             resets_done, handshake_resets, clears_done, enable_toggles, perf_reads, core_cycle);
    $display("SUMMARY clears after res_ready low %0d, PERF_DESC of detections sent to an idle block checked %0d times%s",
             clears_held, desc_checks, desc_checks > 0 ? $sformatf(" (%0d cycles)", desc_reference) : "");
  endfunction

  function automatic void finish_fail(string message);
    $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, core_cycle, run_name(), message);
    error_count++;
    print_summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, core_cycle, run_name(), message);
    if (error_count >= ERROR_LIMIT)
      finish_fail("error limit reached");
  endfunction

  function automatic void check_register(string name, logic [31:0] got, logic [31:0] expected);
    registers_checked++;
    if (got !== expected)
      report_error($sformatf("%s read %08h, expected %08h", name, got, expected));
  endfunction

  function automatic void check_range(string name, logic [31:0] got, int low, int high);
    registers_checked++;
    if ($isunknown(got) || int'(got) < low || int'(got) > high)
      report_error($sformatf("%s read %0d, expected %0d to %0d", name, got, low, high));
  endfunction

  // one xorshift stream per concern, so that a seed repeats a run exactly
  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    int unsigned bound;
    bound = limit;
    return int'(random_next(stream) % bound);
  endfunction

  function automatic real random_unit(int stream);
    return real'(random_next(stream) % 10000) / 10000.0;
  endfunction

  function automatic logic [63:0] random_word(int stream);
    return {random_next(stream), random_next(stream)};
  endfunction

  function automatic void seed_random();
    for (int i = 0; i < 5; i++) begin
      random_state[i] = seed * 32'h9E37_79B9 + (i + 1) * 32'h7F4A_7C15;
      if (random_state[i] == 0)
        random_state[i] = 32'h1234_5678;
      for (int k = 0; k < 8; k++)
        void'(random_next(i));
    end
  endfunction

  // configuration
  task automatic configure();
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.3;
    if (period_ns < 1.0)
      finish_fail($sformatf("period_ns %0.3f is not usable", period_ns));
    core_half_ns = period_ns / 2.0;
    case_name = test_name;
    if (test_name == "registers")
      case_name = "edges";
    if ($value$plusargs("case=%s", text))
      case_name = text;
    seed_random();
    csr_phase_ns = 20.0 * random_unit(RANDOM_JUNK);
    gap_percent = 10 + int'((seed * 7) % 40);
    ready_percent = 40 + int'((seed * 13) % 50);
    case (test_name)
      "workload": begin
        gaps_on = 1'b0;
        ready_always = 1'b1;
        measure_throughput = 1'b1;
      end
      "backpressure": begin
        gaps_on = 1'b0;
        hold_ready = 1'b1;
      end
      "burst": begin
        gaps_on = 1'b0;
        measure_burst = 1'b1;
      end
      "reset":
        reset_sweep = 1'b1;
      "registers":
        heavy_registers = 1'b1;
      "framing", "clear", "edges", "random": ;
      default:
        finish_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("senna_doa_tb %s: case %s, clk_core %0.3f ns, clk_csr 20.000 ns with phase %0.3f ns, valid gaps %0d%%, ready %0d%%",
             run_name(), case_name, period_ns, csr_phase_ns, gaps_on ? gap_percent : 0,
             ready_always ? 100 : ready_percent);
  endtask

  // vector files
  task automatic open_check(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      finish_fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_vectors();
    string beats_path;
    string results_path;
    beats_path = $sformatf("tests/cases/bench/%s.beats.hex", case_name);
    results_path = $sformatf("tests/cases/bench/%s.results.hex", case_name);
    open_check("tests/cases/bench/tables.hex");
    open_check(beats_path);
    open_check(results_path);
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[i] = '0;
    for (int i = 0; i < MAX_RESULTS; i++) begin
      result_mem[i] = '0;
      result_cycle[i] = 0;
    end
    for (int i = 0; i < 256; i++)
      table_mem[i] = '0;
    $readmemh("tests/cases/bench/tables.hex", table_mem);
    $readmemh(beats_path, beat_mem);
    $readmemh(results_path, result_mem);
    beat_count = -1;
    for (int i = 0; i < MAX_BEATS && beat_count < 0; i++)
      if (beat_mem[i] === {100{1'b1}})
        beat_count = i;
    result_count = -1;
    for (int i = 0; i < MAX_RESULTS && result_count < 0; i++)
      if (result_mem[i] === {68{1'b1}})
        result_count = i;
    if (beat_count < 0)
      finish_fail($sformatf("%s has no end line within %0d beats", beats_path, MAX_BEATS));
    if (result_count < 0)
      finish_fail($sformatf("%s has no end line within %0d results", results_path, MAX_RESULTS));
    check_meta($sformatf("tests/cases/bench/%s.meta.hex", case_name));
    for (int i = 0; i < beat_count; i++)
      if ($isunknown(beat_mem[i]))
        finish_fail($sformatf("%s line %0d is not hexadecimal", beats_path, i));
    for (int i = 0; i < result_count; i++)
      if ($isunknown(result_mem[i]))
        finish_fail($sformatf("%s line %0d is not hexadecimal", results_path, i));
  endtask

  // model counts from the optional meta file (beats, beats with snap_last, results, segments, discards)
  logic [31:0] meta_mem [8];
  int meta_discards = -1;

  task automatic check_meta(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    for (int i = 0; i < 8; i++)
      meta_mem[i] = {32{1'b1}};
    $readmemh(path, meta_mem);
    if (meta_mem[0] !== beat_count || meta_mem[2] !== result_count)
      finish_fail($sformatf("%s gives %0d beats and %0d results, the vector files hold %0d and %0d",
                            path, meta_mem[0], meta_mem[2], beat_count, result_count));
    meta_discards = int'(meta_mem[4]);
  endtask

  // the sine and cosine words as the specification defines them
  task automatic check_table_contents();
    real angle;
    int cosine;
    int sine;
    logic [31:0] word;
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(i) / 1024.0;
      cosine = int'($floor(32767.0 * $cos(angle) + 0.5));
      sine = int'($floor(32767.0 * $sin(angle) + 0.5));
      word = {sine[15:0], cosine[15:0]};
      if (table_mem[i] !== word)
        finish_fail($sformatf("tables.hex word %0d is %08h, the specification gives %08h", i, table_mem[i], word));
    end
  endtask

  // segments, discards and idle points of the vectors
  task automatic build_framing_model();
    int position;
    bit dropping;
    int commits;
    int final_discards;
    bit started_idle;
    logic [3:0] flags;
    final_discards = 0;
    started_idle = 1'b0;
    position = 0;
    dropping = 1'b0;
    commits = 0;
    event_total = 0;
    for (int e = 0; e < MAX_EVENTS; e++) begin
      event_kind[e] = 0;
      event_first_result[e] = 0;
      segment_total[e] = 0;
      event_acked[e] = 1'b0;
      stale_after_ack[e] = 0;
      stale_limit[e] = 1;
      segment_matched[e] = 0;
    end
    for (int j = 0; j < beat_count; j++) begin
      flags = beat_mem[j][99:96];
      // a reset makes a clear on the same beat redundant, so the pair is one event
      if (flags[1] || flags[3]) begin
        if (event_total >= MAX_EVENTS - 1)
          finish_fail("too many reset and clear flags in the beats file");
        event_kind[event_total] = flags[1] ? KIND_RESET : KIND_CLEAR;
        event_first_result[event_total] = commits;
        event_total++;
        position = 0;
        dropping = 1'b0;
        if (flags[1]) begin
          reset_flags++;
          final_discards = 0;
        end
        else
          clear_flags++;
      end
      commits_before[j] = commits;
      beat_commit[j] = -1;
      beat_discard[j] = 1'b0;
      // a detection whose first beat waits for an idle block meets no other detection in the pipeline
      if (!dropping && position == 0)
        started_idle = flags[2];
      if (dropping) begin
        if (flags[0])
          dropping = 1'b0;
      end else if (position == 15) begin
        if (flags[0]) begin
          if (commits >= MAX_RESULTS)
            finish_fail("more committed detections than the bench holds");
          beat_commit[j] = commits;
          commit_isolated[commits] = started_idle;
          result_segment[commits] = event_total;
          segment_total[event_total]++;
          commits++;
        end else begin
          beat_discard[j] = 1'b1;
          final_discards++;
          dropping = 1'b1;
        end
        position = 0;
      end else if (flags[0]) begin
        beat_discard[j] = 1'b1;
        final_discards++;
        position = 0;
      end else begin
        position++;
      end
    end
    if (meta_discards >= 0 && meta_discards != final_discards)
      finish_fail($sformatf("the model counts %0d discards since the last reset, the framing rules give %0d", meta_discards, final_discards));
    if (commits != result_count)
      finish_fail($sformatf("the beats commit %0d detections by the framing rules, the results file holds %0d", commits, result_count));
    for (int k = 1; k < result_count; k++)
      if (result_mem[k][64] !== (result_segment[k] != result_segment[k - 1]))
        finish_fail($sformatf("result %0d: segment flag %0b disagrees with the framing rules (segment %0d after %0d)",
                              k, result_mem[k][64], result_segment[k], result_segment[k - 1]));
  endtask

  // register port, four-phase on clk_csr, one access at a time in ticket order
  task automatic csr_lock();
    int ticket;
    ticket = lock_next;
    lock_next++;
    while (ticket != lock_serving)
      @(negedge clk_csr);
  endtask

  task automatic csr_unlock();
    lock_serving++;
  endtask

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    bit enabling;
    enabling = write && address == ADDR_CONTROL && data[0];
    @(negedge clk_csr);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    if (enabling)
      control_enable_in_flight = 1'b1;
    csr_accesses++;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (waited > CSR_TIMEOUT)
        finish_fail($sformatf("no csr_ack within %0d clk_csr cycles for %s of %03h", CSR_TIMEOUT, write ? "a write" : "a read", address));
    end while (csr_ack !== 1'b1);
    value = csr_rdata;
    // The clear has acted in the core before the acknowledge, so only a result offered and not yet taken now
    // may still follow from the segment before it.
    if (acking_event >= 0) begin
      event_acked[acking_event] = 1'b1;
      stale_limit[acking_event] = result_pending ? 1 : 0;
      acking_event = -1;
    end
    if (!write) begin
      if ($isunknown(value))
        report_error($sformatf("csr_rdata unknown (%08h) for a read of %03h", value, address));
      last_read = value;
      last_read_known = 1'b1;
    end
    if (write && address == ADDR_CONTROL)
      enable_zero = !data[0];
    csr_req = 1'b0;
    csr_we = random_below(RANDOM_JUNK, 2) == 1;
    csr_addr = 12'(random_next(RANDOM_JUNK));
    csr_wdata = random_next(RANDOM_JUNK);
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (waited > CSR_TIMEOUT)
        finish_fail($sformatf("csr_ack stays high %0d clk_csr cycles after csr_req fell (address %03h)", CSR_TIMEOUT, address));
    end while (csr_ack !== 1'b0);
    if (enabling)
      control_enable_in_flight = 1'b0;
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] value);
    csr_access(1'b0, address, '0, value);
  endtask

  task automatic csr_expect(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    csr_read(address, value);
    check_register(name, value, expected);
  endtask

  // performance registers
  task automatic read_performance(bit monotonic);
    logic [31:0] value [4];
    int bound [4];
    string name [4];
    logic [11:0] address [4];
    int width [4];
    int taken_before;
    bit three_before;
    address = '{ADDR_PERF_ITER, ADDR_PERF_LOOP, ADDR_PERF_DESC, ADDR_PERF_TABLE};
    name = '{"PERF_ITER", "PERF_LOOP", "PERF_DESC", "PERF_TABLE"};
    bound = '{ITER_BOUND, LOOP_BOUND, DESC_BOUND, TABLE_BOUND};
    width = '{8, 10, 10, 8};
    for (int i = 0; i < 4; i++) begin
      taken_before = results_history[HISTORY - 1];
      three_before = three_since_reset;
      csr_read(address[i], value[i]);
      registers_checked++;
      if ((value[i] >> width[i]) != 0)
        report_error($sformatf("%s read %08h, wider than %0d bits", name[i], value[i], width[i]));
      if (int'(value[i]) > bound[i] && int'(value[i]) > perf_reported[i]) begin
        perf_reported[i] = int'(value[i]);
        report_error($sformatf("%s read %0d cycles, above the bound of %0d", name[i], value[i], bound[i]));
      end
      if (i < 3 && taken_before > 0 && value[i] == 0)
        report_error($sformatf("%s reads 0 although %0d results were taken since reset", name[i], taken_before));
      if (i == 1 && three_before && int'(value[i]) < LOOP_FLOOR)
        report_error($sformatf("PERF_LOOP read %0d cycles after a three-iteration result, below the %0d cycles of its element reads",
                               value[i], LOOP_FLOOR));
      if (monotonic && int'(value[i]) < perf_last[i])
        report_error($sformatf("%s fell from %0d to %0d without a reset", name[i], perf_last[i], value[i]));
      perf_last[i] = int'(value[i]);
    end
    perf_reads++;
    if (int'(value[0]) > worst_iter)
      worst_iter = int'(value[0]);
    if (int'(value[1]) > worst_loop)
      worst_loop = int'(value[1]);
    if (int'(value[2]) > worst_desc)
      worst_desc = int'(value[2]);
    if (int'(value[3]) > worst_table)
      worst_table = int'(value[3]);
  endtask

  // tables
  function automatic logic [11:0] table_address(bit table_b, int word, int alias_index);
    return (table_b ? ADDR_TABLE_B : ADDR_TABLE_A) | 12'(alias_index << 8) | 12'(word);
  endfunction

  task automatic load_tables();
    for (int i = 0; i < 256; i++) begin
      csr_write(table_address(1'b0, i, 0), table_mem[i]);
      csr_write(table_address(1'b1, i, 0), table_mem[i]);
    end
  endtask

  task automatic table_read_check(bit table_b, int word, int alias_index);
    logic [31:0] value;
    csr_read(table_address(table_b, word, alias_index), value);
    table_reads++;
    check_register($sformatf("table %s word %0d (address %03h)", table_b ? "B" : "A", word, table_address(table_b, word, alias_index)),
                   value, table_mem[word]);
  endtask

  task automatic table_rewrite(bit table_b, int word, int alias_index);
    csr_write(table_address(table_b, word, alias_index), table_mem[word]);
    table_rewrites++;
  endtask

  task automatic read_back_tables(int count);
    table_read_check(1'b0, 0, 0);
    table_read_check(1'b1, 255, 0);
    for (int i = 0; i < count; i++) begin
      table_read_check(1'b0, random_below(RANDOM_CSR, 256), random_below(RANDOM_CSR, 4));
      table_read_check(1'b1, random_below(RANDOM_CSR, 256), random_below(RANDOM_CSR, 4));
    end
  endtask

  task automatic check_reset_values(bit with_perf);
    csr_expect("ID", ADDR_ID, ID_VALUE);
    csr_expect("CONTROL after reset", ADDR_CONTROL, 32'h0);
    csr_expect("STATUS after reset", ADDR_STATUS, 32'h0);
    csr_expect("RESULTS after reset", ADDR_RESULTS, 32'h0);
    csr_expect("DISCARDS after reset", ADDR_DISCARDS, 32'h0);
    if (with_perf) begin
      csr_expect("PERF_ITER after reset", ADDR_PERF_ITER, 32'h0);
      csr_expect("PERF_LOOP after reset", ADDR_PERF_LOOP, 32'h0);
      csr_expect("PERF_DESC after reset", ADDR_PERF_DESC, 32'h0);
      csr_expect("PERF_TABLE after reset", ADDR_PERF_TABLE, 32'h0);
    end
  endtask

  // reset bookkeeping
  task automatic reset_fall_bookkeeping(bit counted);
    if (counted) begin
      if (event_kind[events_issued] != KIND_RESET)
        finish_fail($sformatf("reset issued as event %0d, which the vectors give as kind %0d", events_issued, event_kind[events_issued]));
      events_issued++;
    end
    resets_done++;
    results_since_reset = 0;
    commits_since_reset = 0;
    crowded_since_reset = 0;
    desc_reference = -1;
    three_since_reset = 1'b0;
    discards_since_reset = 0;
    framing_since_clear = 1'b0;
    singular_seen = 1'b0;
    singular_possible = 1'b0;
    enable_zero = 1'b1;
    reset_seen_core = 1'b1;
    reset_seen_csr = 1'b1;
    last_read_known = 1'b0;
    for (int i = 0; i < 4; i++)
      perf_last[i] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      results_history[i] = 0;
      discards_history[i] = 0;
      framing_history[i] = 1'b0;
    end
  endtask

  // rst_n falls in the first half of a core cycle, so that a transfer decided at a falling edge is never cut short.
  task automatic pulse_reset(real length, bit counted);
    @(posedge clk_core);
    #(0.2 + (core_half_ns - 0.4) * random_unit(RANDOM_RESET));
    rst_n = 1'b0;
    reset_fall_bookkeeping(counted);
    #(length);
    rst_n = 1'b1;
    request_at_rise = csr_req;
  endtask

  function automatic real reset_length(int index);
    if (index % 4 == 1)
      return RESET_MIN_NS + 60.0 * random_unit(RANDOM_RESET);
    return RESET_MIN_NS;
  endfunction

  // stream pump, the only driver of the snapshot port. A posted beat is offered at the next falling edge.
  function automatic void post_beat(int beat);
    pump_next = beat;
    pump_next_valid = 1'b1;
  endfunction

  function automatic void record_beat(int beat);
    int index;
    beats_sent++;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = core_cycle;
      first_beat_ns = $realtime;
    end
    if (beats_sent == BURST_DETECTIONS * 16)
      burst_done_cycle = core_cycle;
    if (beat_discard[beat]) begin
      discards_since_reset++;
      detections_discarded++;
      framing_since_clear = 1'b1;
    end
    index = beat_commit[beat];
    if (index >= 0) begin
      detections_committed++;
      commits_since_reset++;
      if (!commit_isolated[index])
        crowded_since_reset++;
      if (result_mem[index][2])
        singular_possible = 1'b1;
    end
  endfunction

  always @(negedge clk_core) begin
    if (pump_taken) begin
      // directed beats lie past the vectors' end line and are not part of the model's framing
      if (pump_beat < beat_count)
        record_beat(pump_beat);
      pump_busy = 1'b0;
      pump_taken = 1'b0;
    end
    if (!pump_busy && pump_next_valid) begin
      pump_beat = pump_next;
      pump_next_valid = 1'b0;
      pump_busy = 1'b1;
      snap_valid = 1'b1;
      snap_last = beat_mem[pump_beat][96];
      snap_desc = beat_mem[pump_beat][95:64];
      snap_data = beat_mem[pump_beat][63:0];
    end else if (!pump_busy) begin
      snap_valid = 1'b0;
      if (gaps_on) begin
        snap_last = random_below(RANDOM_JUNK, 2) == 1;
        snap_desc = random_next(RANDOM_JUNK);
        snap_data = random_word(RANDOM_JUNK);
      end
    end
    if (pump_busy && snap_ready === 1'b1)
      pump_taken = 1'b1;
  end

  // result monitor
  function automatic bit stale_allowed(int segment);
    for (int e = segment; e < events_issued; e++)
      if (event_kind[e] == KIND_RESET)
        return 1'b0;
    if (event_acked[segment] && stale_after_ack[segment] >= stale_limit[segment])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_result(logic [63:0] word);
    int segment;
    segment = result_segment[expected_index];
    results_matched++;
    segment_matched[segment]++;
    result_cycle[expected_index] = core_cycle + 1;
    last_result_ns = $realtime;
    if (word[1:0] == 2'd3)
      three_iteration_results++;
    if (word[2])
      singular_results++;
    expected_index++;
  endfunction

  function automatic void take_result(logic [63:0] word);
    int segment;
    logic [63:0] expected;
    results_received++;
    results_since_reset++;
    if (word[1:0] == 2'd3)
      three_since_reset = 1'b1;
    if (word[2])
      singular_seen = 1'b1;
    for (int guard = 0; guard <= MAX_EVENTS; guard++) begin
      if (expected_index >= result_count) begin
        report_error($sformatf("extra result %s, every expected result was already received or lost", describe(word)));
        return;
      end
      segment = result_segment[expected_index];
      expected = result_mem[expected_index][63:0];
      if (segment < events_issued) begin
        if (stale_allowed(segment) && word === expected) begin
          if (event_acked[segment])
            stale_after_ack[segment]++;
          results_stale++;
          accept_result(word);
          return;
        end
        while (expected_index < result_count && result_segment[expected_index] == segment)
          expected_index++;
      end else if (segment > events_issued) begin
        report_error($sformatf("unexpected result %s, no detection of this segment has been sent", describe(word)));
        return;
      end else begin
        if (word !== expected) begin
          report_error($sformatf("result %0d (segment %0d): got %s, expected %s", expected_index, segment, describe(word), describe(expected)));
          expected_index++;
        end else begin
          accept_result(word);
        end
        return;
      end
    end
  endfunction

  function automatic bit choose_ready();
    if (hold_for_clear)
      return 1'b0;
    if (ready_always)
      return 1'b1;
    if (hold_ready && (first_beat_cycle < 0 || core_cycle < first_beat_cycle + BACKPRESSURE_CYCLES))
      return 1'b0;
    return random_below(RANDOM_READY, 100) < ready_percent;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_n)
      core_edges_after_rise = 0;
    else if (core_edges_after_rise < 1000)
      core_edges_after_rise++;
  end

  always @(negedge clk_core) begin
    for (int i = HISTORY - 1; i > 0; i--) begin
      results_history[i] = results_history[i - 1];
      discards_history[i] = discards_history[i - 1];
      framing_history[i] = framing_history[i - 1];
    end
    results_history[0] = results_since_reset;
    discards_history[0] = discards_since_reset;
    framing_history[0] = framing_since_clear;
    if (checks_armed) begin
      if (!rst_n || core_edges_after_rise <= 2) begin
        if (snap_ready !== 1'b0)
          report_error($sformatf("snap_ready is %b while the core domain is in reset", snap_ready));
        if (res_valid !== 1'b0)
          report_error($sformatf("res_valid is %b while the core domain is in reset", res_valid));
      end
      if ($isunknown(snap_ready))
        report_error("snap_ready is unknown");
      if ($isunknown(res_valid))
        report_error("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        report_error($sformatf("res_data is unknown while res_valid is high: %016h", res_data));
      if (rst_n && enable_zero && !control_enable_in_flight && snap_ready === 1'b1)
        report_error("snap_ready is high while enable is 0");
      if (result_pending && !reset_seen_core && (res_valid !== 1'b1 || res_data !== pending_data))
        report_error($sformatf("result changed before it was taken: res_valid %b, res_data %016h, offered %016h",
                               res_valid, res_data, pending_data));
    end
    reset_seen_core = 1'b0;
    res_ready = choose_ready();
    if (res_valid === 1'b1 && res_ready)
      take_result(res_data);
    result_pending = res_valid === 1'b1 && !res_ready;
    pending_data = res_data;
  end

  // register port monitor. Requests are sampled at the rising edge and the block's outputs at the falling edge.
  always @(posedge clk_csr) begin
    request_at_edge = csr_req;
    if (!rst_n)
      csr_edges_after_rise = 0;
    else if (csr_edges_after_rise < 1000)
      csr_edges_after_rise++;
  end

  always @(negedge clk_csr) begin
    if (checks_armed) begin
      if ((!rst_n || csr_edges_after_rise <= 2) && csr_ack !== 1'b0)
        report_error($sformatf("csr_ack is %b while the register domain is in reset", csr_ack));
      if ($isunknown(csr_ack))
        report_error("csr_ack is unknown");
      if (!reset_seen_csr) begin
        if (csr_ack === 1'b1 && !ack_previous && !request_at_edge)
          report_error("csr_ack rose while csr_req was low");
        if (csr_ack === 1'b0 && ack_previous && request_at_edge)
          report_error("csr_ack fell while csr_req was high");
      end
      if (!request_at_edge && csr_ack === 1'b0 && last_read_known && csr_rdata !== last_read)
        report_error($sformatf("csr_rdata changed to %08h while idle, the last read gave %08h", csr_rdata, last_read));
    end
    ack_previous = csr_ack === 1'b1;
    reset_seen_csr = 1'b0;
  end

  // sequencer helpers
  task automatic wait_pump_idle();
    wait (!pump_next_valid && !pump_busy);
  endtask

  function automatic int segment_start(int segment);
    if (segment == 0)
      return 0;
    return event_first_result[segment - 1];
  endfunction

  task automatic wait_idle(int beat);
    longint start;
    start = core_cycle;
    while (!(expected_index >= commits_before[beat] || commits_before[beat] <= segment_start(events_issued))) begin
      @(negedge clk_core);
      if (core_cycle - start > IDLE_TIMEOUT)
        finish_fail($sformatf("block not idle before beat %0d after %0d cycles: %0d of %0d results received",
                              beat, IDLE_TIMEOUT, expected_index, commits_before[beat]));
    end
  endtask

  // Every detection since reset met an idle block and an idle beam unit, so each descriptor waited the same
  // ingest-to-ring latency and the worst wait is that of the first.
  task automatic check_isolated_desc_wait();
    logic [31:0] value;
    if (commits_since_reset == 0 || crowded_since_reset != 0)
      return;
    csr_read(ADDR_PERF_DESC, value);
    registers_checked++;
    desc_checks++;
    if (desc_reference < 0)
      desc_reference = int'(value);
    else if (int'(value) != desc_reference)
      report_error($sformatf("PERF_DESC read %0d after %0d detections, each sent to an idle block, the first gave %0d",
                             value, commits_since_reset, desc_reference));
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic post_after_reset(int beat, int timing);
    wait (rst_n === 1'b0);
    case (timing)
      0: ;
      1: wait (rst_n === 1'b1);
      default: begin
        wait (rst_n === 1'b1);
        @(posedge clk_core);
        @(posedge clk_core);
      end
    endcase
    post_beat(beat);
  endtask

  // enable after reset, with the reset values read first where the request follows the reset
  task automatic registers_after_reset(int timing);
    wait (rst_n === 1'b0);
    if (timing == 0) begin
      csr_write(ADDR_CONTROL, 32'h1);
      wait (rst_n === 1'b1);
      csr_expect("CONTROL after a write during reset", ADDR_CONTROL, 32'h1);
      return;
    end
    wait (rst_n === 1'b1);
    if (timing == 2) begin
      @(posedge clk_csr);
      @(posedge clk_csr);
    end
    csr_expect("STATUS after reset", ADDR_STATUS, 32'h0);
    csr_expect("RESULTS after reset", ADDR_RESULTS, 32'h0);
    csr_expect("DISCARDS after reset", ADDR_DISCARDS, 32'h0);
    csr_expect("CONTROL after reset", ADDR_CONTROL, 32'h0);
    csr_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic do_reset(int beat, int index);
    bit handshake;
    int beat_timing;
    int csr_timing;
    real length;
    logic [31:0] value;
    csr_lock();
    read_performance(1'b1);
    handshake = index % 3 == 2;
    beat_timing = random_below(RANDOM_RESET, 3);
    csr_timing = random_below(RANDOM_RESET, 3);
    length = reset_length(index);
    fork
      begin
        if (handshake) begin
          wait (csr_req === 1'b1);
          #(200.0 * random_unit(RANDOM_RESET));
        end
        pulse_reset(length, 1'b1);
      end
      post_after_reset(beat, beat_timing);
      begin
        if (handshake)
          csr_write(ADDR_CONTROL, 32'h1);
        else
          registers_after_reset(csr_timing);
      end
    join
    if (handshake) begin
      handshake_resets++;
      csr_read(ADDR_CONTROL, value);
      check_register($sformatf("CONTROL after a reset during its write (csr_req %b at release)", request_at_rise),
                     value, {31'h0, request_at_rise});
      if (!request_at_rise)
        csr_write(ADDR_CONTROL, 32'h1);
    end
    csr_unlock();
  endtask

  // A clear in mid-traffic comes after res_ready has been low long enough for the result register, the refiner
  // and the beam unit to hold a detection each.
  task automatic do_clear(bit idle);
    int e;
    if (!idle) begin
      clears_held++;
      hold_for_clear = 1'b1;
      wait_core_cycles(CLEAR_HOLD_CYCLES + random_below(RANDOM_READY, 300));
    end
    csr_lock();
    e = events_issued;
    if (event_kind[e] != KIND_CLEAR)
      finish_fail($sformatf("clear issued as event %0d, which the vectors give as kind %0d", e, event_kind[e]));
    events_issued++;
    acking_event = e;
    csr_write(ADDR_CONTROL, 32'h3);
    hold_for_clear = 1'b0;
    clears_done++;
    csr_expect("CONTROL after clear", ADDR_CONTROL, 32'h1);
    csr_unlock();
  endtask

  // beats of the case in order, with their control flags
  task automatic run_stream();
    logic [3:0] flags;
    bit posted;
    int reset_index;
    reset_index = 0;
    for (int j = 0; j < beat_count; j++) begin
      flags = beat_mem[j][99:96];
      posted = 1'b0;
      if (flags[3:1] != 0)
        wait_pump_idle();
      if (flags[2]) begin
        wait_idle(j);
        csr_lock();
        check_isolated_desc_wait();
        csr_unlock();
      end
      if (flags[1]) begin
        do_reset(j, reset_index);
        reset_index++;
        posted = 1'b1;
      end else if (flags[3]) begin
        do_clear(flags[2]);
      end
      if (!posted) begin
        if (gaps_on)
          while (random_below(RANDOM_STREAM, 100) < gap_percent)
            @(posedge clk_core);
        post_beat(j);
      end
      wait (!pump_next_valid);
    end
    wait_pump_idle();
    stream_done = 1'b1;
  endtask

  // A misframed detection ends in each core cycle around a clear. Each trial writes CONTROL = 3 and sends a
  // detection of one beat, or of five, whose last beat carries snap_last. The last beat is taken one core cycle
  // later at each trial, from before csr_req rises until after csr_ack rises. The clear acts in the core between
  // those two edges, so one trial puts the beat in the clear's own cycle. On either side of the clear the beat ends
  // a discarded detection, so every trial counts one discard and sets the framing error bit.
  localparam int CLEAR_BEAT_LAST = MAX_BEATS - 1;
  localparam int CLEAR_BEAT_INNER = MAX_BEATS - 2;
  localparam int CLEAR_BEAT_LEAD = 8;
  localparam int CLEAR_BEAT_OFFSETS = 64;

  int clear_beat_trials = 0;

  task automatic clear_beat_trial(int beats, int offset, output bit before_request, output bit after_ack);
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    logic [31:0] status;
    real request_ns;
    real ack_ns;
    real taken_ns;
    csr_write(ADDR_STATUS, 32'h1);
    csr_read(ADDR_STATUS, status);
    check_register("STATUS bit 0 before a clear-beat trial", status & 32'h1, 32'h0);
    csr_read(ADDR_DISCARDS, discards_before);
    fork
      begin
        wait_core_cycles(CLEAR_BEAT_LEAD);
        csr_write(ADDR_CONTROL, 32'h3);
      end
      begin
        wait (csr_req === 1'b1);
        request_ns = $realtime;
        wait (csr_ack === 1'b1);
        ack_ns = $realtime;
      end
      begin
        repeat (offset + 1) @(posedge clk_core);
        for (int b = 0; b < beats; b++) begin
          post_beat(b == beats - 1 ? CLEAR_BEAT_LAST : CLEAR_BEAT_INNER);
          wait (!pump_next_valid);
        end
        wait_pump_idle();
        // the pump frees a beat at the falling edge after the rising edge that took it
        taken_ns = $realtime - core_half_ns;
      end
    join
    before_request = taken_ns < request_ns;
    after_ack = taken_ns > ack_ns;
    wait_core_cycles(8);
    csr_read(ADDR_DISCARDS, discards_after);
    csr_read(ADDR_STATUS, status);
    clear_beat_trials++;
    check_register($sformatf("DISCARDS after a %0d-beat detection whose last beat was taken %0.1f ns after csr_req rose",
                             beats, taken_ns - request_ns), discards_after, discards_before + 32'h1);
    check_register($sformatf("STATUS bit 0 after a %0d-beat detection whose last beat was taken %0.1f ns after csr_req rose",
                             beats, taken_ns - request_ns), status & 32'h1, 32'h1);
  endtask

  task automatic clear_beat_sweep();
    bit before_request;
    bit after_ack;
    int beats;
    if (beat_count > CLEAR_BEAT_INNER)
      finish_fail($sformatf("the vectors leave no room for the directed beats (%0d beats)", beat_count));
    beat_mem[CLEAR_BEAT_INNER] = {4'b0000, 32'hC1EA_0000, 64'h0};
    beat_mem[CLEAR_BEAT_LAST] = {4'b0001, 32'hC1EA_0000, 64'h0};
    csr_write(ADDR_CONTROL, 32'h1);
    for (int shape = 0; shape < 2; shape++) begin
      beats = shape == 0 ? 1 : 5;
      after_ack = 1'b0;
      for (int offset = 0; offset < CLEAR_BEAT_OFFSETS && !after_ack; offset++) begin
        clear_beat_trial(beats, offset, before_request, after_ack);
        if (offset == 0 && !before_request)
          report_error($sformatf("clear-beat sweep of %0d-beat detections starts after csr_req rose", beats));
      end
      if (!after_ack)
        report_error($sformatf("clear-beat sweep of %0d-beat detections never reached csr_ack", beats));
    end
    $display("NOTE clear-beat sweep: %0d trials of one-beat and five-beat detections", clear_beat_trials);
    csr_write(ADDR_CONTROL, 32'h0);
  endtask

  // resets at stepped points of a register handshake, before traffic
  task automatic handshake_sweep();
    int kind;
    int word;
    logic [31:0] value;
    logic [31:0] expected;
    bit is_read;
    for (int i = 0; i < 12; i++) begin
      kind = i % 6;
      word = random_below(RANDOM_CSR, 256);
      is_read = kind == 1 || kind == 3 || kind == 5;
      case (kind)
        1: expected = ID_VALUE;
        3, 5: expected = table_mem[word];
        default: expected = '0;
      endcase
      csr_lock();
      fork
        begin
          case (kind)
            0: csr_write(ADDR_CONTROL, 32'h1);
            1: csr_read(ADDR_ID, value);
            2: csr_write(table_address(1'b0, word, 0), table_mem[word]);
            3: csr_read(table_address(1'b1, word, 0), value);
            4: csr_write(table_address(1'b1, word, 0), table_mem[word]);
            default: csr_read(table_address(1'b0, word, 0), value);
          endcase
        end
        begin
          wait (csr_req === 1'b1);
          #(16.0 * real'(i) + 16.0 * random_unit(RANDOM_RESET));
          pulse_reset(reset_length(i), 1'b0);
        end
      join
      handshake_resets++;
      if (is_read)
        check_register($sformatf("read of %03h interrupted by a reset", kind == 1 ? ADDR_ID : table_address(kind == 3, word, 0)),
                       value, expected);
      csr_expect($sformatf("CONTROL after a reset %0.1f ns into a handshake", 16.0 * real'(i)), ADDR_CONTROL,
                 {31'h0, kind == 0 && request_at_rise});
      csr_expect("STATUS after reset", ADDR_STATUS, 32'h0);
      csr_expect("RESULTS after reset", ADDR_RESULTS, 32'h0);
      csr_expect("DISCARDS after reset", ADDR_DISCARDS, 32'h0);
      csr_expect("PERF_ITER after reset", ADDR_PERF_ITER, 32'h0);
      csr_write(ADDR_CONTROL, 32'h1);
      csr_unlock();
    end
  endtask

  // register accesses while detections run
  task automatic check_status_in_traffic();
    logic [31:0] value;
    bit framing_before;
    bit singular_before;
    bit busy_before;
    bit busy_after;
    framing_before = framing_history[HISTORY - 1];
    singular_before = singular_seen;
    busy_before = events_issued == 0 && detections_committed > expected_index;
    csr_read(ADDR_STATUS, value);
    busy_after = events_issued == 0 && detections_committed > expected_index;
    registers_checked++;
    if (value[31:9] != 0 || value[7:2] != 0)
      report_error($sformatf("STATUS read %08h, reserved bits set", value));
    if (framing_before && !value[0])
      report_error($sformatf("STATUS read %08h, framing error bit clear after a framing error", value));
    if (!framing_since_clear && value[0])
      report_error($sformatf("STATUS read %08h, framing error bit set without a framing error", value));
    if (singular_before && !value[1])
      report_error($sformatf("STATUS read %08h, singular bit clear after a singular result", value));
    if (!singular_possible && value[1])
      report_error($sformatf("STATUS read %08h, singular bit set although no sent detection is singular", value));
    if (busy_before && busy_after && !value[8])
      report_error($sformatf("STATUS read %08h, busy clear with %0d detections outstanding", value,
                             detections_committed - expected_index));
  endtask

  task automatic check_counters_in_traffic(bit discards);
    logic [31:0] value;
    int low;
    low = discards ? discards_history[HISTORY - 1] : results_history[HISTORY - 1];
    csr_read(discards ? ADDR_DISCARDS : ADDR_RESULTS, value);
    if (discards)
      check_range("DISCARDS during traffic", value, low, discards_since_reset);
    else
      check_range("RESULTS during traffic", value, low, results_since_reset);
  endtask

  task automatic toggle_enable();
    csr_write(ADDR_CONTROL, 32'h0);
    wait_core_cycles(20 + random_below(RANDOM_CSR, 200));
    csr_expect("CONTROL with enable off", ADDR_CONTROL, 32'h0);
    csr_write(ADDR_CONTROL, 32'h1);
    enable_toggles++;
  endtask

  task automatic unlisted_access();
    logic [11:0] unlisted [10];
    logic [11:0] address;
    unlisted = '{12'h009, 12'h00A, 12'h00F, 12'h010, 12'h081, 12'h101, 12'h201, 12'h401, 12'h7FF, 12'h402};
    address = unlisted[random_below(RANDOM_CSR, 10)];
    // 2 would clear the block and drop enable if the address aliased CONTROL
    csr_write(address, address[0] ? 32'h2 : 32'hFFFF_FFFF);
    csr_expect($sformatf("unlisted address %03h", address), address, 32'h0);
  endtask

  task automatic read_only_write();
    logic [11:0] address;
    int choice;
    choice = random_below(RANDOM_CSR, 4);
    case (choice)
      0: address = ADDR_ID;
      1: address = ADDR_RESULTS;
      2: address = ADDR_DISCARDS;
      default: address = ADDR_PERF_ITER + 12'(random_below(RANDOM_CSR, 4));
    endcase
    csr_write(address, 32'h0000_0000);
    if (choice == 0)
      csr_expect("ID after a write", ADDR_ID, ID_VALUE);
    else if (choice == 1)
      check_counters_in_traffic(1'b0);
    else if (choice == 2)
      check_counters_in_traffic(1'b1);
    else
      read_performance(1'b1);
  endtask

  task automatic heavy_access();
    case (random_below(RANDOM_CSR, 14))
      0: csr_expect("ID", ADDR_ID, ID_VALUE);
      1: csr_expect("CONTROL", ADDR_CONTROL, 32'h1);
      2: check_status_in_traffic();
      3: check_counters_in_traffic(1'b0);
      4: check_counters_in_traffic(1'b1);
      5: read_performance(1'b1);
      6: csr_expect("unlisted address 00C", 12'h00C, 32'h0);
      7: unlisted_access();
      8: read_only_write();
      9, 10: table_read_check(random_below(RANDOM_CSR, 2) == 1, random_below(RANDOM_CSR, 256), random_below(RANDOM_CSR, 4));
      11: table_rewrite(random_below(RANDOM_CSR, 2) == 1, random_below(RANDOM_CSR, 256), random_below(RANDOM_CSR, 4));
      12: toggle_enable();
      default: begin
        csr_write(ADDR_STATUS, 32'h0);
        check_status_in_traffic();
      end
    endcase
  endtask

  task automatic light_access();
    case (random_below(RANDOM_CSR, 4))
      0: table_read_check(random_below(RANDOM_CSR, 2) == 1, random_below(RANDOM_CSR, 256), 0);
      1: table_rewrite(random_below(RANDOM_CSR, 2) == 1, random_below(RANDOM_CSR, 256), 0);
      2: csr_expect("ID", ADDR_ID, ID_VALUE);
      default: check_counters_in_traffic(1'b0);
    endcase
  endtask

  task automatic background_registers();
    while (!background_stop) begin
      if (heavy_registers)
        wait_core_cycles(1 + random_below(RANDOM_CSR, 8));
      else
        wait_core_cycles(200 + random_below(RANDOM_CSR, 400));
      if (!background_stop) begin
        csr_lock();
        if (heavy_registers)
          heavy_access();
        else
          light_access();
        csr_unlock();
      end
    end
    background_done = 1'b1;
  endtask

  // back-pressure: the store fills while the result port is held
  task automatic watch_backpressure();
    logic [31:0] value;
    wait (first_beat_cycle >= 0);
    while (core_cycle < first_beat_cycle + BACKPRESSURE_CYCLES - 1000)
      @(negedge clk_core);
    csr_lock();
    csr_read(ADDR_STATUS, value);
    registers_checked++;
    if (!value[8])
      report_error($sformatf("STATUS read %08h during back-pressure, busy clear", value));
    csr_unlock();
    while (core_cycle < first_beat_cycle + BACKPRESSURE_CYCLES - 2)
      @(negedge clk_core);
    if (results_received != 0)
      report_error($sformatf("%0d results taken while res_ready was low", results_received));
    if (beats_sent < STORE_SLOTS * 16 || beats_sent > (STORE_SLOTS + 8) * 16)
      report_error($sformatf("%0d beats accepted during back-pressure, expected %0d to %0d (store of %0d detections full)",
                             beats_sent, STORE_SLOTS * 16, (STORE_SLOTS + 8) * 16, STORE_SLOTS));
    if (snap_ready !== 1'b0)
      report_error("snap_ready high at the end of back-pressure, the store should be full");
    $display("NOTE back-pressure: %0d beats accepted in %0d cycles with res_ready low", beats_sent, BACKPRESSURE_CYCLES);
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    finish_fail($sformatf("watchdog: run not finished after %0.0f ns (%0d of %0d beats sent, %0d of %0d results received)",
                          watchdog_ns, beats_sent, beat_count, expected_index, result_count));
  endtask

  task automatic run_core_clock();
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_csr_clock();
    #(csr_phase_ns);
    forever begin
      #(10.0);
      clk_csr = ~clk_csr;
    end
  endtask

  // end of run
  task automatic wait_results_complete();
    longint start;
    start = core_cycle;
    while (segment_matched[events_issued] < segment_total[events_issued]) begin
      @(negedge clk_core);
      if (core_cycle - start > IDLE_TIMEOUT + 400 * (segment_total[events_issued] - segment_matched[events_issued]))
        finish_fail($sformatf("results missing at the end: %0d of %0d of the last segment received, next expected %s",
                              segment_matched[events_issued], segment_total[events_issued],
                              expected_index < result_count ? describe(result_mem[expected_index][63:0]) : "none"));
    end
  endtask

  task automatic final_register_checks();
    logic [31:0] value;
    logic [31:0] expected;
    if (res_valid !== 1'b0)
      report_error("res_valid high at the end with no result outstanding");
    if (snap_ready !== 1'b1)
      report_error("snap_ready low at the end with the block idle and enabled");
    csr_expect("ID", ADDR_ID, ID_VALUE);
    csr_expect("CONTROL", ADDR_CONTROL, 32'h1);
    csr_read(ADDR_STATUS, value);
    registers_checked++;
    if (value[31:2] != 0)
      report_error($sformatf("STATUS read %08h at the end, busy or reserved bits set", value));
    if (value[0] !== framing_since_clear)
      report_error($sformatf("STATUS read %08h at the end, framing error bit should be %b", value, framing_since_clear));
    if (singular_seen && !value[1])
      report_error($sformatf("STATUS read %08h at the end, singular bit clear after a singular result", value));
    if (!singular_possible && value[1])
      report_error($sformatf("STATUS read %08h at the end, singular bit set although no detection sent since reset is singular", value));
    expected = value;
    csr_expect("RESULTS", ADDR_RESULTS, results_since_reset);
    csr_expect("DISCARDS", ADDR_DISCARDS, {16'h0, 16'(discards_since_reset)});
    read_performance(1'b1);
    check_isolated_desc_wait();

    // sticky bits clear only where 1 is written
    csr_write(ADDR_STATUS, 32'h0);
    csr_expect("STATUS after writing 0", ADDR_STATUS, expected);
    csr_write(ADDR_STATUS, 32'h1);
    expected[0] = 1'b0;
    csr_expect("STATUS after writing 1 to bit 0", ADDR_STATUS, expected);
    csr_write(ADDR_STATUS, 32'h2);
    expected[1] = 1'b0;
    csr_expect("STATUS after writing 1 to bit 1", ADDR_STATUS, expected);
    framing_since_clear = 1'b0;
    singular_seen = 1'b0;
    singular_possible = 1'b0;

    read_back_tables(8);
    csr_write(ADDR_CONTROL, 32'hFFFF_FFFD);
    csr_expect("CONTROL after writing FFFFFFFD", ADDR_CONTROL, 32'h1);
    csr_write(ADDR_CONTROL, 32'h0);
    csr_expect("CONTROL after writing 0", ADDR_CONTROL, 32'h0);
    wait_core_cycles(4);
  endtask

  task automatic print_figures(bit complete);
    longint span;
    int count;
    int per_detection;
    $display("FIGURE newton_iter_cycles %0d", worst_iter);
    $display("FIGURE snapbuf_loop_cycles %0d", worst_loop);
    $display("FIGURE desc_wait_max %0d", worst_desc);
    $display("FIGURE table_wait_max %0d", worst_table);
    $display("FIGURE cycles %0d", core_cycle);
    if (measure_throughput && complete) begin
      count = result_count - 1 - STEADY_SKIP;
      if (count < 16 || events_issued != 0) begin
        report_error($sformatf("workload has %0d results, too few to measure throughput", result_count));
      end else begin
        span = result_cycle[result_count - 1] - result_cycle[STEADY_SKIP];
        per_detection = int'((span + count - 1) / count);
        $display("FIGURE cycles_per_detection %0d", per_detection);
        $display("FIGURE load_start_ns %0.0f", first_beat_ns);
        $display("FIGURE load_end_ns %0.0f", last_result_ns);
        if (per_detection > DETECTION_BOUND)
          report_error($sformatf("%0d cycles a detection in steady state (results %0d to %0d), above %0d",
                                 per_detection, STEADY_SKIP, result_count - 1, DETECTION_BOUND));
      end
    end
    if (measure_burst && complete) begin
      if (burst_done_cycle < 0) begin
        report_error($sformatf("burst case has fewer than %0d detections", BURST_DETECTIONS));
      end else begin
        $display("FIGURE burst_accept_cycles %0d", burst_done_cycle - first_beat_cycle + 1);
        if (burst_done_cycle - first_beat_cycle + 1 > BURST_DETECTIONS * 16 + BURST_SLACK_CYCLES)
          report_error($sformatf("%0d beats took %0d cycles, line rate allows %0d plus %0d for gather reads",
                                 BURST_DETECTIONS * 16, burst_done_cycle - first_beat_cycle + 1, BURST_DETECTIONS * 16,
                                 BURST_SLACK_CYCLES));
      end
    end
  endtask

  initial begin
    configure();
    load_vectors();
    check_table_contents();
    build_framing_model();
    watchdog_ns = period_ns * real'(40000 + 400 * result_count + 8 * beat_count + 4000 * event_total
                                   + (hold_ready ? BACKPRESSURE_CYCLES : 0) + (reset_sweep ? 12000 : 0));
    $display("senna_doa_tb %s: %0d beats, %0d expected results, %0d resets and %0d clears in the vectors, watchdog %0.0f ns",
             run_name(), beat_count, result_count, reset_flags, clear_flags, watchdog_ns);
    for (int i = 0; i < 4; i++) begin
      perf_last[i] = 0;
      perf_reported[i] = 0;
    end
    fork
      run_core_clock();
      run_csr_clock();
      watchdog();
    join_none

    // boot
    #(1.0);
    rst_n = 1'b0;
    reset_fall_bookkeeping(1'b0);
    checks_armed = 1'b1;
    #(RESET_MIN_NS + 30.0 * random_unit(RANDOM_RESET));
    rst_n = 1'b1;
    if (!reset_sweep)
      fork
        run_stream();
      join_none
    if (hold_ready)
      fork
        watch_backpressure();
      join_none
    csr_lock();
    check_reset_values(1'b1);
    load_tables();
    read_back_tables(12);
    csr_write(ADDR_CONTROL, 32'h1);
    csr_expect("CONTROL after boot", ADDR_CONTROL, 32'h1);
    csr_unlock();
    if (reset_sweep) begin
      handshake_sweep();
      fork
        run_stream();
      join_none
    end
    fork
      background_registers();
    join_none

    // drain and final checks
    wait (stream_done);
    wait_results_complete();
    wait_core_cycles(1000);
    background_stop = 1'b1;
    wait (background_done);
    csr_lock();
    final_register_checks();
    if (test_name == "clear")
      clear_beat_sweep();
    csr_unlock();
    print_figures(1'b1);
    print_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
