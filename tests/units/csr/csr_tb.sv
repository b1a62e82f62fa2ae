`timescale 1ns/1ps

module csr_tb;
  import sd_pkg::*;

  localparam real CORE_HALF_NS = 3.65;

  // clocks and test pins
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  real  csr_half_ns;
  real  csr_offset_ns;

  logic core_rst_n;
  logic csr_clock;
  logic csr_rst_n;

  // register port
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  // core-side stimulus
  logic        framing_error = 1'b0;
  logic        discard = 1'b0;
  logic        singular_event = 1'b0;
  logic        busy = 1'b0;
  logic [7:0]  iteration_cycles = '0;
  logic        iteration_event = 1'b0;
  logic [9:0]  loop_cycles = '0;
  logic        loop_event = 1'b0;
  logic [9:0]  desc_wait_cycles = '0;
  logic        desc_wait_event = 1'b0;

  logic                  lookup_request = 1'b0;
  logic [PHASE_BITS-1:0] lookup_phase = '0;
  logic                  a_request = 1'b0;
  logic [PHASE_BITS-1:0] a_phase = '0;
  logic                  b_request = 1'b0;
  logic [PHASE_BITS-1:0] b_phase = '0;
  logic                  lookup_grant;
  logic                  lookup_valid;
  logic signed [15:0]    lookup_cos;
  logic signed [15:0]    lookup_sin;
  logic signed [15:0]    a_cos;
  logic signed [15:0]    a_sin;
  logic signed [15:0]    b_cos;
  logic signed [15:0]    b_sin;

  logic    result_valid = 1'b0;
  result_t result = '0;
  logic    result_ready;
  logic    res_valid;
  logic    res_ready = 1'b0;
  logic [63:0] res_data;
  logic    result_taken;

  // unit links
  logic        enable;
  logic        clear;
  logic        table_request;
  logic        table_select;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic [7:0]  table_wait_cycles;
  logic        table_wait_event;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(csr_offset_ns);
    forever #(csr_half_ns) clk_csr = ~clk_csr;
  end

  sd_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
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

  sd_csr u_csr (
    .clk(clk_core),
    .rst_n(core_rst_n),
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

  sd_sincos u_sincos (
    .clk(clk_core),
    .rst_n(core_rst_n),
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

  sd_result u_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_taken(result_taken)
  );

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  // bench-side model of the registers
  logic        model_enable;
  logic [1:0]  model_status;
  int unsigned model_results;
  int unsigned model_discards;
  int unsigned model_perf [4];
  int unsigned measured_table_wait;
  int unsigned worst_table_wait = 0;

  function automatic void model_reset();
    model_enable = 1'b0;
    model_status = '0;
    model_results = 0;
    model_discards = 0;
    for (int k = 0; k < 4; k++) begin
      model_perf[k] = 0;
    end
    measured_table_wait = 0;
  endfunction

  // table shadow: the newest word, the one before it, and the cycle of the newest write
  logic [31:0] shadow_new [2][256];
  logic [31:0] shadow_old [2][256];
  longint      shadow_cycle [2][256];

  // table words of the specification
  function automatic logic [31:0] spec_word(input int i);
    real angle;
    int  cosine;
    int  sine;
    angle = 2.0 * 3.14159265358979323846 * real'(i) / 1024.0;
    cosine = int'($floor(32767.0 * $cos(angle) + 0.5));
    sine = int'($floor(32767.0 * $sin(angle) + 0.5));
    return {sine[15:0], cosine[15:0]};
  endfunction

  // quadrant mapping as the specification's table, 16-bit two's complement
  function automatic logic [31:0] mapped(input logic [31:0] word, input logic [1:0] quadrant);
    logic [15:0] c;
    logic [15:0] s;
    c = word[15:0];
    s = word[31:16];
    case (quadrant)
      2'd0: return {s, c};
      2'd1: return {c, 16'(-s)};
      2'd2: return {16'(-s), 16'(-c)};
      default: return {16'(-c), s};
    endcase
  endfunction

  // core cycle count and the per-cycle checker
  longint core_cycle = 0;
  logic   gather_pending [8];
  logic [9:0] gather_phase [8];
  logic   a_pending [8];
  logic [9:0] a_pending_phase [8];
  logic   b_pending [8];
  logic [9:0] b_pending_phase [8];
  logic [1:0] port_used [8];
  int     lookups_compared = 0;
  int     spec_points_compared = 0;
  logic   check_spec_values = 1'b0;
  longint table_request_cycle = -1;
  int     table_accesses = 0;
  int     clear_pulses = 0;
  logic   clear_q = 1'b0;
  logic   res_hold_valid = 1'b0;
  logic [63:0] res_hold_data;
  logic [63:0] result_queue [$];
  int     results_compared = 0;
  int     taken_expected = 0;
  longint reset_cycle = 0;

  function automatic logic [31:0] shadow_at(input int table_index, input logic [7:0] word, input longint cycle);
    if (shadow_cycle[table_index][word] < cycle) begin
      return shadow_new[table_index][word];
    end
    return shadow_old[table_index][word];
  endfunction

  function automatic void check_lookup(input string lane, input int table_index, input logic [9:0] phase,
                                       input longint request_cycle, input logic [15:0] cosine,
                                       input logic [15:0] sine);
    logic [31:0] expected;
    real angle;
    real ideal;
    expected = mapped(shadow_at(table_index, phase[7:0], request_cycle), phase[9:8]);
    lookups_compared++;
    if ({sine, cosine} !== expected) begin
      fail($sformatf("%s lookup of phase %0d: (cos, sin) = (%0d, %0d), expected (%0d, %0d)", lane, phase,
                     $signed(cosine), $signed(sine), $signed(expected[15:0]), $signed(expected[31:16])));
    end
    if (check_spec_values) begin
      angle = 2.0 * 3.14159265358979323846 * real'(phase) / 1024.0;
      ideal = 32767.0 * $cos(angle);
      if ($signed(cosine) > ideal + 0.5001 || $signed(cosine) < ideal - 0.5001) begin
        fail($sformatf("%s lookup of phase %0d: cos %0d, ideal %f", lane, phase, $signed(cosine), ideal));
      end
      ideal = 32767.0 * $sin(angle);
      if ($signed(sine) > ideal + 0.5001 || $signed(sine) < ideal - 0.5001) begin
        fail($sformatf("%s lookup of phase %0d: sin %0d, ideal %f", lane, phase, $signed(sine), ideal));
      end
      spec_points_compared++;
    end
  endfunction

  always @(posedge clk_core) begin
    int slot;
    int check_slot;
    logic [63:0] expected_word;
    slot = int'(core_cycle % 8);
    check_slot = int'((core_cycle + 5) % 8);

    if (!core_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        gather_pending[k] = 1'b0;
        a_pending[k] = 1'b0;
        b_pending[k] = 1'b0;
        port_used[k] = '0;
      end
      table_request_cycle = -1;
      reset_cycle = core_cycle;
      clear_q = 1'b0;
      res_hold_valid = 1'b0;
      result_queue.delete();
    end else begin
      // results due now, LOOKUP_LATENCY cycles after their request
      if (gather_pending[check_slot]) begin
        if (!lookup_valid) begin
          fail("gather lookup without lookup_valid three cycles after its grant");
        end else begin
          check_lookup("gather", 0, gather_phase[check_slot], core_cycle - LOOKUP_LATENCY, lookup_cos, lookup_sin);
        end
      end else if (lookup_valid) begin
        fail("lookup_valid without a granted gather lookup three cycles before");
      end
      if (a_pending[check_slot]) begin
        check_lookup("lane 1", 0, a_pending_phase[check_slot], core_cycle - LOOKUP_LATENCY, a_cos, a_sin);
      end
      if (b_pending[check_slot]) begin
        check_lookup("lane 0", 1, b_pending_phase[check_slot], core_cycle - LOOKUP_LATENCY, b_cos, b_sin);
      end
      gather_pending[check_slot] = 1'b0;
      a_pending[check_slot] = 1'b0;
      b_pending[check_slot] = 1'b0;

      // priorities on table A
      if (lookup_grant !== (lookup_request & ~a_request)) begin
        fail("lookup_grant does not follow lookup_request and lane 1 priority");
      end

      // a clear in the request cycle or the two after it drops a gather lookup
      if (clear) begin
        gather_pending[int'((core_cycle + 7) % 8)] = 1'b0;
        gather_pending[int'((core_cycle + 6) % 8)] = 1'b0;
      end

      gather_pending[slot] = lookup_request & lookup_grant & ~clear;
      gather_phase[slot] = lookup_phase;
      a_pending[slot] = a_request;
      a_pending_phase[slot] = a_phase;
      b_pending[slot] = b_request;
      b_pending_phase[slot] = b_phase;
      port_used[slot] = {b_request, a_request | lookup_request};

      // register-port table accesses: issued two cycles before table_done
      if (table_request && table_request_cycle < 0) begin
        table_request_cycle = core_cycle;
      end
      if (table_done) begin
        longint issue;
        int unsigned wait_cycles;
        issue = core_cycle - 2;
        wait_cycles = int'(issue - table_request_cycle);
        table_accesses++;
        if (!table_request || table_request_cycle < 0) begin
          fail("table_done without a table request");
        end
        if (port_used[int'(issue % 8)][table_select]) begin
          fail("register-port table access issued in a cycle in which a lookup used the port");
        end
        if (wait_cycles > TABLE_WAIT_BOUND) begin
          fail($sformatf("table access waited %0d cycles", wait_cycles));
        end
        if (wait_cycles > measured_table_wait) begin
          measured_table_wait = wait_cycles;
        end
        if (wait_cycles > worst_table_wait) begin
          worst_table_wait = wait_cycles;
        end
        if (table_write) begin
          shadow_old[table_select][table_addr] = shadow_new[table_select][table_addr];
          shadow_new[table_select][table_addr] = table_wdata;
          shadow_cycle[table_select][table_addr] = issue;
        end else if (table_rdata !== shadow_new[table_select][table_addr]) begin
          fail($sformatf("table %0d word %0d reads 0x%08x at the core side, expected 0x%08x", table_select,
                         table_addr, table_rdata, shadow_new[table_select][table_addr]));
        end
      end
      if (!table_request) begin
        table_request_cycle = -1;
      end

      // clear is a one-cycle pulse
      if (clear && clear_q) begin
        fail("clear lasts more than one cycle");
      end
      if (clear && !clear_q) begin
        clear_pulses++;
      end
      clear_q = clear;

      // event model
      if (discard) begin
        model_discards = (model_discards + 1) & 32'hffff;
      end

      // result register
      if (result_ready !== (~res_valid | res_ready)) begin
        fail("result_ready is not (register empty or being emptied)");
      end
      if (res_hold_valid && (!res_valid || res_data !== res_hold_data)) begin
        fail("res_valid or res_data changed while res_ready was low");
      end
      if (res_valid && res_data[7:3] !== 5'd0) begin
        fail("reserved result bits 7:3 are not 0");
      end
      if (res_valid && res_ready) begin
        results_compared++;
        taken_expected++;
        if (result_queue.size() == 0) begin
          fail("result offered that was never given");
        end else begin
          expected_word = result_queue.pop_front();
          if (res_data !== expected_word) begin
            fail($sformatf("res_data 0x%016x, expected 0x%016x", res_data, expected_word));
          end
        end
      end
      res_hold_valid = res_valid & ~res_ready;
      res_hold_data = res_data;
      if (result_valid && result_ready) begin
        expected_word = '0;
        expected_word[63:52] = result.id;
        expected_word[51:36] = result.azimuth;
        expected_word[35:20] = result.doppler;
        expected_word[19:8] = result.power;
        expected_word[2] = result.singular;
        expected_word[1:0] = result.iterations;
        result_queue.push_back(expected_word);
      end
    end
    core_cycle++;
  end

  // result_taken follows each transfer by one cycle
  logic transfer_q = 1'b0;
  always @(posedge clk_core) begin
    if (core_rst_n && result_taken !== transfer_q) begin
      fail("result_taken does not follow the transfer by one cycle");
    end
    transfer_q <= core_rst_n & res_valid & res_ready;
    if (core_rst_n && result_taken) begin
      model_results++;
    end
  end

  // nothing is offered or acknowledged during reset
  always @(clk_core or clk_csr) begin
    #0.01;
    if (!rst_n && !test_mode && (csr_ack || res_valid || lookup_valid || table_done)) begin
      fail("an output is active during reset");
    end
  end

  // register port protocol
  logic        ack_q = 1'b0;
  logic [31:0] rdata_q = '0;
  logic        req_q = 1'b0;
  always @(posedge csr_clock) begin
    if (csr_rst_n) begin
      if (csr_ack && !ack_q && !req_q) begin
        fail("csr_ack rose without csr_req");
      end
      if (ack_q && !csr_ack && req_q) begin
        fail("csr_ack fell while csr_req was high");
      end
      if (csr_rdata !== rdata_q && !(csr_ack && !ack_q)) begin
        fail("csr_rdata changed without a new acknowledge");
      end
    end
    ack_q <= csr_ack;
    rdata_q <= csr_rdata;
    req_q <= csr_req;
  end

  // host
  int handshake_min = 1000;
  int handshake_max = 0;
  int accesses = 0;

  realtime     last_host_edge = -1.0;
  logic [31:0] last_read = '0;

  task automatic host_edge();
    @(negedge csr_clock);
    last_host_edge = $realtime;
  endtask

  task automatic host_wait(input int cycles);
    repeat (cycles) host_edge();
  endtask

  // the host drives and samples at the falling edge, and may start the next request as soon as csr_ack is low
  task automatic csr_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    if ($realtime != last_host_edge) begin
      host_edge();
    end
    host_wait($urandom_range(0, 1) * $urandom_range(0, 2));
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    cycles = 0;
    do begin
      host_edge();
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("no acknowledge for address 0x%03x", addr));
        break;
      end
    end while (!csr_ack);
    rdata = csr_rdata;
    accesses++;
    if (we && csr_rdata !== last_read) begin
      fail("csr_rdata changed on a write");
    end
    if (!we) begin
      last_read = csr_rdata;
    end
    if (!addr[11] && cycles < handshake_min) begin
      handshake_min = cycles;
    end
    if (!addr[11] && cycles > handshake_max) begin
      handshake_max = cycles;
    end
    host_wait($urandom_range(0, 1) * $urandom_range(0, 2));
    csr_req = 1'b0;
    csr_we = 1'($urandom);
    csr_addr = 12'($urandom);
    csr_wdata = $urandom;
    cycles = 0;
    do begin
      host_edge();
      cycles++;
      if (cycles > 20) begin
        fail("csr_ack stays high after csr_req fell");
        break;
      end
    end while (csr_ack);
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    csr_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    csr_access(1'b0, addr, 32'hdead_beef, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, addr, rdata, expected));
    end
  endtask

  function automatic logic [31:0] model_register(input logic [11:0] addr);
    case (addr)
      12'h000: return BLOCK_ID;
      12'h001: return {31'd0, model_enable};
      12'h002: return {23'd0, busy, 6'd0, model_status};
      12'h003: return model_results;
      12'h004: return model_discards;
      12'h005: return model_perf[0];
      12'h006: return model_perf[1];
      12'h007: return model_perf[2];
      12'h008: return model_perf[3];
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_all_registers(input string when);
    string names [9] = '{"ID", "CONTROL", "STATUS", "RESULTS", "DISCARDS", "PERF_ITER", "PERF_LOOP",
                         "PERF_DESC", "PERF_TABLE"};
    model_perf[3] = measured_table_wait;
    for (int k = 0; k < 9; k++) begin
      csr_expect(12'(k), model_register(12'(k)), {names[k], " ", when});
    end
  endtask

  // core-side stimulus helpers
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk_core);
    signal = 1'b1;
    @(negedge clk_core);
    signal = 1'b0;
  endtask

  task automatic reset_pulse(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    model_reset();
    last_read = '0;
  endtask

  // the whole block leaves reset
  task automatic wait_reset_done();
    while (!(core_rst_n && csr_rst_n)) begin
      @(negedge clk_core);
    end
  endtask

  // tests
  task automatic test_reset_values();
    check_all_registers("after reset");
    csr_expect(12'h009, 32'd0, "unlisted 0x009");
    csr_expect(12'h7ff, 32'd0, "unlisted 0x7ff");
    csr_expect(12'(12'h010 + $urandom_range(0, 12'h7e0)), 32'd0, "unlisted address");
  endtask

  task automatic test_control();
    int pulses;
    csr_write(12'h001, 32'h0000_0001);
    model_enable = 1'b1;
    if (enable !== 1'b1) begin
      fail("enable output is not 1 after CONTROL = 1");
    end
    csr_expect(12'h001, 32'd1, "CONTROL");
    pulses = clear_pulses;
    csr_write(12'h001, 32'h0000_0003);
    if (clear_pulses != pulses + 1) begin
      fail($sformatf("CONTROL = 3 gave %0d clear pulses before the acknowledge", clear_pulses - pulses));
    end
    csr_expect(12'h001, 32'd1, "CONTROL after clear, enable kept");
    if (enable !== 1'b1) begin
      fail("enable lost by clear");
    end
    csr_write(12'h001, 32'hffff_fffe);
    model_enable = 1'b0;
    if (clear_pulses != pulses + 2 || enable !== 1'b0) begin
      fail("CONTROL = 0xfffffffe did not clear once and disable");
    end
    csr_expect(12'h001, 32'd0, "CONTROL");
    csr_write(12'h001, 32'h0000_0000);
    if (clear_pulses != pulses + 2) begin
      fail("CONTROL = 0 gave a clear pulse");
    end
    csr_write(12'h001, 32'h0000_0001);
    model_enable = 1'b1;
  endtask

  task automatic test_read_only();
    csr_write(12'h000, 32'h1234_5678);
    csr_write(12'h003, 32'hffff_ffff);
    csr_write(12'h004, 32'hffff_ffff);
    csr_write(12'h005, 32'hffff_ffff);
    csr_write(12'h006, 32'hffff_ffff);
    csr_write(12'h007, 32'hffff_ffff);
    csr_write(12'h008, 32'hffff_ffff);
    csr_write(12'h00c, 32'hffff_ffff);
    csr_write(12'h7ff, 32'hffff_ffff);
    check_all_registers("after writes to read-only registers");
  endtask

  // a status event in a chosen cycle relative to the status write (offset 0 is the same core cycle)
  task automatic status_race(input int offset, input logic [1:0] set_bits, input logic [31:0] clear_bits);
    logic [31:0] rdata;
    fork
      csr_access(1'b1, 12'h002, clear_bits, rdata);
      begin
        if (offset < 0) begin
          @(negedge clk_core iff u_csr.start);
        end else begin
          @(negedge clk_core iff u_csr.status_write);
          core_wait(offset);
        end
        framing_error = set_bits[0];
        singular_event = set_bits[1];
        @(negedge clk_core);
        framing_error = 1'b0;
        singular_event = 1'b0;
      end
    join
    if (offset < 0) begin
      model_status = (model_status | set_bits) & ~clear_bits[1:0];
    end else begin
      model_status = (model_status & ~clear_bits[1:0]) | set_bits;
    end
  endtask

  task automatic test_status();
    pulse(framing_error);
    model_status[0] = 1'b1;
    csr_expect(12'h002, 32'h0000_0001, "STATUS after a framing error");
    pulse(singular_event);
    model_status[1] = 1'b1;
    busy = 1'b1;
    csr_expect(12'h002, 32'h0000_0103, "STATUS with busy");
    busy = 1'b0;
    csr_write(12'h002, 32'h0000_0104);
    csr_expect(12'h002, 32'h0000_0003, "STATUS after writing bits 8 and 2");
    csr_write(12'h002, 32'h0000_0001);
    model_status[0] = 1'b0;
    csr_expect(12'h002, 32'h0000_0002, "STATUS after clearing bit 0");
    csr_write(12'h002, 32'h0000_0002);
    model_status[1] = 1'b0;
    csr_expect(12'h002, 32'h0000_0000, "STATUS after clearing bit 1");

    // events held high across the write
    framing_error = 1'b1;
    singular_event = 1'b1;
    core_wait(2);
    csr_write(12'h002, 32'h0000_0003);
    framing_error = 1'b0;
    singular_event = 1'b0;
    model_status = 2'b11;
    csr_expect(12'h002, 32'h0000_0003, "STATUS after clearing during held events");

    // an event one cycle before, in, and one cycle after the write's core cycle
    status_race(-1, 2'b01, 32'h0000_0003);
    csr_expect(12'h002, 32'h0000_0000, "STATUS, event one cycle before the clearing write");
    status_race(0, 2'b01, 32'h0000_0001);
    csr_expect(12'h002, 32'h0000_0001, "STATUS, framing event in the clearing write's cycle");
    status_race(0, 2'b10, 32'h0000_0003);
    csr_expect(12'h002, 32'h0000_0002, "STATUS, singular event in the clearing write's cycle");
    status_race(1, 2'b01, 32'h0000_0003);
    csr_expect(12'h002, 32'h0000_0001, "STATUS, event one cycle after the clearing write");
    status_race(0, 2'b11, 32'h0000_0002);
    csr_expect(12'h002, model_register(12'h002), "STATUS, both events, bit 1 cleared");
    csr_write(12'h002, 32'h0000_0003);
    model_status = '0;
  endtask

  task automatic test_discards();
    int count;
    count = $urandom_range(3, 40);
    for (int k = 0; k < count; k++) begin
      pulse(discard);
      core_wait($urandom_range(0, 3));
    end
    csr_expect(12'h004, model_discards, "DISCARDS");

    // wrap at 16 bits
    @(negedge clk_core);
    discard = 1'b1;
    core_wait(65536 - count + 5);
    discard = 1'b0;
    core_wait(2);
    csr_expect(12'h004, model_discards, "DISCARDS after wrapping");
    if (model_discards != 5) begin
      fail($sformatf("discard model at %0d, expected 5", model_discards));
    end
  endtask

  task automatic perf_event(input int index, input int unsigned cycles);
    @(negedge clk_core);
    case (index)
      0: begin
        iteration_cycles = 8'(cycles);
        iteration_event = 1'b1;
      end
      1: begin
        loop_cycles = 10'(cycles);
        loop_event = 1'b1;
      end
      default: begin
        desc_wait_cycles = 10'(cycles);
        desc_wait_event = 1'b1;
      end
    endcase
    @(negedge clk_core);
    iteration_event = 1'b0;
    loop_event = 1'b0;
    desc_wait_event = 1'b0;
    iteration_cycles = 8'($urandom);
    loop_cycles = 10'($urandom);
    desc_wait_cycles = 10'($urandom);
  endtask

  task automatic test_perf();
    int unsigned limit [3] = '{255, 1023, 1023};
    int unsigned value;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 3; index++) begin
        value = $urandom_range(0, limit[index]);
        if (round == 5) begin
          value = limit[index];
        end
        perf_event(index, value);
        if (value > model_perf[index]) begin
          model_perf[index] = value;
        end
      end
      core_wait($urandom_range(0, 4));
      check_all_registers("during perf events");
    end
  endtask

  // table loading through the register port
  task automatic load_tables(input logic random_words);
    logic [31:0] word;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        word = random_words ? $urandom : spec_word(i);
        if (random_words && $urandom_range(0, 7) == 0) begin
          word[15:0] = 16'h8000;
        end
        if (random_words && $urandom_range(0, 7) == 0) begin
          word[31:16] = 16'h8000;
        end
        // addresses 0x800 + 0x100 k alias, so the upper index bits vary
        csr_write({1'b1, 1'(t), 2'($urandom), 8'(i)}, word);
      end
    end
  endtask

  task automatic read_tables(input int count);
    int t;
    int i;
    for (int k = 0; k < count; k++) begin
      t = $urandom_range(0, 1);
      i = $urandom_range(0, 255);
      csr_expect({1'b1, 1'(t), 2'($urandom), 8'(i)}, shadow_new[t][i], $sformatf("table %0d word %0d", t, i));
    end
  endtask

  // lookup traffic
  logic traffic_on = 1'b0;
  int   traffic_b_busy = 32;
  int   traffic_a_busy = 32;

  task automatic sweep(input int lane);
    for (int p = 0; p < 1024; p++) begin
      @(negedge clk_core);
      case (lane)
        0: begin
          lookup_request = 1'b1;
          lookup_phase = 10'(p);
        end
        1: begin
          a_request = 1'b1;
          a_phase = 10'(p);
        end
        default: begin
          b_request = 1'b1;
          b_phase = 10'(p);
        end
      endcase
    end
    @(negedge clk_core);
    lookup_request = 1'b0;
    a_request = 1'b0;
    b_request = 1'b0;
    core_wait(4);
  endtask

  // refine-like bursts on both lanes and sparse gather requests
  task automatic traffic();
    int position;
    int a_start;
    int gather_left;
    position = 0;
    a_start = $urandom_range(0, 67);
    gather_left = 0;
    while (traffic_on) begin
      @(negedge clk_core);
      b_request = (position % 68) < traffic_b_busy;
      b_phase = 10'($urandom);
      a_request = ((position + a_start) % 68) < traffic_a_busy;
      a_phase = 10'($urandom);
      if (gather_left == 0 && $urandom_range(0, 60) == 0) begin
        gather_left = 3;
      end
      if (lookup_request && lookup_grant) begin
        gather_left--;
      end
      lookup_request = gather_left > 0;
      if (!lookup_request || lookup_grant) begin
        lookup_phase = 10'($urandom);
      end
      position++;
    end
    @(negedge clk_core);
    lookup_request = 1'b0;
    a_request = 1'b0;
    b_request = 1'b0;
  endtask

  task automatic test_tables();
    load_tables(1'b0);
    read_tables(40);
    check_spec_values = 1'b1;
    sweep(0);
    sweep(1);
    sweep(2);
    check_spec_values = 1'b0;

    // writes and reads of random words while lookups run
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        load_tables(1'b1);
        read_tables(60);
        for (int k = 0; k < 40; k++) begin
          int t;
          int i;
          t = $urandom_range(0, 1);
          i = $urandom_range(0, 255);
          csr_write({2'b10 | 2'(t), 2'd0, 8'(i)}, $urandom);
          csr_expect({2'b10 | 2'(t), 2'd0, 8'(i)}, shadow_new[t][i], "table word just written");
          if (k % 4 == 0) begin
            csr_write(12'h001, 32'h0000_0003);
          end
        end
        traffic_on = 1'b0;
      end
    join
    check_all_registers("after table traffic");
  endtask

  // a table B access held back by lane 0 for a given number of cycles
  task automatic test_table_wait(input int hold);
    logic [31:0] rdata;
    int waited;
    @(negedge clk_core);
    b_request = 1'b1;
    fork
      csr_access(1'b0, 12'hc05, 32'd0, rdata);
      begin
        waited = 0;
        while (waited < hold) begin
          @(negedge clk_core);
          b_phase = 10'($urandom);
          if (table_request) begin
            waited++;
          end
        end
        @(negedge clk_core);
        b_request = 1'b0;
      end
    join
    if (rdata !== shadow_new[1][5]) begin
      fail("table B word 5 read after a held access");
    end
    if (measured_table_wait != hold && hold > 20) begin
      fail($sformatf("measured wait %0d, expected %0d", measured_table_wait, hold));
    end
    csr_expect(12'h008, measured_table_wait, "PERF_TABLE after a held access");
  endtask

  // results with random back-pressure
  task automatic result_driver(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      result_valid = 1'b1;
      result = result_t'({$urandom, $urandom});
      result.iterations = 2'($urandom_range(1, 3));
      do begin
        @(posedge clk_core);
      end while (!result_ready);
      @(negedge clk_core);
      result_valid = 1'b0;
      result = result_t'({$urandom, $urandom});
      core_wait($urandom_range(0, 2) * $urandom_range(0, 1));
    end
  endtask

  task automatic ready_driver(input int cycles);
    int mode;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      mode = (k / 200) % 3;
      case (mode)
        0: res_ready = 1'($urandom);
        1: res_ready = $urandom_range(0, 7) == 0;
        default: res_ready = 1'b1;
      endcase
    end
    @(negedge clk_core);
    res_ready = 1'b1;
  endtask

  task automatic test_results();
    int taken_before;
    taken_before = results_compared;
    fork
      result_driver(300);
      ready_driver(1500);
    join
    core_wait(4);
    if (result_queue.size() != 0) begin
      fail("results left in the queue");
    end
    check_all_registers("after results");

    // clear keeps an offered result
    @(negedge clk_core);
    res_ready = 1'b0;
    result_driver(1);
    csr_write(12'h001, 32'h0000_0003);
    if (!res_valid) begin
      fail("clear emptied the result register");
    end
    core_wait(3);
    @(negedge clk_core);
    res_ready = 1'b1;
    core_wait(3);
    check_all_registers("after a result held across clear");
    $display("results: %0d compared in order", results_compared - taken_before);
  endtask

  // reset at a random point of a handshake; the host either keeps its request or drops it
  task automatic reset_during_access(input int round);
    logic        keep;
    logic        we;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] expected;
    real         delay_ns;
    real         width_ns;
    int          cycles;
    logic        reset_seen;
    keep = round % 3 != 2;
    case ($urandom_range(0, 3))
      0: begin
        we = 1'b1;
        addr = 12'h001;
        wdata = 32'h0000_0001;
      end
      1: begin
        we = 1'b0;
        addr = 12'h000;
        wdata = '0;
      end
      2: begin
        we = 1'b0;
        addr = {2'b11, 2'd0, 8'($urandom)};
        wdata = '0;
      end
      default: begin
        we = 1'b0;
        addr = 12'h001;
        wdata = '0;
      end
    endcase
    // one round for each half register cycle of the handshake and the return to idle
    delay_ns = 10.0 * real'(round) + real'($urandom_range(0, 10000)) / 1000.0;
    width_ns = 40.0 + real'($urandom_range(0, 40000)) / 1000.0 * real'(round % 2);

    host_wait(1);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    #(delay_ns);
    reset_pulse(width_ns);
    if (!keep) begin
      csr_req = 1'b0;
    end
    wait_reset_done();

    if (keep) begin
      cycles = 0;
      do begin
        @(posedge csr_clock);
        cycles++;
        if (cycles > 400) begin
          fail("request held across reset was not served");
          break;
        end
      end while (!csr_ack);
      if (we) begin
        model_enable = wdata[0];
        if (enable !== wdata[0]) begin
          fail("write held across reset was not applied");
        end
      end else begin
        expected = addr[11] ? shadow_new[1][addr[7:0]] : model_register(addr);
        if (csr_rdata !== expected) begin
          fail($sformatf("read of 0x%03x held across reset returned 0x%08x, expected 0x%08x", addr, csr_rdata,
                         expected));
        end
        last_read = csr_rdata;
      end
      host_wait(1);
      csr_req = 1'b0;
      cycles = 0;
      do begin
        @(posedge csr_clock);
        cycles++;
      end while (csr_ack && cycles < 20);
    end else begin
      reset_seen = 1'b0;
      repeat (40) begin
        @(posedge csr_clock);
        reset_seen |= csr_ack;
      end
      if (reset_seen) begin
        fail("acknowledge after reset without a request");
      end
    end
  endtask

  // an access in the first register cycle after reset, and a lookup in the first core cycle
  task automatic access_after_reset();
    logic [31:0] rdata;
    fork
      reset_pulse(40.0);
      begin
        @(posedge csr_rst_n);
        @(negedge csr_clock);
        csr_we = 1'b0;
        csr_addr = 12'h000;
        csr_req = 1'b1;
        do begin
          @(posedge csr_clock);
        end while (!csr_ack);
        if (csr_rdata !== BLOCK_ID) begin
          fail("read in the first register cycle after reset");
        end
        last_read = csr_rdata;
        @(negedge csr_clock);
        csr_req = 1'b0;
        do begin
          @(posedge csr_clock);
        end while (csr_ack);
      end
      begin
        @(posedge core_rst_n);
        @(negedge clk_core);
        lookup_request = 1'b1;
        lookup_phase = 10'($urandom);
        b_request = 1'b1;
        b_phase = 10'($urandom);
        @(negedge clk_core);
        lookup_request = 1'b0;
        b_request = 1'b0;
      end
    join
  endtask

  task automatic test_resets();
    for (int round = 0; round < 28; round++) begin
      reset_during_access(round);
      check_all_registers($sformatf("after reset round %0d", round));
    end
    access_after_reset();
    core_wait(6);
    read_tables(20);
  endtask

  // test mode: both domains on clk_core and the reset synchronizers bypassed
  task automatic test_test_mode();
    test_reset_values();
    test_control();
    csr_write(12'hc12, 32'h1234_8765);
    csr_expect(12'hc12, 32'h1234_8765, "table B word 0x12 in test mode");
    reset_during_access(0);
    check_all_registers("after a reset in test mode");
  endtask

  // watchdog
  initial begin
    #(50ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int    seed;
    string test;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 0);
    csr_half_ns = 10.0 + real'($urandom_range(0, 100)) / 2000.0;
    csr_offset_ns = real'($urandom_range(0, 20000)) / 1000.0;
    test_mode = test == "test_mode";
    model_reset();
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        shadow_new[t][i] = 'x;
        shadow_old[t][i] = 'x;
        shadow_cycle[t][i] = -1;
      end
    end
    $display("seed %0d, test %s, clk_csr half period %.3f ns, offset %.3f ns", seed, test, csr_half_ns,
             csr_offset_ns);

    #(real'($urandom_range(40000, 90000)) / 1000.0);
    rst_n = 1'b1;
    wait_reset_done();

    if (test == "test_mode") begin
      test_test_mode();
    end else begin
      test_reset_values();
      test_control();
      test_read_only();
      test_status();
      test_perf();
      test_discards();
      test_tables();
      test_table_wait(45);
      test_table_wait(TABLE_WAIT_BOUND);
      test_results();
      test_resets();
      check_all_registers("at the end");
    end

    $display("register accesses: %0d, register (not table) acknowledge after %0d to %0d register cycles", accesses,
             handshake_min, handshake_max);
    $display("lookups compared: %0d (%0d against the ideal sine and cosine), table accesses: %0d",
             lookups_compared, spec_points_compared, table_accesses);
    $display("clear pulses: %0d, results compared: %0d, worst table wait: %0d cycles", clear_pulses,
             results_compared, worst_table_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
