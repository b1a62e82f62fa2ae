`timescale 1ns / 1ps

module divider_tb;

  localparam int RANDOM_CASES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic        step = 1'b0;
  logic [34:0] magnitude = '0;
  logic [5:0]  shift = '0;
  logic [34:0] divisor = '0;
  logic [36:0] divisor_3;
  logic [34:0] high;
  logic [15:0] low;
  logic        overflow_in;
  logic [15:0] quotient;
  logic        overflow;

  real period_ns = 7.3;

  always #(period_ns / 2) clk = ~clk;

  assign divisor_3 = 37'(divisor) * 37'd3;

  sd_divider_align u_align (
    .magnitude(magnitude),
    .shift(shift),
    .high(high),
    .low(low),
    .overflow(overflow_in)
  );

  sd_divider dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .step(step),
    .high(high),
    .low(low),
    .overflow_in(overflow_in),
    .divisor(divisor),
    .divisor_3(divisor_3),
    .quotient(quotient),
    .overflow(overflow)
  );

  int errors = 0;
  int compared = 0;
  int overflows = 0;
  int boundaries = 0;
  int seed = 1;

  function automatic logic [34:0] random_bits(int width);
    logic [63:0] value;
    value = {$urandom, $urandom};
    return 35'(value & ((64'd1 << width) - 64'd1));
  endfunction

  // quotient of magnitude * 2^(shift - 13) by the divisor, as the specification's 2x2 solve
  task automatic divide(logic [34:0] numerator, logic [5:0] amount, logic [34:0] denominator);
    logic [127:0] scaled;
    logic [127:0] expected;
    logic         expected_overflow;
    scaled = (128'(numerator) << amount) >> 13;
    expected = scaled / 128'(denominator);
    expected_overflow = expected >= 128'd65536;
    @(negedge clk);
    magnitude = numerator;
    shift = amount;
    divisor = denominator;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    step = 1'b1;
    repeat (8) @(negedge clk);
    step = 1'b0;
    compared++;
    overflows += int'(expected_overflow);
    if (overflow !== expected_overflow || (!expected_overflow && quotient !== expected[15:0])) begin
      errors++;
      if (errors <= 10) begin
        $display("BENCH FAIL %0d << %0d / %0d: quotient %0d overflow %0d, expected %0d overflow %0d",
                 numerator, amount, denominator, quotient, overflow, expected, expected_overflow);
      end
    end
  endtask

  initial begin
    logic [34:0] denominator;
    logic [5:0]  amount;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // starting remainder at the divisor: quotient 2^16 - 1 against 2^16
    for (int i = 0; i < 2000; i++) begin
      denominator = random_bits($urandom_range(1, 34)) | 35'd1;
      for (int delta = -1; delta <= 1; delta++) begin
        divide(35'(denominator + 35'(delta)), 6'd29, denominator);
        if (denominator < 35'(1 << 18)) begin
          divide((35'(denominator + 35'(delta)) << 16) | random_bits(16), 6'd13, denominator);
        end
        boundaries++;
      end
    end

    // numerator that reaches bit 64 of the alignment, and one just below
    for (int i = 0; i < 2000; i++) begin
      amount = 6'($urandom_range(30, 59));
      denominator = random_bits($urandom_range(20, 35));
      if (denominator == '0) begin
        denominator = 35'd1;
      end
      divide(35'(64'd1 << (64 - int'(amount))), amount, denominator);
      divide(35'((64'd1 << (64 - int'(amount))) - 64'd1), amount, denominator);
      boundaries++;
    end

    // random operands over the whole range of the alignment
    for (int i = 0; i < RANDOM_CASES; i++) begin
      denominator = random_bits($urandom_range(1, 35));
      if (denominator == '0) begin
        denominator = 35'd1;
      end
      divide(random_bits($urandom_range(0, 35)), 6'($urandom_range(1, 59)), denominator);
    end

    $display("compared %0d divisions (%0d with a quotient of 2^16 or more, %0d boundary groups)",
             compared, overflows, boundaries);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
