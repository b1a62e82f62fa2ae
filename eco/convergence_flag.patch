diff -ruN a/rtl/sd_csr.sv b/rtl/sd_csr.sv
--- a/rtl/sd_csr.sv
+++ b/rtl/sd_csr.sv
@@ -20,6 +20,7 @@
   input  logic        framing_error,
   input  logic        discard,
   input  logic        singular_event,
+  input  logic        unconverged_event,
   input  logic        result_taken,
   input  logic        busy,
 
@@ -79,6 +80,7 @@
   logic        clear_q;
   logic        framing_q;
   logic        singular_q;
+  logic        unconverged_q;
   logic        results_clk;
   logic [31:0] results_q;
   logic        discards_clk;
@@ -167,6 +169,7 @@
       clear_q <= 1'b0;
       framing_q <= 1'b0;
       singular_q <= 1'b0;
+      unconverged_q <= 1'b0;
     end else begin
       if (control_write) begin
         enable_q <= command_wdata_q[0];
@@ -174,6 +177,7 @@
       clear_q <= control_write & command_wdata_q[1];
       framing_q <= framing_error | (framing_q & ~(status_write & command_wdata_q[0]));
       singular_q <= singular_event | (singular_q & ~(status_write & command_wdata_q[1]));
+      unconverged_q <= unconverged_event | (unconverged_q & ~(status_write & command_wdata_q[2]));
     end
   end
 
