// Self-checking testbench of the carrier-phase recovery top.
`timescale 1ns/1ps

module cpr_tb;

  // LATENCY
  // Figures of the specification in clk cycles, still provisional. Every
  // latency that the bench relies on is kept in this block.
  localparam int OUTPUT_LATENCY_BASE = 77;           // out = in + 77 + W
  localparam int RESET_RELEASE_LATENCY = 4;          // first word accepted after rst_n rises alone
  localparam int JOINT_RELEASE_LATENCY = 8;          // first word accepted after both resets rise together
  localparam int LAST_RELEASE_EARLIEST = 6;          // first word accepted after reg_rst_n rises last, earliest
  localparam int LAST_RELEASE_LATEST = 8;            // and latest, by the phase of reg_clk_out
  localparam int JOINT_PULSE_LATEST = 12;            // both pulsed for one cycle, latest
  localparam int REGISTER_RELEASE_EDGES = 4;         // first reg_clk_out edge that accepts after reg_rst_n rises
  localparam int PENDING_RESPONSE_EDGES = 16;        // bready and rready held back across a register reset
  localparam int CONFIG_SETTLE_CYCLES = 4;           // configuration in force after the write response
  localparam int BIST_CYCLES_MIN = 1280;             // March C- on a 128-word macro, one operation a cycle
  localparam int BIST_CYCLES_MAX = 1600;             // a start while busy that restarted would pass this
  localparam int RESET_SYNC_CYCLES = 12;             // a reset at the port has reached every flip-flop
  localparam int TEST_MODE_SETTLE_CYCLES = 40;       // tck-to-clk synchronizer and register clock gate
  localparam int TAP_BIST_BUSY_CYCLES = 20;          // Update-DR to busy: synchronizer, start and two reads

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_EXPONENT = 12'h008;
  localparam logic [11:0] ADDRESS_BLOCK = 12'h00C;
  localparam logic [11:0] ADDRESS_TAPS0 = 12'h010;
  localparam logic [11:0] ADDRESS_TAPS2 = 12'h018;
  localparam logic [11:0] ADDRESS_PHASE_STEP = 12'h01C;
  localparam logic [11:0] ADDRESS_BIST_CONTROL = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_FIRST_UNMAPPED = 12'h028;

  localparam logic [31:0] RESET_ID = 32'h4350_5201;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0E01;
  localparam logic [31:0] RESET_EXPONENT = 32'h0000_0408;
  localparam logic [31:0] RESET_BLOCK = 32'h0000_0008;
  localparam logic [31:0] RESET_TAPS = 32'h4040_4040;
  localparam logic [31:0] RESET_TAPS2 = 32'h0000_0040;

  localparam logic [31:0] FIELDS_CONTROL = 32'h0000_0F03;
  localparam logic [31:0] FIELDS_EXPONENT = 32'h0000_070F;
  localparam logic [31:0] FIELDS_BLOCK = 32'h0000_003F;
  localparam logic [31:0] FIELDS_TAPS2 = 32'h0000_00FF;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int BLOCK_CYCLES_MAX = 32 / cpr_pkg::ESTIMATOR_LANES;

  // TAP
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0011;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1C9B_0001;
  localparam real UPDATE_DR_NS = 80.0;               // from the start of a one-bit DR shift to the update edge
  localparam real UPDATE_DR_RETURN_NS = 30.0;        // from Update-DR to the end of the shift

  // CASE FILES
  localparam int STIMULUS_LINES_MAX = 4096;
  localparam int EXPECTED_LINES_MAX = 4096;
  localparam realtime INPUT_DELAY = 100ps;          // inside the 380 ps input budget

  // Line of a part at which its event starts, from the case table.
  localparam int CORE_RESET_LINE = 600;
  localparam int REGISTER_RESET_LINE = 500;
  localparam int REGISTER_RESET_SECOND_LINE = 800;
  localparam int JOINT_RESET_LINE = 600;
  localparam int JOINT_BLOCK_LINE = 300;
  localparam int OVERLAP_LINE = 150;                 // of the b part, played again before each overlap
  localparam int OVERLAP_CHECKED_LINES = 300;        // of the b part, played after an overlap but the last
  localparam int OVERLAP_BLOCK = 20;                 // W in force before each overlap
  localparam int TAP_RESET_LINE = 500;
  localparam int BIST_LINE = 600;

  // The registers run changes the format while lines 600 to 700 are played.
  // Words before line 530 are checked against cpr_registers, words from line
  // 770 on against cpr_registers_new, and the words between for their timing
  // only.
  localparam int FORMAT_CHANGE_FIRST_LINE = 600;
  localparam int FORMAT_CHANGE_LAST_LINE = 700;
  localparam int FORMAT_CHANGE_SETTLING = 70;
  localparam int BLOCK_WRITE_LINE = 610;
  localparam int FORMAT_WRITE_LINE = 650;
  localparam int STEP_NOMINAL = 1966;                // 0.03 cycles a symbol of the registers case

  `include "cpr_harness.svh"

  cpr_axil_master u_master (
    .clock(reg_clk_out),
    .in_reset(!reg_rst_n),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  cpr_tap_driver u_tap (
    .trst_n(trst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  `include "cpr_bench_common.svh"

  // CASE WORDS
  logic [227:0] stimulus [0:STIMULUS_LINES_MAX-1];
  logic [256:0] expected [0:EXPECTED_LINES_MAX-1];       // top bit set until read
  logic [256:0] expected_new [0:EXPECTED_LINES_MAX-1];
  int stimulus_first [0:2];                          // per part of a case
  int stimulus_lines [0:2];
  int expected_first [0:2];
  int expected_lines [0:2];

  initial begin
    for (int part = 0; part < 3; part++) begin
      stimulus_first[part] = 0;
      stimulus_lines[part] = 0;
      expected_first[part] = 0;
      expected_lines[part] = 0;
    end
  end

  // ERROR RECORDS
  function automatic int total_errors();
    return errors + u_words.errors + u_master.errors + u_tap.errors;
  endfunction

  function automatic string first_failure();
    return errors > 0 ? first_error : u_words.errors > 0 ? u_words.first_error
           : u_master.errors > 0 ? u_master.first_error : u_tap.first_error;
  endfunction

  // REGISTER CLOCK MONITOR
  // Every phase of reg_clk_out must last at least one phase of clk, also
  // while test mode switches the divider out.
  bit clock_checking;
  realtime last_reg_edge_time;
  realtime last_reg_rise_time;
  realtime reg_period;
  int reg_rises;

  initial begin
    clock_checking = 1'b0;
    last_reg_edge_time = 0;
    last_reg_rise_time = 0;
    reg_period = 0;
    reg_rises = 0;
  end

  always @(reg_clk_out) begin
    if (clock_checking && $realtime - last_reg_edge_time < (clock_high < clock_low ? clock_high : clock_low) - 2ps)
      fail($sformatf("runt phase of %0.0f ps on reg_clk_out", ($realtime - last_reg_edge_time) / 1ps));
    last_reg_edge_time = $realtime;
    if (reg_clk_out === 1'b1) begin
      reg_period = $realtime - last_reg_rise_time;
      last_reg_rise_time = $realtime;
      reg_rises++;
    end
  end

  // AXI4-LITE OUTPUT TIMING
  // The handshake and response outputs may change only in a clk cycle that
  // starts with a reg_clk_out pulse, or while reg_clk_out is stopped. The
  // SDC's multicycle path from the register-domain reset to these outputs
  // rests on this. Sampled at the falling edge of clk, when a pulse at the
  // rising edge has been counted and the outputs have settled. Checking
  // starts once power-up has held both block resets.
  logic [8:0] slave_outputs;
  logic [8:0] slave_outputs_seen;
  int rises_seen;
  bit pulse_seen;

  assign slave_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp};

  initial begin
    slave_outputs_seen = 'x;
    rises_seen = 0;
    pulse_seen = 1'b1;
  end

  always @(negedge clk) begin
    bit pulse;
    pulse = reg_rises != rises_seen;
    if (clock_checking && slave_outputs !== slave_outputs_seen && !pulse && pulse_seen)
      fail($sformatf("AXI4-Lite outputs moved from %b to %b in a clk cycle without a reg_clk_out pulse",
                     slave_outputs_seen, slave_outputs));
    slave_outputs_seen = slave_outputs;
    rises_seen = reg_rises;
    pulse_seen = pulse;
  end

  // SCOREBOARD
  localparam int SOURCE_EXPECTED = 0;
  localparam int SOURCE_EXPECTED_NEW = 1;
  localparam int SOURCE_TIMING_ONLY = 2;

  int accepted_words;
  int accept_from;                                   // first drive cycle whose word is accepted
  int block_register;                                // W as last written
  bit replay;                                        // words played again are checked for timing only
  bit output_checking;

  initial begin
    accepted_words = 0;
    accept_from = 32'h7fff_ffff;
    block_cycles_in_force = 8;
    block_register = 8;
    replay = 1'b0;
    output_checking = 1'b0;
  end

  // OUTPUT MONITOR
  cpr_stream_monitor #(.WIDTH(256)) u_words (
    .clk(clk),
    .checking(output_checking),
    .cycle(cycle),
    .line(line),
    .valid(out_valid),
    .data(out_data)
  );

  // STIMULUS
  function automatic int word_source(int stimulus_line);
    if (replay)
      return SOURCE_TIMING_ONLY;
    if (test != "registers")
      return SOURCE_EXPECTED;
    if (stimulus_line < FORMAT_CHANGE_FIRST_LINE - FORMAT_CHANGE_SETTLING)
      return SOURCE_EXPECTED;
    if (stimulus_line >= FORMAT_CHANGE_LAST_LINE + FORMAT_CHANGE_SETTLING)
      return SOURCE_EXPECTED_NEW;
    return SOURCE_TIMING_ONLY;
  endfunction

  task automatic drive_slot(input logic valid, input logic [223:0] data, input int stimulus_line = -1,
                            input int word = -1);
    int source;
    @(posedge clk);
    #(INPUT_DELAY);
    in_valid = valid;
    in_data = data;
    if (stimulus_line >= 0)
      line = stimulus_line;
    if (valid && cycle >= accept_from) begin
      if (word < 0)
        fail("a word that must be refused is accepted");
      source = word_source(stimulus_line - stimulus_first[0]);
      u_words.push(cycle + output_latency(), word,
                   source == SOURCE_EXPECTED_NEW ? expected_new[word][255:0] : expected[word][255:0],
                   source != SOURCE_TIMING_ONLY);
      accepted_words++;
    end
  endtask

  // Plays lines 0 to last - 1 of a part from the next slot on. The whole
  // part (last < 0) is followed by one idle slot. Every line lands in its own
  // cycle, with no pause.
  task automatic play(input int part, input int last = -1);
    int count;
    count = last < 0 ? stimulus_lines[part] : last;
    accepted_words = 0;
    for (int i = stimulus_first[part]; i < stimulus_first[part] + count; i++)
      drive_slot(stimulus[i][224], stimulus[i][223:0], i, expected_first[part] + accepted_words);
    if (last < 0) begin
      drive_slot(1'b0, '0);
      if (accepted_words != expected_lines[part])
        fail($sformatf("part %0d: %0d words accepted, %0d expected", part, accepted_words, expected_lines[part]));
    end
  endtask

  // The slot of a part's event line, after which the words in flight may
  // be dropped and no word is accepted until the caller opens again.
  task automatic play_event_line(input int part, input int event_line);
    int i;
    i = stimulus_first[part] + event_line;
    drive_slot(stimulus[i][224], stimulus[i][223:0], i, expected_first[part] + accepted_words);
    flight_may_drop();
  endtask

  function automatic logic [223:0] junk_word();
    logic [223:0] word;
    for (int i = 0; i < 7; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Words that the block must refuse, sent valid so that a wrong
  // acceptance shows at the output.
  task automatic refused(input int slots);
    repeat (slots)
      drive_slot(1'b1, junk_word());
  endtask

  task automatic idle(input int slots);
    repeat (slots)
      drive_slot(1'b0, '0);
  endtask

  task automatic wait_line(input int target);
    wait (line >= target);
  endtask

  // Words due after the next edge may be lost to the reset or BIST that
  // starts in this slot.
  function automatic void flight_may_drop();
    u_words.may_drop(cycle + 1);
    accept_from = 32'h7fff_ffff;
  endfunction

  task automatic drain();
    int limit;
    limit = cycle + output_latency() + 8;
    while (u_words.pending() > 0 && cycle < limit)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    if (u_words.pending() != 0)
      fail($sformatf("%0d words never left", u_words.pending()));
  endtask

  // REGISTER ACCESS
  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] response_expected = RESPONSE_OKAY);
    logic [1:0] response;
    u_master.write(address, data, strobe, response);
    if (response !== response_expected)
      fail($sformatf("write of 0x%08h to 0x%03h: response %b, expected %b", data, address, response, response_expected));
    if (address[11:2] == ADDRESS_BLOCK[11:2] && response_expected == RESPONSE_OKAY && strobe[0])
      block_register = int'(data[5:0]);
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] value_expected,
                                input logic [1:0] response_expected = RESPONSE_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    u_master.read(address, data, response);
    if (response !== response_expected)
      fail($sformatf("read of 0x%03h: response %b, expected %b", address, response, response_expected));
    if (data !== value_expected)
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", address, data, value_expected));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_master.read(address, data, response);
    if (response !== RESPONSE_OKAY)
      fail($sformatf("read of 0x%03h: response %b", address, response));
  endtask

  task automatic check_defaults();
    register_check(ADDRESS_ID, RESET_ID);
    register_check(ADDRESS_CONTROL, RESET_CONTROL);
    register_check(ADDRESS_EXPONENT, RESET_EXPONENT);
    register_check(ADDRESS_BLOCK, RESET_BLOCK);
    for (int i = 0; i < 2; i++)
      register_check(ADDRESS_TAPS0 + 12'(4 * i), RESET_TAPS);
    register_check(ADDRESS_TAPS2, RESET_TAPS2);
    register_check(ADDRESS_BIST_CONTROL, 32'h0);
  endtask

  // The model's step is not in the case files, so PHASE_STEP is held to 3%
  // of the nominal offset, which the model stays well inside.
  task automatic check_phase_step_near(input int nominal);
    logic [31:0] data;
    register_read(ADDRESS_PHASE_STEP, data);
    if (data[31:16] !== 16'h0 || int'(data[15:0]) < nominal * 97 / 100 || int'(data[15:0]) > nominal * 103 / 100)
      fail($sformatf("PHASE_STEP 0x%08h, expected near %0d", data, nominal));
  endtask

  // TAP ACCESS
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured !== INSTRUCTION_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, INSTRUCTION_CAPTURE));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input bit stop_in_update = 1'b0);
    u_tap.shift_dr(length, data_in, data_out, stop_in_update);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data_out;
    tap_data(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s: 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] data_out;
    pattern = 64'h0000_0000_0000_B5C3;
    tap_instruction(code);
    tap_data(16, pattern, data_out);
    if (data_out[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("instruction %b: tdo %016b for tdi %016b, expected a one-bit delay", code, data_out[15:0], pattern[15:0]));
  endtask

  // BIST_STATUS through the TAP: [0] busy, [1] done, [11:2] fail bits.
  task automatic tap_bist_status(output logic [11:0] status);
    logic [63:0] data_out;
    tap_instruction(INSTRUCTION_BIST_STATUS);
    tap_data(12, 64'h0, data_out);
    status = data_out[11:0];
  endtask

  // RESETS
  // A read of ID is raised while the register-domain reset is asserted and
  // must be taken on the fourth rising edge of reg_clk_out after the
  // release. rst_n is released with reg_rst_n when the reset is joint, and
  // words are then accepted from JOINT_RELEASE_LATENCY on.
  task automatic release_register_reset(input bit joint);
    int release_edge;
    logic [31:0] data;
    logic [1:0] response;
    release_edge = 0;
    fork
      u_master.read(ADDRESS_ID, data, response, joint);
      begin
        repeat (4)
          @(posedge clk);
        #(INPUT_DELAY);
        if (joint) begin
          rst_n = 1'b1;
          block_cycles_in_force = RESET_BLOCK;
          accept_from = cycle + JOINT_RELEASE_LATENCY;
        end
        reg_rst_n = 1'b1;
        release_edge = u_master.edge_count;
        block_register = RESET_BLOCK;
        @(posedge reg_clk_out);
        u_master.checking = 1'b1;
      end
    join
    if (u_master.last_read_edge - release_edge != REGISTER_RELEASE_EDGES)
      fail($sformatf("request waiting on reg_rst_n taken on reg_clk_out edge %0d after the release, expected %0d",
                     u_master.last_read_edge - release_edge, REGISTER_RELEASE_EDGES));
    if (response !== RESPONSE_OKAY || data !== RESET_ID)
      fail($sformatf("first read after reg_rst_n: 0x%08h response %b", data, response));
  endtask

  // Register-domain reset alone, asserted while a write and a read response
  // are both held back by the master, so that the reset itself must clear
  // bvalid and rvalid. The port falls in the slot of a clk edge with a
  // reg_clk_out pulse or of the edge after it, as pulse_edge selects. The
  // master's protocol checks stay off while the reset reaches the slave,
  // because the cancelled responses fall without bready or rready.
  task automatic register_reset_pending(input bit pulse_edge, input logic [11:0] write_address,
                                        input logic [11:0] read_address);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    u_master.response_delay = PENDING_RESPONSE_EDGES;
    fork
      u_master.write(write_address, 32'h0000_0006, 4'hF, write_response);
      u_master.read(read_address, data, read_response);
      begin
        wait (axil_bvalid === 1'b1 && axil_rvalid === 1'b1);
        @(posedge reg_clk_out);
        if (!pulse_edge)
          @(posedge clk);
        #(INPUT_DELAY);
        if (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1)
          fail("write and read responses not both pending when reg_rst_n is asserted");
        reg_rst_n = 1'b0;
        u_master.checking = 1'b0;
      end
    join
    u_master.response_delay = 0;
    if (!u_master.write_cancelled || !u_master.read_cancelled)
      fail($sformatf("response pending at reg_rst_n taken (write %0d, read %0d)",
                     !u_master.write_cancelled, !u_master.read_cancelled));
    repeat (RESET_SYNC_CYCLES)
      @(posedge clk);
    if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
      fail($sformatf("bvalid %b and rvalid %b under reg_rst_n", axil_bvalid, axil_rvalid));
    u_master.checking = 1'b1;
  endtask

  // reg_clk_out must not move while rst_n and reg_rst_n are both asserted.
  // The slave's outputs mean nothing then, since no edge can take a request.
  task automatic check_register_clock_held(input int cycles);
    int rises;
    rises = reg_rises;
    repeat (cycles)
      @(posedge clk);
    if (reg_rises != rises)
      fail("reg_clk_out runs while rst_n and reg_rst_n are both asserted");
  endtask

  // trst_n is raised for a moment before it is asserted, because the TAP
  // takes its reset on the falling edge and a simulator may start the
  // bench's variables low.
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    #(1ps);
    trst_n = 1'b0;
    repeat (RESET_SYNC_CYCLES)
      @(posedge clk);
    output_checking = 1'b1;
    check_register_clock_held(16);
    trst_n = 1'b1;
    clock_checking = 1'b1;
    release_register_reset(1'b1);
  endtask

  // Core reset alone, asserted in the slot after the caller's last one.
  // Junk words are sent while it lasts, and the registers can be written
  // meanwhile, since W is copied then.
  task automatic core_reset_begin();
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b0;
    flight_may_drop();
    in_valid = 1'b1;
    in_data = junk_word();
  endtask

  // Release, and junk words until the release latency has passed. The last
  // of them stays on the inputs, so the caller must play at once: its first
  // word lands in the first accepting cycle.
  task automatic core_reset_end();
    int rises;
    rises = reg_rises;
    refused(RESET_SYNC_CYCLES);
    if (reg_rises == rises)
      fail("reg_clk_out stopped during a core reset alone");
    block_cycles_in_force = clamp_block(block_register);
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    accept_from = cycle + RESET_RELEASE_LATENCY;
    in_valid = 1'b1;
    in_data = junk_word();
    refused(RESET_RELEASE_LATENCY - 1);
  endtask

  // CONFIGURATION
  // Written while rst_n is asserted, as the case table asks. qam16 keeps the
  // default averaging exponent in CONTROL[11:8], as its model run does.
  logic [31:0] case_control;
  logic [31:0] case_exponent;
  logic [31:0] case_block;
  logic [31:0] case_taps;
  logic [31:0] case_taps1;
  logic [31:0] case_taps2;

  task automatic case_configuration();
    case_control = RESET_CONTROL;
    case_exponent = RESET_EXPONENT;
    case_block = RESET_BLOCK;
    case_taps = RESET_TAPS;
    case_taps1 = RESET_TAPS;
    case_taps2 = RESET_TAPS2;
    case (test)
      "qam16": begin
        case_control = 32'h0000_0E00;
        case_exponent = 32'h0000_0405;
        case_block = 32'h4;
        case_taps = 32'h6070_8090;
        case_taps1 = 32'h2030_4050;
        case_taps2 = 32'h0000_0010;
      end
      "gaps":
        case_control = 32'h0000_0401;
      "extremes_low": begin
        case_control = 32'h0000_0001;
        case_exponent = 32'h0000_0000;
        case_block = 32'h0;
      end
      "extremes_high": begin
        case_control = 32'h0000_0F01;
        case_exponent = 32'h0000_070F;
        case_block = 32'h3F;
        case_taps = 32'hFFFF_FFFF;
        case_taps1 = 32'hFFFF_FFFF;
        case_taps2 = 32'h0000_00FF;
      end
      default: ;
    endcase
  endtask

  task automatic configure();
    register_write(ADDRESS_CONTROL, case_control);
    register_write(ADDRESS_EXPONENT, case_exponent);
    register_write(ADDRESS_BLOCK, case_block);
    register_write(ADDRESS_TAPS0, case_taps);
    register_write(ADDRESS_TAPS0 + 12'h4, case_taps1);
    register_write(ADDRESS_TAPS2, case_taps2);
    register_check(ADDRESS_BLOCK, case_block);
  endtask

  task automatic start_traffic();
    bit configuring;
    configuring = 1'b1;
    core_reset_begin();
    fork
      begin
        configure();
        configuring = 1'b0;
      end
      while (configuring)
        refused(1);
    join
    core_reset_end();
  endtask

  // CASE FILES
  // Each part of a case is a run of the model from a reset, and follows the
  // part before it in the stimulus and expected words.
  task automatic load_part(input string name, input int part);
    int stimulus_base;
    int expected_base;
    stimulus_base = part == 0 ? 0 : stimulus_first[part - 1] + stimulus_lines[part - 1];
    expected_base = part == 0 ? 0 : expected_first[part - 1] + expected_lines[part - 1];
    read_counts(name, stimulus_base, expected_base);
    stimulus_first[part] = stimulus_base;
    stimulus_lines[part] = counts[0];
    expected_first[part] = expected_base;
    expected_lines[part] = counts[1];
    stimulus[stimulus_base + counts[0] - 1] = '1;
    expected[expected_base + counts[1] - 1] = '1;
    $readmemh({"tests/cases/", name, ".stim"}, stimulus, stimulus_base, stimulus_base + counts[0] - 1);
    $readmemh({"tests/cases/", name, ".expect"}, expected, expected_base, expected_base + counts[1] - 1);
    if (stimulus[stimulus_base + counts[0] - 1][227:225] !== 3'b000 || expected[expected_base + counts[1] - 1][256]) begin
      fail($sformatf("case %s: stimulus or expected words missing", name));
      finish_run();
    end
    parts = part + 1;
  endtask

  task automatic load_case();
    case (test)
      "reset_core", "reset_joint": begin
        load_part({"cpr_", test, "_a"}, 0);
        load_part({"cpr_", test, "_b"}, 1);
      end
      "bist": begin
        load_part("cpr_bist_a", 0);
        load_part("cpr_bist_b", 1);
        load_part("cpr_bist_c", 2);
      end
      "bist_fault":
        load_part("cpr_bist_a", 0);                  // not played, sizes the watchdog
      default:
        load_part({"cpr_", test}, 0);
    endcase
    if (test == "registers") begin
      counts[0] = '1;
      counts[1] = '1;
      $readmemh("tests/cases/cpr_registers_new.count", counts);
      if (counts[0] != stimulus_lines[0] || counts[1] != expected_lines[0]) begin
        fail("case cpr_registers_new: count file missing or unlike cpr_registers");
        finish_run();
      end
      expected_new[counts[1] - 1] = '1;
      $readmemh("tests/cases/cpr_registers_new.expect", expected_new, 0, counts[1] - 1);
      if (expected_new[counts[1] - 1][256]) begin
        fail("case cpr_registers_new: expected words missing");
        finish_run();
      end
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    int limit;
    limit = 0;
    wait (parts > 0);
    limit = 5000;
    for (int part = 0; part < 3; part++)
      limit += stimulus_lines[part];
    if (test == "tap")
      limit += 20000;
    if (test == "bist")
      limit += 16000;
    if (test == "bist_fault")
      limit += 8000;
    if (test == "reset_joint")
      limit += 6000;
    if (test == "registers")
      limit += 3000;
    wait (cycle >= limit);
    fail("watchdog");
    finish_run();
  end

  // STREAM RUNS
  task automatic run_stream();
    start_traffic();
    play(0);
    drain();
    if (test == "workload" && u_words.seen > 0)
      $display("FIGURE symbols_per_cycle %0.3f", 16.0 * u_words.seen / (u_words.last_cycle - u_words.first_cycle + 1));
  endtask

  // CORE RESET ALONE
  // The register file serves through the core reset and in the first
  // register cycle after it.
  task automatic run_reset_core();
    start_traffic();
    play(0, CORE_RESET_LINE);
    play_event_line(0, CORE_RESET_LINE);
    rst_n = 1'b0;
    fork
      begin
        core_reset_end();
        play(1);
      end
      begin
        register_check(ADDRESS_CONTROL, RESET_CONTROL);
        wait (rst_n === 1'b1);
        register_check(ADDRESS_ID, RESET_ID);
        register_write(ADDRESS_TAPS2, RESET_TAPS2);
      end
    join
    drain();
    if (u_words.dropped == 0)
      fail("no word was in flight at the core reset");
  endtask

  // REGISTER-DOMAIN RESET ALONE
  // A W written before it is not in force and reads back as the default
  // afterwards. The traffic goes on untouched. Each reset cancels a pending
  // write and read response, once from each phase of reg_clk_out, and the
  // second one cancels SLVERR responses, so bresp and rresp fall too.
  task automatic run_reset_reg();
    start_traffic();
    fork
      play(0);
      begin
        wait_line(REGISTER_RESET_LINE - 200);
        register_write(ADDRESS_BLOCK, 32'h5);
        register_check(ADDRESS_BLOCK, 32'h5);

        wait_line(REGISTER_RESET_LINE);
        register_reset_pending(1'b0, ADDRESS_BLOCK, ADDRESS_ID);
        release_register_reset(1'b0);
        check_defaults();

        wait_line(REGISTER_RESET_SECOND_LINE);
        register_reset_pending(1'b1, ADDRESS_ID, ADDRESS_FIRST_UNMAPPED);
        release_register_reset(1'b0);
        register_check(ADDRESS_FIRST_UNMAPPED, 32'h0, RESPONSE_SLVERR);
      end
    join
    drain();
  endtask

  // JOINT RESET
  // W is written in mid-traffic, which must not move the latency, and both
  // resets then bring back the default W.
  task automatic run_reset_joint();
    start_traffic();
    fork
      play(0, JOINT_RESET_LINE);
      begin
        wait_line(JOINT_BLOCK_LINE);
        register_write(ADDRESS_BLOCK, 32'h3);
        register_check(ADDRESS_BLOCK, 32'h3);
      end
    join
    play_event_line(0, JOINT_RESET_LINE);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_master.checking = 1'b0;
    refused(RESET_SYNC_CYCLES);
    check_register_clock_held(RESET_SYNC_CYCLES);
    fork
      begin
        release_register_reset(1'b1);
        register_check(ADDRESS_BLOCK, RESET_BLOCK);
      end
      begin
        while (accept_from == 32'h7fff_ffff || cycle + 1 < accept_from)
          refused(1);
        play(1);
      end
    join
    drain();

    // RESETS THAT OVERLAP
    // Each starts with W = 20 in force. The core reset must end after the
    // register-domain reset, however short the overlap, so the b part then
    // runs with the default W.

    // OVERLAP AT ONE CLK EDGE
    // The divider restarts after the edge at which both resets are low, so
    // the phase of reg_clk_out at the release is set by the length of the
    // register reset. Lengths of 10 and 11 cycles give both phases.
    for (int extra = 0; extra < 2; extra++) begin
      block_in_force(OVERLAP_LINE);
      reset_pulses(0, 10, 9, 10 + extra, LAST_RELEASE_EARLIEST, LAST_RELEASE_LATEST, OVERLAP_CHECKED_LINES);
    end

    // RST_N PULSE INSIDE REG_RST_N
    block_in_force(OVERLAP_LINE);
    reset_pulses(1, 1, 0, 10, LAST_RELEASE_EARLIEST, LAST_RELEASE_LATEST, OVERLAP_CHECKED_LINES);

    // BOTH PULSED FOR ONE CYCLE
    // The pulse is over before the register-domain reset is formed, and that
    // reset is then held for two reg_clk edges (four clk cycles), so words
    // must be accepted from 8 + 4 cycles after the release.
    block_in_force(OVERLAP_LINE);
    reset_pulses(0, 1, 0, 1, JOINT_RELEASE_LATENCY, JOINT_PULSE_LATEST, -1);
    drain();
  endtask

  // A core reset alone with BLOCK written meanwhile puts that W in force.
  // Words of the b part then flow up to the given line and are checked for
  // their timing only.
  task automatic block_in_force(input int event_line);
    case_block = OVERLAP_BLOCK;
    start_traffic();
    replay = 1'b1;
    play(1, event_line);
    play_event_line(1, event_line);
    replay = 1'b0;
  endtask

  // Both resets as pulses, counted in slots from the event line's: rst_n low
  // from core_first for core_slots, and reg_rst_n from register_first for
  // register_slots, rising last or with rst_n. Junk words must be refused
  // until window_first slots after reg_rst_n rises, and the b part starts
  // window_last slots after it, with the slots between left idle.
  task automatic reset_pulses(input int core_first, input int core_slots, input int register_first,
                              input int register_slots, input int window_first, input int window_last,
                              input int last_line);
    int release_cycle;
    for (int slot = 0; slot < register_first + register_slots + window_first; slot++) begin
      if (slot > 0)
        refused(1);
      rst_n = !(slot >= core_first && slot < core_first + core_slots);
      if (slot == register_first) begin
        reg_rst_n = 1'b0;
        u_master.checking = 1'b0;
      end
      if (slot == register_first + register_slots) begin
        reg_rst_n = 1'b1;
        release_cycle = cycle;
      end
    end
    block_register = RESET_BLOCK;
    block_cycles_in_force = RESET_BLOCK;
    accept_from = release_cycle + window_last;
    fork
      begin
        while (cycle + 1 < accept_from)
          idle(1);
        play(1, last_line);
      end
      begin
        @(posedge reg_clk_out);
        u_master.checking = 1'b1;
        register_check(ADDRESS_BLOCK, RESET_BLOCK);
      end
    join
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    int write_edge;
    int read_edge;

    // RESET VALUES AND ADDRESS DECODE
    check_defaults();
    register_check(ADDRESS_PHASE_STEP, 32'h0);
    register_check(ADDRESS_BIST_STATUS, 32'h0);
    register_check(ADDRESS_EXPONENT | 12'h3, RESET_EXPONENT);
    register_check(ADDRESS_FIRST_UNMAPPED, 32'h0, RESPONSE_SLVERR);
    register_check(12'h800, 32'h0, RESPONSE_SLVERR);
    register_check(12'hFFC, 32'h0, RESPONSE_SLVERR);

    // WRITES THAT MUST CHANGE NOTHING
    register_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    register_write(ADDRESS_PHASE_STEP, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    register_write(ADDRESS_BIST_STATUS, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    register_write(ADDRESS_FIRST_UNMAPPED, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    register_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    check_defaults();
    register_check(ADDRESS_PHASE_STEP, 32'h0);
    register_check(ADDRESS_BIST_STATUS, 32'h0);

    // FIELDS
    register_write(ADDRESS_BLOCK | 12'h2, 32'h0000_0007);
    register_check(ADDRESS_BLOCK, 32'h0000_0007);
    u_master.response_delay = 2;
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_check(ADDRESS_CONTROL, FIELDS_CONTROL);
    register_write(ADDRESS_EXPONENT, 32'hFFFF_FFFF);
    register_check(ADDRESS_EXPONENT, FIELDS_EXPONENT);
    register_write(ADDRESS_BLOCK, 32'hFFFF_FFFF);
    register_check(ADDRESS_BLOCK, FIELDS_BLOCK);
    for (int i = 0; i < 2; i++) begin
      register_write(ADDRESS_TAPS0 + 12'(4 * i), 32'h0102_0304 << i);
      register_check(ADDRESS_TAPS0 + 12'(4 * i), 32'h0102_0304 << i);
    end
    register_write(ADDRESS_TAPS2, 32'hFFFF_FFFF);
    register_check(ADDRESS_TAPS2, FIELDS_TAPS2);
    u_master.response_delay = 0;

    // BYTE STROBES
    register_write(ADDRESS_TAPS0, 32'h1122_3344, 4'b0101);
    register_check(ADDRESS_TAPS0, 32'h0122_0344);
    register_write(ADDRESS_TAPS0, 32'hA5A5_A5A5, 4'b1010);
    register_check(ADDRESS_TAPS0, 32'hA522_A544);
    register_write(ADDRESS_TAPS0, 32'h0000_0000, 4'b0000);
    register_check(ADDRESS_TAPS0, 32'hA522_A544);
    register_write(ADDRESS_EXPONENT, 32'h0000_0203, 4'b0001);
    register_check(ADDRESS_EXPONENT, 32'h0000_0703);
    register_write(ADDRESS_EXPONENT, 32'h0000_0203, 4'b0010);
    register_check(ADDRESS_EXPONENT, 32'h0000_0203);
    register_write(ADDRESS_CONTROL, 32'h0000_0000, 4'b0001);
    register_check(ADDRESS_CONTROL, 32'h0000_0F00);
    register_write(ADDRESS_CONTROL, 32'h0000_0000, 4'b1110);
    register_check(ADDRESS_CONTROL, 32'h0000_0000);
    register_write(ADDRESS_BLOCK, 32'h0000_0005, 4'b1110);
    register_check(ADDRESS_BLOCK, FIELDS_BLOCK);
    register_write(ADDRESS_TAPS2, 32'h0000_0000, 4'b1110);
    register_check(ADDRESS_TAPS2, FIELDS_TAPS2);

    // DEFAULTS BACK
    register_write(ADDRESS_CONTROL, RESET_CONTROL);
    register_write(ADDRESS_EXPONENT, RESET_EXPONENT);
    register_write(ADDRESS_BLOCK, RESET_BLOCK);
    for (int i = 0; i < 2; i++)
      register_write(ADDRESS_TAPS0 + 12'(4 * i), RESET_TAPS);
    register_write(ADDRESS_TAPS2, RESET_TAPS2);
    check_defaults();

    start_traffic();
    fork
      play(0);
      begin
        // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
        // W changes in mid-traffic, which must not move the latency.
        wait_line(BLOCK_WRITE_LINE);
        fork
          register_write(ADDRESS_BLOCK, 32'h2);
          register_read(ADDRESS_BLOCK, data);
        join
        write_edge = u_master.last_write_edge;
        read_edge = u_master.last_read_edge;
        if (read_edge != write_edge)
          fail($sformatf("write and read raised together taken on edges %0d and %0d", write_edge, read_edge));
        else if (data !== RESET_BLOCK)
          fail($sformatf("read taken with the write returns 0x%08h, expected the old 0x%08h", data, RESET_BLOCK));
        register_check(ADDRESS_BLOCK, 32'h2);

        // FORMAT IN MID-TRAFFIC
        wait_line(FORMAT_WRITE_LINE);
        register_write(ADDRESS_CONTROL, 32'h0, 4'b0001);
        if (line + CONFIG_SETTLE_CYCLES > FORMAT_CHANGE_LAST_LINE)
          fail("format write answered too late for its window");
        register_check(ADDRESS_CONTROL, 32'h0000_0E00);

        wait_line(1200);
        check_phase_step_near(STEP_NOMINAL);
      end
    join
    drain();

    // HOLD
    // With hold set through a core reset the step stays 0 while words flow,
    // and follows the window again once hold is cleared. The outputs of
    // this replay are checked for their timing only.
    case_control = 32'h0000_0E02;
    replay = 1'b1;
    start_traffic();
    fork
      play(0);
      begin
        wait_line(400);
        register_check(ADDRESS_PHASE_STEP, 32'h0);
        register_write(ADDRESS_CONTROL, 32'h0000_0E00);
        wait_line(800);
        check_phase_step_near(STEP_NOMINAL);
      end
    join
    drain();
  endtask

  // TAP
  // Test mode shows only as reg_clk_out running at the clk rate.
  task automatic check_register_clock(input bit test_mode);
    realtime period_expected;
    period_expected = test_mode ? period_ns * 1ns : 2 * period_ns * 1ns;
    repeat (TEST_MODE_SETTLE_CYCLES)
      @(posedge clk);
    repeat (4) begin
      @(posedge reg_clk_out);
      #(1ps);
      if (reg_period < period_expected - 2ps || reg_period > period_expected + 2ps)
        fail($sformatf("reg_clk_out period %0.0f ps with test mode %0d", reg_period / 1ps, test_mode));
    end
  endtask

  task automatic set_test_mode(input logic value, input bit stop_in_update = 1'b0);
    logic [63:0] data_out;
    tap_instruction(INSTRUCTION_TEST_MODE);
    tap_data(1, {63'h0, value}, data_out, stop_in_update);
  endtask

  task automatic run_tap();
    logic [63:0] data_out;
    logic [11:0] status;

    // AFTER TRST_N WITH TCK STOPPED
    check_idcode("after trst_n");
    check_register_clock(1'b0);

    // INSTRUCTIONS
    tap_instruction(INSTRUCTION_IDCODE);
    tap_data(64, 64'h0000_0000_C3A5_0F96, data_out);
    if (data_out !== {32'hC3A5_0F96, IDCODE})
      fail($sformatf("IDCODE followed by tdi: 0x%016h", data_out));
    check_bypass(INSTRUCTION_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b1010);
    tap_bist_status(status);
    if (status !== 12'h0)
      fail($sformatf("TAP BIST_STATUS 0x%03h before any run", status));
    u_tap.reset_by_mode();
    check_idcode("after Test-Logic-Reset by TMS");

    // TEST MODE AND TRST_N IN MID-TRAFFIC
    start_traffic();
    fork
      play(0);
      begin
        set_test_mode(1'b1);
        check_register_clock(1'b1);
        wait_line(TAP_RESET_LINE);
        trst_n = 1'b0;
        check_register_clock(1'b0);
        trst_n = 1'b1;
        check_register_clock(1'b0);
      end
    join
    drain();
    check_idcode("after trst_n in mid-traffic");

    // TEST MODE ENTERED AND LEFT WITH TCK STOPPED
    // The register takes its value on the falling edge in Update-DR, so
    // each change must show while TCK stays low after that edge.
    set_test_mode(1'b1, 1'b1);
    check_register_clock(1'b1);
    set_test_mode(1'b0, 1'b1);
    check_register_clock(1'b0);
    register_check(ADDRESS_ID, RESET_ID);
  endtask

  // BIST
  // BIST_STATUS through AXI4-Lite: [0] busy, [1] done, [17:8] fail bits. A
  // run lasts at least BIST_CYCLES_MIN from the earliest moment it can have
  // started and at most BIST_CYCLES_MAX from the latest.
  bit bist_busy_seen;
  logic [9:0] fail_expected;                         // all ten macros with +memory_fault

  initial begin
    bist_busy_seen = 1'b0;
    fail_expected = $test$plusargs("memory_fault") ? 10'h3FF : 10'h000;
  end

  task automatic wait_bist_done(input int earliest, input int latest, input string how);
    logic [31:0] status;
    bist_busy_seen = 1'b0;
    status = 32'h1;
    while (status[0] === 1'b1 || status[1] !== 1'b1) begin
      register_read(ADDRESS_BIST_STATUS, status);
      if (status[0])
        bist_busy_seen = 1'b1;
      if (cycle - latest > BIST_CYCLES_MAX) begin
        fail($sformatf("BIST started from %s not done %0d cycles after the start", how, BIST_CYCLES_MAX));
        break;
      end
    end
    if (!bist_busy_seen)
      fail($sformatf("BIST started from %s never read busy", how));
    if (cycle - earliest < BIST_CYCLES_MIN)
      fail($sformatf("BIST started from %s done within %0d cycles", how, cycle - earliest));
    if (status !== {14'h0, fail_expected, 8'h02})
      fail($sformatf("BIST_STATUS 0x%08h after the run started from %s, expected 0x%08h", status, how,
                     {14'h0, fail_expected, 8'h02}));
    bist_busy_seen = 1'b1;
  endtask

  task automatic check_bist_status_by_tap(input string how);
    logic [11:0] status;
    tap_bist_status(status);
    if (status !== {fail_expected, 2'b10})
      fail($sformatf("TAP BIST_STATUS 0x%03h after the run started from %s, expected 0x%03h", status, how,
                     {fail_expected, 2'b10}));
  endtask

  // A start from the TAP is taken on the falling edge in Update-DR, so the
  // run must read busy with TCK held low from that edge on.
  task automatic wait_bist_busy(input int update_cycle);
    logic [31:0] status;
    do
      register_read(ADDRESS_BIST_STATUS, status);
    while (status[0] !== 1'b1 && cycle <= update_cycle + TAP_BIST_BUSY_CYCLES);
    if (status[0] !== 1'b1 || cycle > update_cycle + TAP_BIST_BUSY_CYCLES)
      fail($sformatf("BIST started from the TAP with TCK stopped in Update-DR: BIST_STATUS 0x%08h %0d cycles later",
                     status, cycle - update_cycle));
  endtask

  // Junk words sent while the run is surely in progress must all be refused.
  task automatic refused_during_bist(input int earliest);
    wait (bist_busy_seen);
    while (cycle < earliest + BIST_CYCLES_MIN - 200)
      refused(1);
    idle(1);
  endtask

  // The next part may start once BIST_STATUS has read done.
  task automatic resume_after_bist();
    idle(2 * RESET_SYNC_CYCLES);
    accept_from = cycle + 1;
  endtask

  task automatic run_bist();
    logic [63:0] data_out;
    logic [11:0] status;
    int earliest;
    int latest;
    int lead_cycles;
    int traffic_end;

    start_traffic();
    play(0, BIST_LINE);

    // FROM AXI4-LITE, WITH A TAP START WHILE BUSY
    play_event_line(0, BIST_LINE);
    earliest = cycle;
    idle(1);
    register_write(ADDRESS_BIST_CONTROL, 32'h1);
    latest = cycle;
    fork
      wait_bist_done(earliest, latest, "AXI4-Lite");
      refused_during_bist(earliest);
      begin
        tap_instruction(INSTRUCTION_BIST_CONTROL);
        tap_data(1, 64'h1, data_out);
        tap_bist_status(status);
        if (status !== 12'b0000_0000_0001)
          fail($sformatf("TAP BIST_STATUS 0x%03h while the run is busy", status));
      end
    join
    check_bist_status_by_tap("AXI4-Lite");
    register_check(ADDRESS_BIST_CONTROL, 32'h0);
    tap_instruction(INSTRUCTION_BIST_CONTROL);
    resume_after_bist();

    // FROM THE TAP IN MID-TRAFFIC, WITH AN AXI4-LITE START WHILE BUSY
    // TCK stops after the falling edge in Update-DR, which must start the
    // run on its own. The shift starts so that this edge comes a few cycles
    // after the event line. Coming early would cut words that the bench
    // counts on.
    lead_cycles = int'(UPDATE_DR_NS / period_ns) - 8;
    traffic_end = 0;
    fork
      begin
        play(1, BIST_LINE);
        play_event_line(1, BIST_LINE);
        traffic_end = cycle;
        idle(1);
      end
      begin
        wait_line(stimulus_first[1] + BIST_LINE - lead_cycles);
        tap_data(1, 64'h1, data_out, 1'b1);
        latest = cycle;
        earliest = cycle;
        wait_bist_busy(latest);
      end
    join
    if (earliest <= traffic_end)
      fail("TAP start of BIST came before the event line");
    fork
      wait_bist_done(earliest, latest, "TAP");
      begin
        repeat (400)
          @(posedge clk);
        register_write(ADDRESS_BIST_CONTROL, 32'h1);
      end
    join
    check_bist_status_by_tap("TAP");
    resume_after_bist();

    play(2);
    drain();
  endtask

  // BIST WITH A MEMORY FAULT
  // Every macro model reads bit 0 of word 5 stuck at 1, so both runs must
  // end with all ten fail bits set. The delay lines would carry the fault
  // into the data, so no traffic is played.
  task automatic run_bist_fault();
    logic [63:0] data_out;
    int earliest;
    int latest;

    if (fail_expected != 10'h3FF)
      fail("bist_fault needs +memory_fault");

    // FROM AXI4-LITE
    accept_from = 32'h7fff_ffff;
    earliest = cycle;
    register_write(ADDRESS_BIST_CONTROL, 32'h1);
    latest = cycle;
    fork
      wait_bist_done(earliest, latest, "AXI4-Lite");
      refused_during_bist(earliest);
    join
    check_bist_status_by_tap("AXI4-Lite");

    // FROM THE TAP
    tap_instruction(INSTRUCTION_BIST_CONTROL);
    tap_data(1, 64'h1, data_out);
    latest = cycle;
    earliest = cycle - int'(UPDATE_DR_RETURN_NS / period_ns) - 1;
    wait_bist_done(earliest, latest, "TAP");
    check_bist_status_by_tap("TAP");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_configuration();
    load_case();
    power_up();
    case (test)
      "workload", "qam16", "gaps", "extremes_low", "extremes_high":
        run_stream();
      "reset_core":
        run_reset_core();
      "reset_reg":
        run_reset_reg();
      "reset_joint":
        run_reset_joint();
      "registers":
        run_registers();
      "tap":
        run_tap();
      "bist":
        run_bist();
      "bist_fault":
        run_bist_fault();
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
