`timescale 1ns / 1ps

module newton_tb
  import sd_pkg::*;
#(
  parameter int ROT_LANES = 1
);

  localparam int RECORD_WORDS = 88;
  localparam int TRACE_BASE = 39;
  localparam int TRACE_WORDS = 16;
  localparam int MAX_CASES = 1024;
  localparam int TABLE_SETS = 4;
  localparam int ELEMENT_CYCLES = ELEMENTS / ROT_LANES;
  localparam int READ_LAST = ELEMENT_CYCLES + 4;
  localparam int STEP_CYCLE = ELEMENT_CYCLES + 31;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic peak_valid = 1'b0;
  logic [5:0] peak_bin = '0;
  logic peak_entry = 1'b0;
  logic peak_ready;
  logic refine_entry;
  logic [4:0] refine_index [ROT_LANES];
  sample_t refine_sample [ROT_LANES];
  tag_t tag [2];
  logic refine_release;
  logic a_request;
  logic [PHASE_BITS-1:0] a_phase;
  logic signed [15:0] a_cos;
  logic signed [15:0] a_sin;
  logic b_request;
  logic [PHASE_BITS-1:0] b_phase;
  logic signed [15:0] b_cos;
  logic signed [15:0] b_sin;
  logic result_valid;
  result_t result;
  logic result_ready = 1'b0;
  logic singular_event;
  logic [7:0] iteration_cycles;
  logic iteration_event;

  real period_ns = 7.3;

  always #(period_ns / 2) clk = ~clk;

  sd_newton #(
    .ROT_LANES(ROT_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(1'b0),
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

  // vectors
  logic [31:0] vectors [MAX_CASES * RECORD_WORDS];
  logic [31:0] tables [TABLE_SETS * 512];
  int cases;

  function automatic logic [31:0] field(int index, int word);
    return vectors[index * RECORD_WORDS + word];
  endfunction

  function automatic logic [31:0] trace(int index, int iteration, int word);
    return vectors[index * RECORD_WORDS + TRACE_BASE + iteration * TRACE_WORDS + word];
  endfunction

  // snapshot-buffer stand-in: combinational read of two entries
  sample_t rows [2][ELEMENTS];
  tag_t tags [2];
  logic [1:0] entry_full = '0;

  for (genvar lane = 0; lane < ROT_LANES; lane++) begin : gen_read
    assign refine_sample[lane] = rows[refine_entry][refine_index[lane]];
  end
  assign tag[0] = tags[0];
  assign tag[1] = tags[1];

  // table stand-in with the sine and cosine unit's three-cycle latency
  int table_set_active = 0;

  function automatic logic [31:0] lookup(int set, int table_b, logic [9:0] phase);
    logic [31:0] word;
    logic [15:0] cosine;
    logic [15:0] sine;
    word = tables[set * 512 + table_b * 256 + int'(phase[7:0])];
    unique case (phase[9:8])
      2'd0: begin
        cosine = word[15:0];
        sine = word[31:16];
      end
      2'd1: begin
        cosine = -word[31:16];
        sine = word[15:0];
      end
      2'd2: begin
        cosine = -word[15:0];
        sine = -word[31:16];
      end
      default: begin
        cosine = word[31:16];
        sine = -word[15:0];
      end
    endcase
    return {sine, cosine};
  endfunction

  logic [9:0] a_phase_q;
  logic [9:0] b_phase_q;
  logic [31:0] a_word_q;
  logic [31:0] b_word_q;
  logic [31:0] a_out_q;
  logic [31:0] b_out_q;
  logic a_valid_q;
  logic b_valid_q;
  logic a_valid_2_q;
  logic b_valid_2_q;
  int lookups_a;
  int lookups_b;

  always @(posedge clk) begin
    a_phase_q <= a_phase;
    b_phase_q <= b_phase;
    a_valid_q <= a_request;
    b_valid_q <= b_request;
    a_word_q <= lookup(table_set_active, 0, a_phase_q);
    b_word_q <= lookup(table_set_active, 1, b_phase_q);
    a_valid_2_q <= a_valid_q;
    b_valid_2_q <= b_valid_q;
    a_out_q <= a_valid_2_q ? a_word_q : 32'hdead_beef;
    b_out_q <= b_valid_2_q ? b_word_q : 32'hdead_beef;
    lookups_a <= lookups_a + int'(a_request);
    lookups_b <= lookups_b + int'(b_request);
  end

  assign a_cos = a_out_q[15:0];
  assign a_sin = a_out_q[31:16];
  assign b_cos = b_out_q[15:0];
  assign b_sin = b_out_q[31:16];

  // bench state
  int errors = 0;
  int cycle = 0;
  int offered = 0;
  int offer_case = 0;
  int current_case = -1;
  int expected [$];
  int driver_wait = 0;
  int clear_countdown = 0;
  bit clear_pending = 0;
  bit offering = 0;
  bit done = 0;
  int iteration_seen = 0;
  bit check_estimate = 0;
  int results = 0;
  int traces = 0;
  int singular_results = 0;
  int clears = 0;
  int releases = 0;
  int takes = 0;
  int singular_events = 0;
  int cycles_min = 1000;
  int cycles_max = 0;
  int take_cycle = 0;
  int refine_max = 0;
  int ready_low = 0;
  bit held_valid = 0;
  bit valid_before = 0;
  int dropped = 0;
  int clears_before_release = 0;
  result_t held_result;
  int released_case = -1;
  int seed = 1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d case %0d: %s", cycle, current_case, what);
    end
  endtask

  task automatic check(string name, longint got, longint want);
    if (got != want) begin
      fail($sformatf("%s is %0d, expected %0d", name, got, want));
    end
  endtask

  function automatic longint signed32(logic [31:0] value);
    return longint'($signed(value));
  endfunction

  task automatic fill_entry(int index);
    int entry;
    entry = int'(field(index, 0)[8]);
    for (int n = 0; n < ELEMENTS; n++) begin
      rows[entry][n] = sample_t'(field(index, 2 + n));
    end
    tags[entry].id = field(index, 1)[11:0];
    tags[entry].doppler = field(index, 1)[23:16];
    entry_full[entry] = 1'b1;
  endtask

  task automatic check_trace(int index, int iteration);
    check("e", longint'(dut.u_scale.exponent_q), signed32(trace(index, iteration, 0)));
    check("fg", longint'(dut.u_combine.gradient_shift), signed32(trace(index, iteration, 1)));
    check("fh", longint'(dut.u_combine.hessian_shift), signed32(trace(index, iteration, 2)));
    check("ga", longint'(dut.u_combine.ga_q), signed32(trace(index, iteration, 3)));
    check("gb", longint'(dut.u_combine.gb_q), signed32(trace(index, iteration, 4)));
    check("haa", longint'(dut.u_combine.haa_q), signed32(trace(index, iteration, 5)));
    check("hab", longint'(dut.u_combine.hab_q), signed32(trace(index, iteration, 6)));
    check("hbb", longint'(dut.u_combine.hbb_q), signed32(trace(index, iteration, 7)));
    check("det", longint'(dut.u_combine.det_q),
          longint'($signed({trace(index, iteration, 9), trace(index, iteration, 8)})));
    check("dU", longint'(dut.step_u_q), signed32(trace(index, iteration, 10)));
    check("dD", longint'(dut.step_d_q), signed32(trace(index, iteration, 11)));
  endtask

  task automatic check_result(int index);
    logic [63:0] word;
    logic [63:0] want;
    int last;
    word = {result.id, result.azimuth, result.doppler, result.power, 5'd0, result.singular, result.iterations};
    want = {field(index, 38), field(index, 37)};
    if (word !== want) begin
      fail($sformatf("result word %016x, expected %016x", word, want));
    end
    check("U", longint'(dut.u_estimate.u_q), longint'(field(index, 34)));
    check("D", longint'(dut.u_estimate.d_q), signed32({{16{field(index, 35)[15]}}, field(index, 35)[15:0]}));
    check("iterations", longint'(result.iterations), longint'(field(index, 36)[3:0]));
    check("singular", longint'(result.singular), longint'(field(index, 36)[4]));
    check("power exponent", longint'(result.power[11:6]), longint'(field(index, 36)[13:8]));
    check("power mantissa", longint'(result.power[5:0]), longint'(field(index, 36)[21:16]));
    // step, gradient, Hessian and determinant still hold the last iteration's values
    last = int'(field(index, 36)[3:0]) - 1;
    check_trace(index, last);
    singular_results += int'(result.singular);
  endtask

  always @(posedge clk) begin
    if (rst_n && !done) begin
      cycle++;

      // result transfer, and a result that waits must stay unchanged
      if (held_valid && result_valid && result !== held_result) begin
        fail("result changed while waiting");
      end
      held_valid = result_valid && !result_ready;
      held_result = result;
      if (result_valid && result_ready) begin
        if (expected.size() == 0) begin
          fail("result without a detection");
        end else begin
          check_result(expected.pop_front());
          results++;
        end
      end

      // estimate after the update of the last iteration event
      if (check_estimate) begin
        check("U after update", longint'(dut.u_estimate.u_q), signed32(trace(current_case, iteration_seen - 1, 12)));
        check("D after update", longint'(dut.u_estimate.d_q), signed32(trace(current_case, iteration_seen - 1, 13)));
        check_estimate = 0;
      end
      if (iteration_event) begin
        if (iteration_seen >= int'(field(current_case, 36)[3:0])) begin
          fail("iteration beyond the expected count");
        end else begin
          check_trace(current_case, iteration_seen);
          check("singular flag", longint'(dut.singular_q), signed32(trace(current_case, iteration_seen, 14)));
        end
        iteration_seen++;
        traces++;
        check_estimate = 1;
        cycles_min = int'(iteration_cycles) < cycles_min ? int'(iteration_cycles) : cycles_min;
        cycles_max = int'(iteration_cycles) > cycles_max ? int'(iteration_cycles) : cycles_max;
        if (int'(iteration_cycles) > ITERATION_BOUND) begin
          fail($sformatf("iteration of %0d cycles", iteration_cycles));
        end
      end
      if (singular_event) begin
        singular_events++;
      end
      if (result_valid && !valid_before && cycle - take_cycle > refine_max) begin
        refine_max = cycle - take_cycle;
      end
      valid_before = result_valid;

      // element reads only from a full entry, and the release once at the last read
      if (dut.rotation_q && !entry_full[refine_entry]) begin
        fail("element read from an empty entry");
      end
      if (refine_release) begin
        if (!entry_full[refine_entry] || released_case == current_case) begin
          fail("release of an entry that is not held");
        end
        if (!((dut.cycle_q == 7'(READ_LAST) && dut.iteration_q == 2'd3)
              || (dut.cycle_q == 7'(STEP_CYCLE) && dut.singular_now))) begin
          fail("release away from the last element read");
        end
        entry_full[refine_entry] = 1'b0;
        released_case = current_case;
        releases++;
      end

      // clear: the detection in flight and both entries are dropped
      if (clear) begin
        clear <= 1'b0;
        clears++;
        if (expected.size() != 0 && expected[$] == current_case) begin
          void'(expected.pop_back());
          dropped++;
        end
        entry_full = '0;
        if (released_case != current_case) begin
          clears_before_release++;
        end
        released_case = current_case;
      end

      // peak handover
      if (peak_valid && peak_ready) begin
        current_case = offer_case;
        table_set_active = int'(field(offer_case, 0)[13:12]);
        iteration_seen = 0;
        take_cycle = cycle;
        takes++;
        expected.push_back(offer_case);
        peak_valid <= 1'b0;
        offering = 0;
        if (field(offer_case, 0)[23:16] != 0) begin
          clear_pending = 1;
          clear_countdown = int'(field(offer_case, 0)[23:16]);
        end
        offer_case++;
      end else if (peak_valid && peak_ready === 1'bx) begin
        fail("peak_ready unknown");
      end

      if (clear_pending) begin
        clear_countdown--;
        if (clear_countdown == 0) begin
          clear <= 1'b1;
          clear_pending = 0;
        end
      end else if (!offering && offer_case < cases && !clear) begin
        if (!entry_full[field(offer_case, 0)[8]]) begin
          fill_entry(offer_case);
          driver_wait = $urandom_range(0, 3);
          offering = 1;
        end
      end else if (offering && !peak_valid) begin
        if (driver_wait == 0) begin
          peak_valid <= 1'b1;
          peak_bin <= field(offer_case, 0)[5:0];
          peak_entry <= field(offer_case, 0)[8];
        end else begin
          driver_wait--;
        end
      end

      // result back-pressure, with an occasional long stall
      if (ready_low > 0) begin
        ready_low--;
        result_ready <= 1'b0;
      end else if ($urandom_range(0, 999) < 3) begin
        ready_low = $urandom_range(50, 600);
        result_ready <= 1'b0;
      end else begin
        result_ready <= $urandom_range(0, 9) < 8;
      end

      if (offer_case >= cases && expected.size() == 0 && !clear_pending && !clear && !result_valid
          && peak_ready) begin
        done = 1;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog");
        done = 1;
      end
    end
  end

  initial begin
    string vector_file;
    string table_file;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/newton/vectors/lanes1.hex";
    end
    if (!$value$plusargs("tables=%s", table_file)) begin
      table_file = "build/newton/vectors/tables.hex";
    end
    for (int i = 0; i < MAX_CASES * RECORD_WORDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    $readmemh(table_file, tables);
    cases = 0;
    while (cases < MAX_CASES && field(cases, 0) != 32'hffff_ffff) begin
      cases++;
    end
    $display("newton bench: ROT_LANES %0d, %0d cases from %s, seed %0d", ROT_LANES, cases, vector_file, seed);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (done);
    repeat (2) @(posedge clk);

    check("releases", releases, takes - clears_before_release);
    $display("compared %0d results (result word, U, D, flags, power, held step/gradient/Hessian/det)", results);
    $display("compared %0d iteration traces (e, fg, fh, g, h, det, dU, dD, singular, U, D after update)", traces);
    $display("takes %0d, clears %0d (results dropped %0d), releases %0d, singular results %0d, singular events %0d",
             takes, clears, dropped, releases, singular_results, singular_events);
    $display("lookups table B %0d, table A %0d", lookups_b, lookups_a);
    $display("iteration cycles min %0d max %0d (bound %0d); peak to result at most %0d cycles",
             cycles_min, cycles_max, ITERATION_BOUND, refine_max);
    $display("FIGURE newton_iter_cycles %0d", cycles_max);
    if (errors == 0 && results + dropped == cases && results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
