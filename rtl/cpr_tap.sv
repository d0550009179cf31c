// IEEE 1149.1 test access port with BIST and test-mode instructions.
module cpr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_request,   // high for one TCK period from the falling edge in Update-DR
  input  logic [11:0] bist_status     // clk domain: fail[9:0], done, busy
);

  // STATES
  // Test-Logic-Reset is the all-zero state, so a two-state simulator that
  // starts every flop at zero starts the TAP in reset even when trst_n is
  // low from time zero and gives no falling edge.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] EXIT2_DR = 4'hF;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam logic [3:0] TEST_MODE = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C9B0001;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0101;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction_shift_next;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic [11:0] status_synchronized;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // TCK may be stopped at power-up, so trst_n clears the controller asynchronously.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_comb begin
    instruction_shift_next = instruction_shift;
    if (state == CAPTURE_IR)
      instruction_shift_next = INSTRUCTION_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift_next = {tdi, instruction_shift[3:1]};
  end

  always_ff @(posedge tck) begin
    instruction_shift <= instruction_shift_next;
  end

  // The instruction takes the shifted value on the falling edge of tck in
  // Update-IR, as IEEE 1149.1 sets, so it is in force while tck is stopped
  // low after that edge. It loads IDCODE while the TAP stays in
  // Test-Logic-Reset, and not only as it enters, for the same two-state
  // start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // DATA REGISTERS
  cpr_synchronizer #(
    .WIDTH (12)
  ) u_status_synchronizer (
    .clk      (tck),
    .data_in  (bist_status),
    .data_out (status_synchronized)
  );

  // One shift register serves every data register, with its input at the
  // selected register's most significant bit.
  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift_next = IDCODE_VALUE;
        BIST_STATUS: data_shift_next = {20'd0, status_synchronized};
        TEST_MODE:   data_shift_next = {31'd0, test_mode};
        default:     data_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      data_shift_next = {tdi, data_shift[31:1]};
        BIST_STATUS: data_shift_next[11:0] = {tdi, data_shift[11:1]};
        default:     data_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    data_shift <= data_shift_next;
  end

  // UPDATE
  // The data registers with a parallel output take the shifted value on the
  // falling edge of tck in Update-DR, as IEEE 1149.1 sets. Test-Logic-Reset
  // clears the test-mode register at its first falling edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      test_mode <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      test_mode <= 1'b0;
    else if (state == UPDATE_DR && instruction == TEST_MODE)
      test_mode <= data_shift[0];
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_request <= 1'b0;
    else
      bist_request <= state == UPDATE_DR && instruction == BIST_CONTROL && data_shift[0];
  end

  // TEST DATA OUT
  // This embedded TAP changes tdo on the rising edge of tck, so its port
  // budget is a whole-cycle path. At the edge that enters or stays in a
  // Shift state, tdo takes bit 0 of the register as that edge leaves it,
  // which the host samples at the next rising edge. At the edge that leaves
  // the Shift state it returns to 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state_next == SHIFT_IR)
      tdo <= instruction_shift_next[0];
    else if (state_next == SHIFT_DR)
      tdo <= data_shift_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
