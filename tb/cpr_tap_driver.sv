// Testbench TAP master that clocks TCK only while it has work to do.
`timescale 1ns/1ps

module cpr_tap_driver (
  input  logic trst_n,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam realtime TCK_HALF_PERIOD = 10ns;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  int errors;
  string first_error;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    errors = 0;
    first_error = "";
  end

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("BENCH FAIL tap: %s at %0.1f ns", message, $realtime / 1ns);
  endfunction

  // STATE MODEL
  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  always @(negedge trst_n)
    state = TEST_LOGIC_RESET;

  // One TCK period, inputs changed at the falling edge. tdo is sampled at
  // the rising edge, as a host does, and must be 0 unless the edge leaves a
  // shift state.
  task automatic clock_bit(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(TCK_HALF_PERIOD);
    sampled = tdo;
    if (state != SHIFT_DR && state != SHIFT_IR && sampled !== 1'b0)
      fail($sformatf("tdo %b sampled in %s", sampled, state.name()));
    tck = 1'b1;
    if (trst_n)
      state = next_state(state, mode);
    #(TCK_HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic clock_mode(input logic mode);
    logic ignored;
    clock_bit(mode, 1'b0, ignored);
  endtask

  task automatic reset_by_mode();
    repeat (5)
      clock_mode(1'b1);
    clock_mode(1'b0);
    if (state != RUN_TEST_IDLE)
      fail("not in Run-Test/Idle after five TMS ones");
  endtask

  task automatic go_idle();
    if (state == TEST_LOGIC_RESET || state == UPDATE_DR || state == UPDATE_IR)
      clock_mode(1'b0);
    if (state != RUN_TEST_IDLE)
      fail("TAP sequence started outside Run-Test/Idle");
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    go_idle();
    clock_mode(1'b1);
    clock_mode(1'b1);
    clock_mode(1'b0);
    clock_mode(1'b0);
    for (int i = 0; i < 4; i++)
      clock_bit(i == 3, code[i], captured[i]);
    clock_mode(1'b1);
    clock_mode(1'b0);
  endtask

  // A shift that stops in Update-DR returns with TCK held low after the
  // falling edge there, and the next sequence leaves through Run-Test/Idle.
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input bit stop_in_update = 1'b0);
    data_out = '0;
    go_idle();
    clock_mode(1'b1);
    clock_mode(1'b0);
    clock_mode(1'b0);
    for (int i = 0; i < length; i++)
      clock_bit(i == length - 1, data_in[i], data_out[i]);
    clock_mode(1'b1);
    if (!stop_in_update)
      clock_mode(1'b0);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      clock_mode(1'b0);
  endtask

endmodule
