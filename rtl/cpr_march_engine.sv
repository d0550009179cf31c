// March C- engine for one register-file macro behind its wrapper.
module cpr_march_engine #(
  parameter int ADDRESS_WIDTH = 6,
  parameter int READ_LATENCY = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_run,
  input  logic [63:0]              read_data,     // wrapper read register
  output logic                     write_enable,
  output logic                     read_enable,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic                     write_value,   // solid background bit
  output logic                     bist_done,
  output logic                     bist_fail
);

  // MARCH C- ELEMENTS
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic                     bist_run_previous;
  logic                     start;
  logic                     running;
  logic [2:0]               element;
  logic [ADDRESS_WIDTH-1:0] word;
  logic                     second_operation;
  logic                     single_operation;
  logic                     descending;
  logic                     last_word;
  logic                     final_operation;
  logic                     expected_value;
  logic [READ_LATENCY-1:0]  check_valid;
  logic [READ_LATENCY-1:0]  check_expected;
  logic [READ_LATENCY-1:0]  check_last;
  logic                     mismatch;

  // START
  // The previous level follows bist_run through reset as well, so a level that
  // is still high when the core reset ends is not taken as a rising edge.
  always_ff @(posedge clk) begin
    bist_run_previous <= bist_run;
  end

  assign start = bist_run && !bist_run_previous;

  // OPERATION DECODE
  assign single_operation = (element == UP_W0) || (element == UP_R0);
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign last_word = &word;
  assign final_operation = (element == UP_R0) && last_word;

  assign write_enable = running && ((element == UP_W0) || second_operation);
  assign read_enable = running && (element != UP_W0) && !second_operation;
  assign address = word ^ {ADDRESS_WIDTH{descending}};
  assign write_value = (element == UP_R0_W1) || (element == DOWN_R0_W1);
  assign expected_value = (element == UP_R1_W0) || (element == DOWN_R1_W0);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (final_operation)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= UP_W0;
      word <= '0;
      second_operation <= 1'b0;
    end else if (running) begin
      if (!single_operation && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        word <= word + 1'b1;
        if (last_word)
          element <= element + 1'b1;
      end
    end
  end

  // READ CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_last <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-2:0], read_enable};
      check_last <= {check_last[READ_LATENCY-2:0], running && final_operation};
    end
  end

  always_ff @(posedge clk) begin
    check_expected <= {check_expected[READ_LATENCY-2:0], expected_value};
  end

  assign mismatch = read_data != {64{check_expected[READ_LATENCY-1]}};

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (check_last[READ_LATENCY-1])
        bist_done <= 1'b1;
      if (check_valid[READ_LATENCY-1] && mismatch)
        bist_fail <= 1'b1;
    end
  end

endmodule