@@ -261,7 +265,7 @@
     case (command_addr_q)
       ADDR_ID: register_rdata = BLOCK_ID;
       ADDR_CONTROL: register_rdata = {31'd0, enable_q};
-      ADDR_STATUS: register_rdata = {23'd0, busy, 6'd0, singular_q, framing_q};
+      ADDR_STATUS: register_rdata = {23'd0, busy, 5'd0, unconverged_q, singular_q, framing_q};
       ADDR_RESULTS: register_rdata = results_q;
       ADDR_DISCARDS: register_rdata = {16'd0, discards_q};
       ADDR_PERF_ITER: register_rdata = {24'd0, perf_iteration};
diff -ruN a/rtl/sd_newton.sv b/rtl/sd_newton.sv
--- a/rtl/sd_newton.sv
+++ b/rtl/sd_newton.sv
@@ -32,6 +32,7 @@
   output result_t                result,
   input  logic                   result_ready,
 
+  output logic                   unconverged,
   output logic                   singular_event,
   output logic [7:0]             iteration_cycles,
   output logic                   iteration_event
@@ -65,6 +66,8 @@
   // step limit: half an FFT bin in 2^-16 bins, a quarter Doppler bin in 2^-10 bins
   localparam logic signed [17:0] LIMIT_U = 18'sd32768;
   localparam logic signed [17:0] LIMIT_D = 18'sd256;
+  // convergence: a sixteenth of an FFT bin in 2^-16 bins
+  localparam logic signed [17:0] CONVERGED_U = 18'sd4096;
 
   // control
   logic                     take;
@@ -740,6 +743,9 @@
   assign result_valid = result_valid_q;
   assign result = result_q;
 
+  // the last applied angle step, held with the result until the result register loads
+  assign unconverged = limited_u > CONVERGED_U || limited_u < -CONVERGED_U;
+
   // events
   assign singular_event = load_step_d_q && singular_now;
   assign iteration_event = update_q;
diff -ruN a/rtl/sd_result.sv b/rtl/sd_result.sv
--- a/rtl/sd_result.sv
+++ b/rtl/sd_result.sv
@@ -7,13 +7,15 @@
 
   input  logic        result_valid,
   input  result_t     result,
+  input  logic        unconverged,
   output logic        result_ready,
 
   output logic        res_valid,
   input  logic        res_ready,
   output logic [63:0] res_data,
 
-  output logic        result_taken
+  output logic        result_taken,
+  output logic        unconverged_event
 );
 
   logic    load;
@@ -21,6 +23,7 @@
   logic    res_valid_q;
   logic    result_taken_q;
   result_t result_q;
+  logic    unconverged_q;
 
   // take a result when the register is empty or being emptied
   assign result_ready = ~res_valid_q | res_ready;
@@ -36,8 +39,10 @@
   always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       result_q <= '0;
+      unconverged_q <= 1'b0;
     end else begin
       result_q <= result;
+      unconverged_q <= unconverged;
     end
   end
 
@@ -51,10 +56,11 @@
     end
   end
 
-  // bits 7:3 are reserved and read 0
+  // bit 7 is the convergence flag, bits 6:3 are reserved and read 0
   assign res_valid = res_valid_q;
-  assign res_data = {result_q.id, result_q.azimuth, result_q.doppler, result_q.power, 5'b0, result_q.singular,
-                     result_q.iterations};
+  assign res_data = {result_q.id, result_q.azimuth, result_q.doppler, result_q.power, unconverged_q, 4'b0,
+                     result_q.singular, result_q.iterations};
   assign result_taken = result_taken_q;
+  assign unconverged_event = load & unconverged;
 
 endmodule
diff -ruN a/rtl/senna_doa.sv b/rtl/senna_doa.sv
--- a/rtl/senna_doa.sv
+++ b/rtl/senna_doa.sv
@@ -124,6 +124,8 @@
   logic                  result_valid;
   result_t               result;
   logic                  result_ready;
+  logic                  unconverged;
+  logic                  unconverged_event;
   logic                  singular_event;
   logic [7:0]            iteration_cycles;
   logic                  iteration_event;
@@ -417,6 +419,7 @@
     .result_valid(result_valid),
     .result(result),
     .result_ready(result_ready),
+    .unconverged(unconverged),
     .singular_event(singular_event),
     .iteration_cycles(iteration_cycles),
     .iteration_event(iteration_event)
@@ -460,10 +463,12 @@
     .result_valid(result_valid),
     .result(result),
     .result_ready(result_ready),
+    .unconverged(unconverged),
     .res_valid(res_valid),
     .res_ready(res_ready),
     .res_data(res_data),
-    .result_taken(result_taken)
+    .result_taken(result_taken),
+    .unconverged_event(unconverged_event)
   );
 
   // a detection is stored, in a snapshot-buffer entry, held as a peak, in the refiner or offered
@@ -487,6 +492,7 @@
     .framing_error(framing_error),
     .discard(discard),
     .singular_event(singular_event),
+    .unconverged_event(unconverged_event),
     .result_taken(result_taken),
     .busy(busy),
     .iteration_cycles(iteration_cycles),
diff -ruN a/tb/senna_doa_tb.sv b/tb/senna_doa_tb.sv
--- a/tb/senna_doa_tb.sv
+++ b/tb/senna_doa_tb.sv
@@ -41,6 +41,13 @@
   localparam int IDLE_TIMEOUT = 40000;
   localparam real RESET_MIN_NS = 40.0;
 
+  // convergence flag: result bit 7 and status bit 2
+  localparam logic [31:0] STATUS_UNCONVERGED = 32'h4;
+  localparam int SWEEP_STEPS = 12;
+  localparam int SWEEP_FIRST_OFFSET = 2;
+  localparam int SWEEP_SETTLE_CYCLES = 1500;
+  localparam int CONVERGENCE_DETECTIONS = 4 + 2 * SWEEP_STEPS;
+
   localparam int KIND_RESET = 1;
   localparam int KIND_CLEAR = 2;
 
@@ -113,6 +120,7 @@
   bit reset_sweep = 1'b0;
   bit measure_throughput = 1'b0;
   bit measure_burst = 1'b0;
+  bit convergence_test = 1'b0;
   real watchdog_ns = 0.0;
 
   // vectors
@@ -167,6 +175,16 @@
   int detections_discarded = 0;
   int three_iteration_results = 0;
   int singular_results = 0;
+  bit unconverged_seen = 1'b0;
+  bit unconverged_possible = 1'b0;
+  int unconverged_results = 0;
+  int convergence_checks = 0;
+  bit ready_manual = 1'b0;
+  longint ready_pulse_cycle = -1;
+  real core_rise_ns = 0.0;
+  real csr_align_phase_ns = -1.0;
+  bit sweep_read [SWEEP_STEPS];
+  bit sweep_clear [SWEEP_STEPS];
   longint first_beat_cycle = -1;
   longint burst_done_cycle = -1;
   longint result_cycle [MAX_RESULTS];
@@ -243,6 +261,8 @@
              csr_accesses, registers_checked, table_reads, table_rewrites);
     $display("SUMMARY resets %0d (%0d during a register handshake), clears %0d, enable toggles %0d, performance reads %0d, core cycles %0d",
              resets_done, handshake_resets, clears_done, enable_toggles, perf_reads, core_cycle);
