// Run state, clock, case counts and verdict of the self-checking testbenches.

  // The including bench declares clk, OUTPUT_LATENCY_BASE, BLOCK_CYCLES_MAX,
  // STIMULUS_LINES_MAX and EXPECTED_LINES_MAX ahead of this file, and the
  // functions total_errors and first_failure over all of its error records.

  // RUN STATE
  string test;
  real period_ns;
  realtime clock_high;
  realtime clock_low;
  int cycle;                                         // rising edges of clk so far
  int line;                                          // stimulus line driven last, counted over all parts
  int errors;
  string first_error;
  int parts;                                         // parts of the case loaded
  int block_cycles_in_force;                         // W that the output latency follows

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    line = -1;
    parts = 0;
  end

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("BENCH FAIL %s (cycle %0d, line %0d)", message, cycle, line);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clock_high = real'(int'(period_ns * 500.0)) * 1ps;
    clock_low = period_ns * 1ns - clock_high;
    clk = 1'b0;
    forever begin
      #(clock_low);
      clk = 1'b1;
      cycle++;
      #(clock_high);
      clk = 1'b0;
    end
  end

  // LATENCY IN FORCE
  function automatic int output_latency();
    return OUTPUT_LATENCY_BASE + block_cycles_in_force;
  endfunction

  function automatic int clamp_block(int value);
    if (value == 0)
      return 1;
    if (value > BLOCK_CYCLES_MAX)
      return BLOCK_CYCLES_MAX;
    return value;
  endfunction

  // CASE FILES
  logic [31:0] counts [0:1];                         // stimulus and expected lines of a part

  // Reads the counts of a case part that is loaded from the given lines on.
  task automatic read_counts(input string name, input int stimulus_base, input int expected_base);
    counts[0] = '1;
    counts[1] = '1;
    $readmemh({"tests/cases/", name, ".count"}, counts);
    if (counts[0] === '1 || counts[1] === '1 || counts[0] == 0 || counts[1] == 0
        || stimulus_base + counts[0] > STIMULUS_LINES_MAX || expected_base + counts[1] > EXPECTED_LINES_MAX) begin
      fail($sformatf("case %s: count file missing or out of range", name));
      finish_run();
    end
  endtask

  // VERDICT
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s), first: %s", total_errors(), first_failure());
    $finish;
  endtask

  always @(posedge clk)
    if (total_errors() >= 8)
      finish_run();
