// Self-checking testbench of one tributary partition.
`timescale 1ns/1ps

module cpr_tributary_tb;

  // LATENCY
  // Figures of the specification in clk cycles, still provisional. Every
  // latency that the bench relies on is kept in this block.
  localparam int OUTPUT_LATENCY_BASE = 77;           // out = in + 77 + W
  localparam int FREQ_LATENCY = 10;                  // freq_* = in + 10
  localparam int BROADCAST_LATENCY = 1;              // ramp and step follow their word
  localparam int BIST_CYCLES_MIN = 640;              // March C- on a 64-word macro, one operation a cycle
  localparam int BIST_CYCLES_MAX = 720;
  localparam int RESET_SYNC_CYCLES = 12;             // a reset at the port has reached every flip-flop

  // CONFIGURATION
  localparam logic [71:0] DEFAULT_TAPS = {9{8'd64}};
  localparam logic [71:0] HIGH_TAPS = {9{8'd255}};
  localparam logic [71:0] QAM16_TAPS = 72'h10_2030_4050_6070_8090;  // c8 down to c0
  localparam int BLOCK_CYCLES_MAX = 32 / cpr_pkg::ESTIMATOR_LANES;

  // Line of part a at which its reset or BIST starts, from the case table.
  localparam int EVENT_LINE = 700;

  // CASE FILES
  localparam int STIMULUS_LINES_MAX = 4096;
  localparam int EXPECTED_LINES_MAX = 4096;
  localparam realtime INPUT_DELAY = 100ps;

  `include "cpr_tributary_harness.svh"

  `include "cpr_bench_common.svh"

  // CASE WORDS
  logic [91:0] stimulus [0:STIMULUS_LINES_MAX-1];
  logic [64:0] expected [0:EXPECTED_LINES_MAX-1];        // top bit set until read
  logic [36:0] expected_freq [0:EXPECTED_LINES_MAX-1];
  int stimulus_lines [0:1];                          // per part of a case
  int expected_lines [0:1];

  initial begin
    stimulus_lines = '{0, 0};
    expected_lines = '{0, 0};
  end

  // ERROR RECORDS
  function automatic int total_errors();
    return errors + u_words.errors + u_products.errors;
  endfunction

  function automatic string first_failure();
    return errors > 0 ? first_error : u_words.errors > 0 ? u_words.first_error : u_products.first_error;
  endfunction

  // SCOREBOARD
  // One monitor for out_* and one for freq_*, both indexed by accepted word.
  int accepted_words;
  bit output_checking;

  initial begin
    accepted_words = 0;
    block_cycles_in_force = 8;
    output_checking = 1'b0;
  end

  // OUTPUT MONITORS
  cpr_stream_monitor #(.WIDTH(64)) u_words (
    .clk(clk),
    .checking(output_checking),
    .cycle(cycle),
    .line(line),
    .valid(out_valid),
    .data(out_data)
  );

  cpr_stream_monitor #(
    .WIDTH(36),
    .VALID_NAME("freq_valid"),
    .DATA_NAME("freq"),
    .ITEM_NAME("product")
  ) u_products (
    .clk(clk),
    .checking(output_checking),
    .cycle(cycle),
    .line(line),
    .valid(freq_valid),
    .data({freq_q, freq_i})
  );

  // BIST MONITOR
  // bist_done and bist_fail hold until the next rising edge of bist_run.
  bit bist_checking;
  logic [1:0] fail_expected;  // both macros with +memory_fault
  logic bist_done_held;
  logic [1:0] bist_fail_held;
  logic bist_run_seen;

  initial begin
    fail_expected = $test$plusargs("memory_fault") ? 2'b11 : 2'b00;
    bist_checking = 1'b0;
    bist_done_held = 1'b0;
    bist_fail_held = '0;
    bist_run_seen = 1'b0;
  end

  always @(negedge clk) begin
    if (bist_checking) begin
      if (bist_fail !== 2'b00 && bist_fail !== fail_expected)
        fail($sformatf("bist_fail %b", bist_fail));
      if (!bist_run_seen && (bist_done !== bist_done_held || bist_fail !== bist_fail_held))
        fail($sformatf("bist_done %b bist_fail %b changed with no rising edge of bist_run", bist_done, bist_fail));
    end
    bist_done_held = bist_done;
    bist_fail_held = bist_fail;
    bist_run_seen = bist_run;
  end

  // STIMULUS
  function automatic void flight_may_drop();
    u_words.may_drop(cycle + 1);
    u_products.may_drop(cycle + 1);
  endfunction

  // One slot: the word, with the ramp and step of the word before it. A
  // word is accepted when rst_n was high and bist_run low in the slot
  // before, which is what they hold at the rising edge that opens this one.
  task automatic drive_slot(input logic valid, input logic [55:0] data, input logic [31:0] ramp,
                            input int stimulus_line = -1);
    bit open;
    @(posedge clk);
    open = rst_n && !bist_run;
    #(INPUT_DELAY);
    in_valid = valid;
    in_data = data;
    {ramp_step, ramp_phase} = ramp;
    if (stimulus_line >= 0)
      line = stimulus_line;
    if (valid && open) begin
      if (stimulus_line < 0)
        fail("a word that must be refused is accepted");
      u_words.push(cycle + output_latency(), accepted_words, expected[accepted_words][63:0]);
      u_products.push(cycle + FREQ_LATENCY, accepted_words, expected_freq[accepted_words][35:0]);
      accepted_words++;
    end
  endtask

  // Plays lines 0 to last of a part from the next slot on, every line in
  // its own cycle, and leaves the inputs idle after it. Ramp and step of a
  // line go out BROADCAST_LATENCY slots after its word. A part that is cut
  // short ends with its event line, in whose slot the caller starts the
  // event.
  task automatic play(input int part, input int last = -1);
    int first;
    int count;
    logic [31:0] ramp [$];
    first = part == 0 ? 0 : stimulus_lines[0];
    count = last < 0 ? stimulus_lines[part] : last + 1;
    accepted_words = part == 0 ? 0 : expected_lines[0];
    repeat (BROADCAST_LATENCY)
      ramp.push_back($urandom);
    for (int i = first; i < first + count; i++) begin
      ramp.push_back(stimulus[i][87:56]);
      drive_slot(stimulus[i][88], stimulus[i][55:0], ramp.pop_front(), i);
    end
    if (last >= 0)
      return;
    while (ramp.size() > 0)
      drive_slot(1'b0, '0, ramp.pop_front());
    if (accepted_words != (part == 0 ? expected_lines[0] : expected_lines[0] + expected_lines[1]))
      fail($sformatf("part %0d: %0d words accepted, %0d expected", part,
                     accepted_words - (part == 0 ? 0 : expected_lines[0]), expected_lines[part]));
  endtask

  task automatic refused(input int slots);
    repeat (slots)
      drive_slot(1'b1, 56'({$urandom, $urandom}), $urandom);
  endtask

  task automatic idle(input int slots);
    repeat (slots)
      drive_slot(1'b0, '0, '0);
  endtask

  task automatic drain();
    int limit;
    limit = cycle + output_latency() + 8;
    while ((u_words.pending() > 0 || u_products.pending() > 0) && cycle < limit)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    if (u_words.pending() != 0 || u_products.pending() != 0)
      fail($sformatf("%0d words and %0d products never left", u_words.pending(), u_products.pending()));
  endtask

  // Reset from the slot of the event line on. rst_n rises in the slot of
  // the last junk word, which stays on the inputs, so the caller must play
  // at once: its first word lands in the first accepting cycle.
  task automatic core_reset(input int length);
    rst_n = 1'b0;
    flight_may_drop();
    refused(length);
    block_cycles_in_force = clamp_block(int'(cfg_block_cycles));
    rst_n = 1'b1;
  endtask

  // BIST from the slot of the event line on. The engines must take at
  // least BIST_CYCLES_MIN and set bist_done with no fail bit. Junk words
  // are refused while bist_run is high, and the caller must play at once
  // after it, as after a reset.
  task automatic bist();
    int start_cycle;
    bist_run = 1'b1;
    flight_may_drop();
    start_cycle = cycle;
    repeat (4)
      refused(1);
    if (bist_done !== 1'b0)
      fail("bist_done still high after the rising edge of bist_run");
    while (bist_done !== 1'b1 && cycle - start_cycle <= BIST_CYCLES_MAX)
      refused(1);
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done not set %0d cycles after the start", BIST_CYCLES_MAX));
    else if (cycle - start_cycle < BIST_CYCLES_MIN)
      fail($sformatf("bist_done set %0d cycles after the start", cycle - start_cycle));
    $display("note: bist_done seen %0d cycles after the start", cycle - start_cycle);
    if (bist_fail !== fail_expected)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
    refused(8);
    bist_run = 1'b0;
  endtask

  // CONFIGURATION
  task automatic case_configuration();
    cfg_format = 1'b1;
    cfg_freq_exponent = 4'd8;
    cfg_lane_exponent = 3'd4;
    cfg_taps = DEFAULT_TAPS;
    cfg_block_cycles = 6'd8;
    case (test)
      "qam16": begin
        cfg_taps = QAM16_TAPS;
        cfg_format = 1'b0;
        cfg_freq_exponent = 4'd5;
        cfg_block_cycles = 6'd4;
      end
      "extremes_low": begin
        cfg_freq_exponent = 4'd0;
        cfg_lane_exponent = 3'd0;
        cfg_block_cycles = 6'd1;
      end
      "extremes_high": begin
        cfg_taps = HIGH_TAPS;
        cfg_block_cycles = 6'(BLOCK_CYCLES_MAX);
      end
      default: ;
    endcase
  endtask

  // CASE FILES
  task automatic load_part(input string name, input int part);
    int stimulus_first;
    int expected_first;
    stimulus_first = part == 0 ? 0 : stimulus_lines[0];
    expected_first = part == 0 ? 0 : expected_lines[0];
    read_counts(name, stimulus_first, expected_first);
    stimulus_lines[part] = counts[0];
    expected_lines[part] = counts[1];
    stimulus[stimulus_first + counts[0] - 1] = '1;
    expected[expected_first + counts[1] - 1] = '1;
    expected_freq[expected_first + counts[1] - 1] = '1;
    $readmemh({"tests/cases/", name, ".stim"}, stimulus, stimulus_first, stimulus_first + counts[0] - 1);
    $readmemh({"tests/cases/", name, ".expect"}, expected, expected_first, expected_first + counts[1] - 1);
    $readmemh({"tests/cases/", name, ".freq"}, expected_freq, expected_first, expected_first + counts[1] - 1);
    if (stimulus[stimulus_first + counts[0] - 1][91:89] !== 3'b000 || expected[expected_first + counts[1] - 1][64]
        || expected_freq[expected_first + counts[1] - 1][36]) begin
      fail($sformatf("case %s: stimulus, expected words or products missing", name));
      finish_run();
    end
    parts = part + 1;
  endtask

  task automatic load_case();
    case (test)
      "reset", "bist": begin
        load_part({"cpr_tributary_", test, "_a"}, 0);
        load_part({"cpr_tributary_", test, "_b"}, 1);
      end
      "bist_fault":
        load_part("cpr_tributary_bist_a", 0);
      default:
        load_part({"cpr_tributary_", test}, 0);
    endcase
  endtask

  // WATCHDOG
  initial begin : watchdog
    int limit;
    limit = 0;
    wait (parts > 0);
    limit = stimulus_lines[0] + stimulus_lines[1] + 1000;
    if (test == "bist" || test == "bist_fault")
      limit += 2 * BIST_CYCLES_MAX;
    wait (cycle >= limit);
    fail("watchdog");
    finish_run();
  end

  // RUNS
  task automatic power_up();
    rst_n = 1'b0;
    bist_run = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    ramp_phase = '0;
    ramp_step = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (RESET_SYNC_CYCLES)
      @(posedge clk);
    output_checking = 1'b1;
    repeat (RESET_SYNC_CYCLES)
      @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 2'b00)
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    bist_checking = 1'b1;
    block_cycles_in_force = clamp_block(int'(cfg_block_cycles));
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_configuration();
    load_case();
    power_up();
    case (test)
      "workload", "qam16", "gaps", "extremes_low", "extremes_high": begin
        play(0);
        drain();
        if (test == "workload" && u_words.seen > 0)
          $display("FIGURE symbols_per_cycle %0.3f", 4.0 * u_words.seen / (u_words.last_cycle - u_words.first_cycle + 1));
      end
      "reset": begin
        play(0, EVENT_LINE);
        core_reset(RESET_SYNC_CYCLES);
        play(1);
        drain();
        if (u_words.dropped == 0)
          fail("no word was in flight at the reset");
      end
      "bist": begin
        play(0, EVENT_LINE);
        bist();
        play(1);
        drain();
        if (u_words.dropped == 0)
          fail("no word was in flight at the start of BIST");
        @(posedge clk);
        #(INPUT_DELAY);
        bist();
        idle(RESET_SYNC_CYCLES);
      end
      "bist_fault": begin
        if (fail_expected != 2'b11)
          fail("bist_fault needs +memory_fault");
        bist();
        idle(RESET_SYNC_CYCLES);
        @(posedge clk);
        #(INPUT_DELAY);
        bist();
        idle(RESET_SYNC_CYCLES);
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