+    $display("SUMMARY convergence-flag results %0d, convergence status checks %0d, set-and-clear sweep steps %0d",
+             unconverged_results, convergence_checks, convergence_test ? 2 * SWEEP_STEPS : 0);
     $display("SUMMARY clears after res_ready low %0d, PERF_DESC of detections sent to an idle block checked %0d times%s",
              clears_held, desc_checks, desc_checks > 0 ? $sformatf(" (%0d cycles)", desc_reference) : "");
   endfunction
@@ -348,7 +368,11 @@
         reset_sweep = 1'b1;
       "registers":
         heavy_registers = 1'b1;
-      "framing", "clear", "edges", "random": ;
+      "convergence": begin
+        gaps_on = 1'b0;
+        convergence_test = 1'b1;
+      end
+      "framing", "clear", "edges", "random", "limits": ;
       default:
         finish_fail($sformatf("unknown test %s", test_name));
     endcase
@@ -369,9 +393,9 @@
   task automatic load_vectors();
     string beats_path;
     string results_path;
-    beats_path = $sformatf("tests/cases/bench/%s.beats.hex", case_name);
-    results_path = $sformatf("tests/cases/bench/%s.results.hex", case_name);
-    open_check("tests/cases/bench/tables.hex");
+    beats_path = $sformatf("tests/cases/eco/%s.beats.hex", case_name);
+    results_path = $sformatf("tests/cases/eco/%s.results.hex", case_name);
+    open_check("tests/cases/eco/tables.hex");
     open_check(beats_path);
     open_check(results_path);
     for (int i = 0; i < MAX_BEATS; i++)
@@ -382,7 +406,7 @@
     end
     for (int i = 0; i < 256; i++)
       table_mem[i] = '0;
-    $readmemh("tests/cases/bench/tables.hex", table_mem);
+    $readmemh("tests/cases/eco/tables.hex", table_mem);
     $readmemh(beats_path, beat_mem);
     $readmemh(results_path, result_mem);
     beat_count = -1;
@@ -397,7 +421,7 @@
       finish_fail($sformatf("%s has no end line within %0d beats", beats_path, MAX_BEATS));
     if (result_count < 0)
       finish_fail($sformatf("%s has no end line within %0d results", results_path, MAX_RESULTS));
-    check_meta($sformatf("tests/cases/bench/%s.meta.hex", case_name));
+    check_meta($sformatf("tests/cases/eco/%s.meta.hex", case_name));
     for (int i = 0; i < beat_count; i++)
       if ($isunknown(beat_mem[i]))
         finish_fail($sformatf("%s line %0d is not hexadecimal", beats_path, i));
@@ -711,6 +735,8 @@
     framing_since_clear = 1'b0;
     singular_seen = 1'b0;
     singular_possible = 1'b0;
+    unconverged_seen = 1'b0;
+    unconverged_possible = 1'b0;
     enable_zero = 1'b1;
     reset_seen_core = 1'b1;
     reset_seen_csr = 1'b1;
@@ -769,6 +795,8 @@
         crowded_since_reset++;
       if (result_mem[index][2])
         singular_possible = 1'b1;
+      if (result_mem[index][7])
+        unconverged_possible = 1'b1;
     end
   endfunction
 
@@ -819,6 +847,8 @@
       three_iteration_results++;
     if (word[2])
       singular_results++;
+    if (word[7])
+      unconverged_results++;
     expected_index++;
   endfunction
 
@@ -831,6 +861,8 @@
       three_since_reset = 1'b1;
     if (word[2])
       singular_seen = 1'b1;
+    if (word[7])
+      unconverged_seen = 1'b1;
     for (int guard = 0; guard <= MAX_EVENTS; guard++) begin
       if (expected_index >= result_count) begin
         report_error($sformatf("extra result %s, every expected result was already received or lost", describe(word)));
@@ -866,6 +898,8 @@
   function automatic bit choose_ready();
     if (hold_for_clear)
       return 1'b0;
