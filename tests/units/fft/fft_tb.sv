`timescale 1ns / 1ps

module fft_tb;
  import sd_pkg::*;

  localparam int CASE_WORDS = 32 + 64 + 1;
  localparam int MAX_CASES = 400;

  logic        clk;
  logic        rst_n;
  logic        clear;

  logic        entry_write;
  logic [4:0]  entry_index;
  sample_t     entry_wdata;
  logic        entry_select;
  tag_t        entry_tag;
  logic        entry_done;
  logic [1:0]  entry_free;
  logic [1:0]  beam_pending;
  logic        beam_take;
  logic        beam_entry;
  logic        fft_entry;
  logic [4:0]  fft_index;
  sample_t     fft_sample;
  logic        refine_entry;
  logic [4:0]  refine_index [1];
  sample_t     refine_sample [1];
  tag_t        tag [2];
  logic        refine_release;
  logic [9:0]  loop_cycles;
  logic        loop_event;

  logic        ring_request;
  logic        ring_write;
  logic [6:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_grant;
  logic [31:0] ring_rdata;
  logic        ring_rvalid;
  logic        peak_valid;
  logic [5:0]  peak_bin;
  logic        peak_entry;
  logic        peak_ready;

  sd_snapbuf #(
    .ROT_LANES(1)
  ) u_snapbuf (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(1'b0),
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
    .result_stalled(1'b0),
    .loop_cycles(loop_cycles),
    .loop_event(loop_event)
  );

  sd_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(1'b0),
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

  // test selection
  string       test_name;
  string       vector_path;
  int unsigned seed;
  real         period_ns;
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int          cases;
  int          errors;
  longint      cycle;

  function automatic sample_t input_sample(int index, int element);
    return vectors[1 + index * CASE_WORDS + element];
  endfunction

  function automatic logic [31:0] expected_position(int index, int position);
    return vectors[1 + index * CASE_WORDS + 32 + position];
  endfunction

  function automatic int expected_peak(int index);
    return int'(vectors[1 + index * CASE_WORDS + 96]);
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $finish;
    end
  endtask

  initial begin
    clk = 1'b0;
    period_ns = 7.3;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // gather model
  typedef enum logic [1:0] {GATHER_WAIT, GATHER_WRITE, GATHER_DONE} gather_state_t;
  gather_state_t gather_state;
  int            gather_case;
  logic          gather_entry;
  int            gather_element;
  int            gather_delay;
  logic          gather_ahead;
  longint        first_write_cycle [2];
  longint        wait_cycles [2];
  tag_t          expected_tag [2];

  // refine model
  int            refine_case;
  logic          refine_expected_entry;
  logic          refine_busy;
  int            refine_cycles;
  int            refine_duration_low;
  int            refine_duration_high;
  int            ready_percent;
  int            hold_cycles;
  longint        release_cycle;
  logic          loop_expected;
  int            loop_max;

  // ring model
  logic [31:0]   ring_shadow [128];
  logic          ring_known [128];
  logic [31:0]   read_data_queue [$];
  longint        read_cycle_queue [$];
  int            ring_reads;
  int            ring_writes;
  int            ring_percent;

  // beam checks
  int            spectrum_case;
  longint        take_queue [$];
  longint        last_take;
  int            beam_min;
  int            beam_max;
  int            take_interval_min;
  int            bank0_free;
  int            bank0_free_min;
  logic          done_previous;
  int            clears;
  int            spectra_compared;
  int            stall_cycles;
  int            peaks_compared;
  int            clear_at;
  longint        last_progress;

  logic          bank0_a_men;
  logic          bank0_a_wen;
  logic [7:0]    bank0_a_addr;
  logic          bank0_b_men;
  logic [7:0]    bank0_b_addr;
  logic          bank1_a_men;
  logic [7:0]    bank1_a_addr;
  logic          bank1_b_men;
  logic [7:0]    bank1_b_addr;

  assign bank0_a_men = u_fft.u_bank0.u_macro.A_MEN;
  assign bank0_a_wen = u_fft.u_bank0.u_macro.A_WEN;
  assign bank0_a_addr = u_fft.u_bank0.u_macro.A_ADDR;
  assign bank0_b_men = u_fft.u_bank0.u_macro.B_MEN;
  assign bank0_b_addr = u_fft.u_bank0.u_macro.B_ADDR;
  assign bank1_a_men = u_fft.u_bank1.u_macro.A_MEN;
  assign bank1_a_addr = u_fft.u_bank1.u_macro.A_ADDR;
  assign bank1_b_men = u_fft.u_bank1.u_macro.B_MEN;
  assign bank1_b_addr = u_fft.u_bank1.u_macro.B_ADDR;

  // Paced gather fills an entry while the beam runs the last stage of the other one, as it does once the
  // pipeline is full. A gather that runs ahead (burst start) leaves the second entry waiting for the beam.
  function automatic logic gather_paced();
    return !beam_pending[!gather_entry] && (!u_fft.busy_q || u_fft.stage_q == 3'd5);
  endfunction

  task automatic reset_models();
    gather_state = GATHER_WAIT;
    gather_entry = 1'b0;
    gather_delay = $urandom_range(0, 40);
    refine_expected_entry = 1'b0;
    refine_busy = 1'b0;
    loop_expected = 1'b0;
    read_data_queue.delete();
    read_cycle_queue.delete();
    take_queue.delete();
    last_take = -1;
    done_previous = 1'b0;
    entry_write <= 1'b0;
    entry_done <= 1'b0;
    refine_release <= 1'b0;
    peak_ready <= 1'b0;
    ring_request <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "build/fft/vectors.hex";
    end
    void'($urandom(seed));
    $readmemh(vector_path, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("BENCH FAIL no vectors in %s", vector_path);
      $finish;
    end

    refine_duration_low = 120;
    refine_duration_high = 190;
    ready_percent = 70;
    ring_percent = 50;
    hold_cycles = 0;
    gather_ahead = 1'b0;
    if (test_name == "burst") begin
      // a gather that runs ahead breaks the loop bound by design; this run measures by how much
      $assertoff(0, u_snapbuf);
      gather_ahead = 1'b1;
    end
    if (test_name == "hold") begin
      // long holds of the peak break the loop bound by design: the bound covers unstalled operation
      $assertoff(0, u_snapbuf);
      refine_duration_low = 20;
      refine_duration_high = 400;
      ready_percent = 5;
    end
    if (test_name == "ring") begin
      ring_percent = 100;
    end

    errors = 0;
    cycle = 0;
    gather_case = 0;
    refine_case = 0;
    spectrum_case = 0;
    ring_reads = 0;
    ring_writes = 0;
    beam_min = 1 << 30;
    beam_max = 0;
    take_interval_min = 1 << 30;
    bank0_free = 0;
    bank0_free_min = 1 << 30;
    loop_max = 0;
    clears = 0;
    spectra_compared = 0;
    stall_cycles = 0;
    peaks_compared = 0;
    clear_at = -1;
    last_progress = 0;
    for (int a = 0; a < 128; a++) begin
      ring_known[a] = 1'b0;
    end
    entry_index = '0;
    entry_wdata = '0;
    entry_select = 1'b0;
    entry_tag = '0;
    refine_entry = 1'b0;
    refine_index[0] = '0;
    ring_write = 1'b0;
    ring_addr = '0;
    ring_wdata = '0;
    clear = 1'b0;
    reset_models();

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // cycles in which an entry waits on the other entry are not part of its loop
      for (int e = 0; e < 2; e++) begin
        if (beam_pending[e] || (peak_valid && !peak_ready && peak_entry == 1'(e))) begin
          wait_cycles[e]++;
        end
      end

      // clear of the previous cycle: discard every case in flight
      if (clear) begin
        if (ring_grant && ring_write) begin
          ring_shadow[ring_addr] = ring_wdata;
          ring_known[ring_addr] = 1'b1;
        end
        if (gather_state != GATHER_WAIT) begin
          gather_case++;
        end
        refine_case = gather_case;
        spectrum_case = gather_case;
        clears++;
        clear <= 1'b0;
        reset_models();
        clear_at = int'(cycle) + 2;
      end else begin
        if (longint'(clear_at) == cycle) begin
          if (peak_valid || beam_pending != 2'b00 || entry_free != 2'b11 || u_fft.busy_q) begin
            fail("state not empty after clear");
          end
        end

        // bank ports: FFT words 0..63, ring words 128..255 of bank 0, ring granted whenever bank 0 is free
        if (ring_grant) begin
          if (!bank0_a_men || bank0_a_addr != {1'b1, ring_addr} || bank0_a_wen != ring_write || bank0_b_men) begin
            fail("granted ring access not on bank 0 port A");
          end
        end else begin
          if ((bank0_a_men && bank0_a_addr >= 8'd64) || (bank0_b_men && bank0_b_addr >= 8'd64)) begin
            fail("bank 0 word outside 0..63");
          end
          if (ring_request && !bank0_a_men && !bank0_b_men) begin
            fail("ring refused while bank 0 is free");
          end
        end
        if ((bank1_a_men && bank1_a_addr >= 8'd64) || (bank1_b_men && bank1_b_addr >= 8'd64)) begin
          fail("bank 1 word outside 0..63");
        end
        if (u_fft.busy_q && (ring_grant || (!bank0_a_men && !bank0_b_men))) begin
          bank0_free++;
        end

        // ring requests hold until granted
        if (ring_request && ring_grant) begin
          if (ring_write) begin
            ring_shadow[ring_addr] = ring_wdata;
            ring_known[ring_addr] = 1'b1;
            ring_writes++;
          end else begin
            read_data_queue.push_back(ring_shadow[ring_addr]);
            read_cycle_queue.push_back(cycle + 2);
            ring_reads++;
          end
        end
        if (ring_rvalid) begin
          if (read_data_queue.size() == 0) begin
            fail("ring read data without a read");
          end else begin
            if (ring_rdata != read_data_queue[0] || read_cycle_queue[0] != cycle) begin
              fail($sformatf("ring read %h, expected %h", ring_rdata, read_data_queue[0]));
            end
            void'(read_data_queue.pop_front());
            void'(read_cycle_queue.pop_front());
          end
        end
        if (!ring_request || ring_grant) begin
          if ($urandom_range(0, 99) < ring_percent) begin
            logic [6:0] address;
            address = 7'($urandom_range(0, 127));
            ring_request <= 1'b1;
            ring_addr <= address;
            if (!ring_known[address] || $urandom_range(0, 1) == 0) begin
              ring_write <= 1'b1;
              ring_wdata <= $urandom();
            end else begin
              ring_write <= 1'b0;
            end
          end else begin
            ring_request <= 1'b0;
          end
        end

        // gather: one element per cycle with gaps, then done with the tag
        entry_write <= 1'b0;
        entry_done <= 1'b0;
        case (gather_state)
          GATHER_WAIT: begin
            if (gather_delay > 0) begin
              gather_delay--;
            end else if (gather_case < cases && entry_free[gather_entry] && (gather_ahead || gather_paced())) begin
              gather_state = GATHER_WRITE;
              gather_element = 0;
            end
          end
          GATHER_WRITE: begin
            if ($urandom_range(0, 99) < 90) begin
              entry_write <= 1'b1;
              entry_select <= gather_entry;
              entry_index <= 5'(gather_element);
              entry_wdata <= input_sample(gather_case, gather_element);
              if (gather_element == 0) begin
                first_write_cycle[gather_entry] = cycle + 1;
                wait_cycles[gather_entry] = 0;
              end
              gather_element++;
              if (gather_element == 32) begin
                gather_state = GATHER_DONE;
              end
            end
          end
          default: begin
            tag_t next_tag;
            next_tag.id = 12'(gather_case);
            next_tag.doppler = 8'($urandom());
            entry_done <= 1'b1;
            entry_select <= gather_entry;
            entry_tag <= next_tag;
            expected_tag[gather_entry] = next_tag;
            gather_case++;
            gather_entry = !gather_entry;
            gather_delay = $urandom_range(2, 12);
            gather_state = GATHER_WAIT;
          end
        endcase

        // beam timing
        if (peak_valid && !peak_ready && u_fft.u_peak.best_full_q) begin
          stall_cycles++;
        end
        if (beam_take) begin
          take_queue.push_back(cycle);
          if (last_take >= 0 && int'(cycle - last_take) < take_interval_min) begin
            take_interval_min = int'(cycle - last_take);
          end
          last_take = cycle;
        end

        // spectrum in bank 0 and peak when the search completes
        if (u_fft.u_peak.best_full_q && !done_previous) begin
          for (int p = 0; p < 64; p++) begin
            if (u_fft.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[p] !=
                expected_position(spectrum_case, p)) begin
              fail($sformatf("case %0d position %0d: %h, expected %h", spectrum_case, p,
                             u_fft.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[p],
                             expected_position(spectrum_case, p)));
            end
          end
          if (int'(u_fft.u_peak.best_bin_q) != expected_peak(spectrum_case)) begin
            fail($sformatf("case %0d search bin %0d, expected %0d", spectrum_case, u_fft.u_peak.best_bin_q,
                           expected_peak(spectrum_case)));
          end
          if (take_queue.size() == 0) begin
            fail("peak without a take");
          end else begin
            int beam_cycles;
            beam_cycles = int'(cycle - take_queue.pop_front());
            beam_min = beam_cycles < beam_min ? beam_cycles : beam_min;
            beam_max = beam_cycles > beam_max ? beam_cycles : beam_max;
          end
          bank0_free_min = bank0_free < bank0_free_min ? bank0_free : bank0_free_min;
          bank0_free = 0;
          spectrum_case++;
          spectra_compared++;
          last_progress = cycle;
        end
        done_previous = u_fft.u_peak.best_full_q;

        // refine: take the peak, read the entry, release it
        if (peak_valid && peak_ready) begin
          if (refine_case >= cases) begin
            fail("peak beyond the last case");
          end else begin
            if (int'(peak_bin) != expected_peak(refine_case)) begin
              fail($sformatf("case %0d peak %0d, expected %0d", refine_case, peak_bin, expected_peak(refine_case)));
            end
            peaks_compared++;
            if (peak_entry != refine_expected_entry) begin
              fail($sformatf("case %0d peak entry %0d, expected %0d", refine_case, peak_entry, refine_expected_entry));
            end
          end
          refine_busy = 1'b1;
          refine_cycles = $urandom_range(refine_duration_low, refine_duration_high);
          refine_entry <= peak_entry;
          refine_index[0] <= 5'($urandom_range(0, 31));
        end else if (refine_busy) begin
          if (refine_sample[0] != input_sample(refine_case, int'(refine_index[0]))) begin
            fail($sformatf("case %0d refine element %0d", refine_case, refine_index[0]));
          end
          if (tag[refine_entry] != expected_tag[refine_entry]) begin
            fail($sformatf("case %0d tag %h, expected %h", refine_case, tag[refine_entry], expected_tag[refine_entry]));
          end
          refine_index[0] <= 5'($urandom_range(0, 31));
          refine_cycles--;
          if (refine_cycles == 0) begin
            refine_release <= 1'b1;
            release_cycle = cycle + 1;
            loop_expected = 1'b1;
            refine_busy = 1'b0;
            refine_expected_entry = !refine_expected_entry;
            refine_case++;
            last_progress = cycle;
          end
        end
        if (refine_release) begin
          refine_release <= 1'b0;
        end

        // loop measurement of the released entry
        if (loop_event) begin
          int loop_measured;
          loop_measured = int'(release_cycle - first_write_cycle[!refine_expected_entry] - wait_cycles[!refine_expected_entry]);
          loop_measured = loop_measured > 1023 ? 1023 : loop_measured;
          if (!loop_expected || int'(loop_cycles) != loop_measured) begin
            fail($sformatf("loop %0d, expected %0d", loop_cycles, loop_measured));
          end
          loop_max = int'(loop_cycles) > loop_max ? int'(loop_cycles) : loop_max;
          loop_expected = 1'b0;
        end

        if (hold_cycles > 0) begin
          hold_cycles--;
          peak_ready <= 1'b0;
        end else if (test_name == "hold" && $urandom_range(0, 999) < 3) begin
          hold_cycles = $urandom_range(200, 1500);
          peak_ready <= 1'b0;
        end else begin
          peak_ready <= !refine_busy && !(peak_valid && peak_ready) && $urandom_range(0, 99) < ready_percent;
        end

        // clear at random points of the clear test
        if (test_name == "clear" && $urandom_range(0, 999) < 2 && gather_case < cases - 4) begin
          clear <= 1'b1;
        end
      end

      if (refine_case >= cases) begin
        $display("cases %0d, clears %0d, ring reads %0d, writes %0d", cases, clears, ring_reads, ring_writes);
        $display("take to peak %0d..%0d cycles, back-to-back takes %0d cycles apart", beam_min, beam_max,
                 take_interval_min);
        $display("bank 0 free for the ring at least %0d cycles a detection", bank0_free_min);
        $display("two peaks held (output and search) for %0d cycles", stall_cycles);
        $display("snapshot-buffer loop at most %0d cycles", loop_max);
        if (errors == 0) begin
          $display("compared %0d spectra (64 positions each) and %0d peaks with the reference model",
                   spectra_compared, peaks_compared);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
      end
      if (cycle - last_progress > 5000) begin
        $display("BENCH FAIL watchdog: no progress since cycle %0d", last_progress);
        $finish;
      end
    end
  end

endmodule