+    if (ready_manual)
+      return core_cycle == ready_pulse_cycle;
     if (ready_always)
       return 1'b1;
     if (hold_ready && (first_beat_cycle < 0 || core_cycle < first_beat_cycle + BACKPRESSURE_CYCLES))
@@ -875,6 +909,7 @@
 
   always @(posedge clk_core) begin
     core_cycle++;
+    core_rise_ns = $realtime;
     if (!rst_n)
       core_edges_after_rise = 0;
     else if (core_edges_after_rise < 1000)
@@ -1173,15 +1208,17 @@
     logic [31:0] value;
     bit framing_before;
     bit singular_before;
+    bit unconverged_before;
     bit busy_before;
     bit busy_after;
     framing_before = framing_history[HISTORY - 1];
     singular_before = singular_seen;
+    unconverged_before = unconverged_seen;
     busy_before = events_issued == 0 && detections_committed > expected_index;
     csr_read(ADDR_STATUS, value);
     busy_after = events_issued == 0 && detections_committed > expected_index;
     registers_checked++;
-    if (value[31:9] != 0 || value[7:2] != 0)
+    if (value[31:9] != 0 || value[7:3] != 0)
       report_error($sformatf("STATUS read %08h, reserved bits set", value));
     if (framing_before && !value[0])
       report_error($sformatf("STATUS read %08h, framing error bit clear after a framing error", value));
@@ -1191,6 +1228,10 @@
       report_error($sformatf("STATUS read %08h, singular bit clear after a singular result", value));
     if (!singular_possible && value[1])
       report_error($sformatf("STATUS read %08h, singular bit set although no sent detection is singular", value));
+    if (unconverged_before && !value[2])
+      report_error($sformatf("STATUS read %08h, convergence bit clear after a result with the convergence flag", value));
+    if (!unconverged_possible && value[2])
+      report_error($sformatf("STATUS read %08h, convergence bit set although no sent detection has the flag", value));
     if (busy_before && busy_after && !value[8])
       report_error($sformatf("STATUS read %08h, busy clear with %0d detections outstanding", value,
                              detections_committed - expected_index));
@@ -1363,7 +1404,7 @@
     csr_expect("CONTROL", ADDR_CONTROL, 32'h1);
     csr_read(ADDR_STATUS, value);
     registers_checked++;
-    if (value[31:2] != 0)
+    if (value[31:3] != 0)
       report_error($sformatf("STATUS read %08h at the end, busy or reserved bits set", value));
     if (value[0] !== framing_since_clear)
       report_error($sformatf("STATUS read %08h at the end, framing error bit should be %b", value, framing_since_clear));
@@ -1371,6 +1412,10 @@
       report_error($sformatf("STATUS read %08h at the end, singular bit clear after a singular result", value));
     if (!singular_possible && value[1])
       report_error($sformatf("STATUS read %08h at the end, singular bit set although no detection sent since reset is singular", value));
+    if (unconverged_seen && !value[2])
+      report_error($sformatf("STATUS read %08h at the end, convergence bit clear after a result with the flag", value));
+    if (!unconverged_possible && value[2])
+      report_error($sformatf("STATUS read %08h at the end, convergence bit set although no detection sent since reset has the flag", value));
     expected = value;
     csr_expect("RESULTS", ADDR_RESULTS, results_since_reset);
     csr_expect("DISCARDS", ADDR_DISCARDS, {16'h0, 16'(discards_since_reset)});
@@ -1386,9 +1431,14 @@
     csr_write(ADDR_STATUS, 32'h2);
     expected[1] = 1'b0;
     csr_expect("STATUS after writing 1 to bit 1", ADDR_STATUS, expected);
+    csr_write(ADDR_STATUS, STATUS_UNCONVERGED);
+    expected[2] = 1'b0;
+    csr_expect("STATUS after writing 1 to bit 2", ADDR_STATUS, expected);
     framing_since_clear = 1'b0;
     singular_seen = 1'b0;
     singular_possible = 1'b0;
+    unconverged_seen = 1'b0;
+    unconverged_possible = 1'b0;
 
     read_back_tables(8);
     csr_write(ADDR_CONTROL, 32'hFFFF_FFFD);
@@ -1398,6 +1448,154 @@
     wait_core_cycles(4);
   endtask
 
+  // convergence flag through the register port
+  task automatic send_detection(int detection);
+    for (int j = 16 * detection; j < 16 * detection + 16; j++) begin
+      post_beat(j);
+      wait (!pump_next_valid);
+    end
+    wait_pump_idle();
+  endtask
+
+  task automatic wait_results(int count);
+    longint start;
+    start = core_cycle;
+    while (expected_index < count) begin
+      @(negedge clk_core);
+      if (core_cycle - start > IDLE_TIMEOUT)
+        finish_fail($sformatf("result %0d of the convergence case not received after %0d cycles", count - 1, IDLE_TIMEOUT));
+    end
+  endtask
+
+  task automatic expect_unconverged(string when, bit expected);
+    logic [31:0] value;
+    csr_read(ADDR_STATUS, value);
+    registers_checked++;
+    convergence_checks++;
+    if (value[2] !== expected)
+      report_error($sformatf("STATUS read %08h %s, convergence bit should be %b", value, when, expected));
+  endtask
+
+  // The clk_csr edge before a request has the same phase to clk_core at every step (they repeat every 1,460 ns),
+  // so that every request reaches the core the same number of core cycles after it.
+  task automatic align_to_core();
+    real phase;
+    forever begin
+      @(negedge clk_csr);
+      phase = $realtime - core_rise_ns;
+      if (csr_align_phase_ns < 0.0)
+        csr_align_phase_ns = phase;
+      if (phase > csr_align_phase_ns - 0.0005 && phase < csr_align_phase_ns + 0.0005)
+        break;
+    end
+  endtask
+
+  task automatic check_convergence_case();
+    if (result_count != CONVERGENCE_DETECTIONS)
+      finish_fail($sformatf("convergence case has %0d results, the test needs %0d", result_count, CONVERGENCE_DETECTIONS));
+    for (int i = 0; i < CONVERGENCE_DETECTIONS; i++)
+      if (result_mem[i][7] !== (i != 0 && i != 3))
+        finish_fail($sformatf("convergence case result %0d has flag %b, the test needs it %s", i, result_mem[i][7],
+                              (i != 0 && i != 3) ? "set" : "clear"));
+  endtask
+
+  // Result 3 waits in the result register and the flagged results behind it. Each step clears the bit, then
+  // raises res_ready for one cycle at a stepped offset from a status read or a status clear, so that the next
+  // flagged result loads and sets the bit in that cycle. A read returns the bit as it stands in the core cycle
+  // in which the request arrives, and a clear acts in that cycle, so the two sweeps agree at every offset
+  // only if a set and a clear in one cycle leave the bit set.
+  task automatic sweep_set_against_clear();
+    logic [31:0] value;
+    bit reading;
+    int offset;
+    bit read_low;
+    bit read_high;
+    ready_always = 1'b0;
+    ready_manual = 1'b1;
+    for (int d = 3; d < CONVERGENCE_DETECTIONS; d++)
+      send_detection(d);
+    for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
+      reading = step < SWEEP_STEPS;
+      offset = step % SWEEP_STEPS;
+      wait_core_cycles(SWEEP_SETTLE_CYCLES);
+      if (res_valid !== 1'b1)
+        report_error($sformatf("sweep step %0d: no result offered", step));
+      csr_lock();
+      csr_write(ADDR_STATUS, STATUS_UNCONVERGED);
+      expect_unconverged($sformatf("before sweep step %0d", step), 1'b0);
+      align_to_core();
+      ready_pulse_cycle = core_cycle + SWEEP_FIRST_OFFSET + offset;
+      if (reading) begin
+        csr_read(ADDR_STATUS, value);
+        sweep_read[offset] = value[2];
+      end else begin
+        csr_write(ADDR_STATUS, STATUS_UNCONVERGED);
+        csr_read(ADDR_STATUS, value);
+        sweep_clear[offset] = value[2];
+      end
+      convergence_checks++;
+      if (expected_index != 4 + step)
+        report_error($sformatf("sweep step %0d: %0d results taken, expected %0d", step, expected_index, 4 + step));
+      csr_unlock();
+    end
+    read_low = 1'b0;
+    read_high = 1'b0;
+    for (int k = 0; k < SWEEP_STEPS; k++) begin
+      $display("NOTE convergence sweep: load %0d core cycles after the alignment edge, read %b, after a clear %b",
+               SWEEP_FIRST_OFFSET + k + 1, sweep_read[k], sweep_clear[k]);
+      read_low = read_low | !sweep_read[k];
+      read_high = read_high | sweep_read[k];
+      if (sweep_clear[k] === sweep_read[k])
+        report_error($sformatf("convergence sweep offset %0d: a read gives %b and a clear leaves %b", k, sweep_read[k],
+                               sweep_clear[k]));
+    end
+    if (!(read_low && read_high))
+      report_error("convergence sweep: the set cycle never meets the cycle of the request");
+    // the clears of the sweep are not results that the final checks see
+    unconverged_seen = 1'b0;
+    ready_manual = 1'b0;
+    ready_always = 1'b1;
+  endtask
+
+  task automatic convergence_sequence();
+    check_convergence_case();
+    ready_always = 1'b1;
+
+    // read, sticky, cleared only by a 1 in bit 2
+    send_detection(0);
+    wait_results(1);
+    csr_lock();
+    expect_unconverged("after a converged result", 1'b0);
+    csr_unlock();
+    send_detection(1);
+    wait_results(2);
+    csr_lock();
+    expect_unconverged("after a flagged result", 1'b1);
+    expect_unconverged("on a second read", 1'b1);
+    csr_write(ADDR_STATUS, 32'h0);
+    expect_unconverged("after writing 0", 1'b1);
+    csr_write(ADDR_STATUS, 32'h3);
+    expect_unconverged("after writing 1 to bits 1 and 0", 1'b1);
+    csr_write(ADDR_STATUS, STATUS_UNCONVERGED);
+    expect_unconverged("after writing 1 to bit 2", 1'b0);
+    csr_unlock();
+
+    // kept by a clear of the pipeline, cleared by reset
+    send_detection(2);
+    wait_results(3);
+    csr_lock();
+    expect_unconverged("after a second flagged result", 1'b1);
+    csr_write(ADDR_CONTROL, 32'h3);
+    expect_unconverged("after a clear of the pipeline", 1'b1);
+    pulse_reset(RESET_MIN_NS, 1'b0);
+    expect_unconverged("after reset", 1'b0);
+    csr_write(ADDR_CONTROL, 32'h1);
+    csr_unlock();
+
+    sweep_set_against_clear();
+    stream_done = 1'b1;
+  endtask
+
   task automatic print_figures(bit complete);
     longint span;
     int count;
@@ -1441,7 +1639,8 @@
     check_table_contents();
     build_framing_model();
     watchdog_ns = period_ns * real'(40000 + 400 * result_count + 8 * beat_count + 4000 * event_total
-                                   + (hold_ready ? BACKPRESSURE_CYCLES : 0) + (reset_sweep ? 12000 : 0));
+                                   + (hold_ready ? BACKPRESSURE_CYCLES : 0) + (reset_sweep ? 12000 : 0)
+                                   + (convergence_test ? 2 * SWEEP_STEPS * (SWEEP_SETTLE_CYCLES + 1000) : 0));
     $display("senna_doa_tb %s: %0d beats, %0d expected results, %0d resets and %0d clears in the vectors, watchdog %0.0f ns",
              run_name(), beat_count, result_count, reset_flags, clear_flags, watchdog_ns);
     for (int i = 0; i < 4; i++) begin
@@ -1461,7 +1660,7 @@
     checks_armed = 1'b1;
     #(RESET_MIN_NS + 30.0 * random_unit(RANDOM_RESET));
     rst_n = 1'b1;
-    if (!reset_sweep)
+    if (!reset_sweep && !convergence_test)
       fork
         run_stream();
       join_none
@@ -1482,9 +1681,17 @@
         run_stream();
       join_none
     end
-    fork
-      background_registers();
-    join_none
+    // the convergence test keeps the register port to itself, so that every request meets the same phase
+    if (convergence_test) begin
+      background_done = 1'b1;
+      fork
+        convergence_sequence();
+      join_none
+    end else begin
+      fork
+        background_registers();
+      join_none
+    end
 
     // drain and final checks
     wait (stream_done);
