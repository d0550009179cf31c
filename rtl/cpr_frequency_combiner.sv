// Frequency products of the four partitions, summed over a 256-word window and averaged.
module cpr_frequency_combiner (
  input  logic              clk,
  input  logic              rst_n,            // top datapath reset
  input  logic              freq_valid,       // from u_tributary0
  input  logic [3:0][17:0]  freq_i,           // one product per partition
  input  logic [3:0][17:0]  freq_q,
  input  logic [3:0]        average_exponent, // registered here
  output logic [1:0]        write_enable,     // one per window memory
  output logic [6:0]        write_address,
  output logic [63:0]       write_data,
  output logic [1:0]        read_enable,
  output logic [6:0]        read_address,
  input  logic [1:0][63:0]  read_data,
  output logic [15:0]       step,
  output logic              step_valid
);

  localparam int READ_LATENCY = 3;
  localparam int CORDIC_ITERATIONS = 14;
  localparam int CORDIC_ITERATIONS_PER_STAGE = 1;
  localparam int CORDIC_LATENCY = 1 + (CORDIC_ITERATIONS + CORDIC_ITERATIONS_PER_STAGE - 1) / CORDIC_ITERATIONS_PER_STAGE;

  logic signed [17:0] product_i [4];
  logic signed [17:0] product_q [4];
  logic               product_valid;
  logic signed [18:0] lower_i;
  logic signed [18:0] lower_q;
  logic signed [18:0] upper_i;
  logic signed [18:0] upper_q;
  logic               pair_valid;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic               sum_valid;
  logic [7:0]         window_pointer;   // entry of the next write
  logic [7:0]         next_pointer;
  logic               window_full;
  logic signed [19:0] delayed_i [READ_LATENCY-1];
  logic signed [19:0] delayed_q [READ_LATENCY-1];
  logic               delayed_memory [READ_LATENCY-1];
  logic               delayed_full [READ_LATENCY-1];
  logic               delayed_valid [READ_LATENCY-1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        oldest;           // 40 of 64 bits in use
  logic [15:0]        angle;            // low two bits dropped by the step
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] oldest_i;
  logic signed [19:0] oldest_q;
  logic signed [19:0] removed_i;
  logic signed [19:0] removed_q;
  logic signed [20:0] change_i;
  logic signed [20:0] change_q;
  logic signed [27:0] window_i;
  logic signed [27:0] window_q;
  logic               window_update;
  logic signed [43:0] scaled_i;
  logic signed [43:0] scaled_q;
  logic signed [43:0] average_i;
  logic signed [43:0] average_q;
  logic [15:0]        shift_select;     // one-hot average exponent, zero to hold
  logic [15:0]        dropped_mask;     // average bits that the shift drops
  logic [15:0]        exponent_select;
  logic [15:0]        exponent_mask;
  logic signed [43:0] shifted_scaled_i;
  logic signed [43:0] shifted_scaled_q;
  logic signed [43:0] shifted_average_i;
  logic signed [43:0] shifted_average_q;
  logic               exact_i;
  logic               exact_q;
  logic [43:0]        partial_sum_i;
  logic [43:0]        partial_sum_q;
  logic [42:0]        carries_i;
  logic [42:0]        carries_q;
  logic [43:0]        partial_carry_i;
  logic [43:0]        partial_carry_q;
  logic [CORDIC_LATENCY+1:0] started;

  function automatic logic [43:0] shift_right(input logic [43:0] value, input logic [15:0] select);
    shift_right = '0;
    for (int amount = 0; amount < 16; amount++)
      if (select[amount])
        shift_right = shift_right | 44'($signed(value) >>> amount);
  endfunction

  function automatic logic [43:0] majority(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // PARTITION SUMS
  // The products come from all four partitions, up to 400 um away, so they
  // are registered in the strip before any addition.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_i[p] <= freq_i[p];
      product_q[p] <= freq_q[p];
    end
  end

  always_ff @(posedge clk) begin
    lower_i <= product_i[0] + product_i[1];
    lower_q <= product_q[0] + product_q[1];
    upper_i <= product_i[2] + product_i[3];
    upper_q <= product_q[2] + product_q[3];
  end

  always_ff @(posedge clk) begin
    sum_i <= lower_i + upper_i;
    sum_q <= lower_q + upper_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= freq_valid;
      pair_valid <= product_valid;
      sum_valid <= pair_valid;
    end
  end

  // WINDOW MEMORIES
  // Entry k of the window lives in memory k[0] at address k[7:1]. The entry
  // that the next word will overwrite is read one cycle before that word is
  // written, so the read always goes to the memory that is not written.
  assign next_pointer = window_pointer + {7'd0, sum_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pointer <= '0;
      window_full <= 1'b0;
    end else begin
      window_pointer <= next_pointer;
      if (sum_valid && window_pointer == 8'd255)
        window_full <= 1'b1;
    end
  end

  assign write_enable = {sum_valid && window_pointer[0], sum_valid && !window_pointer[0]};
  assign write_address = window_pointer[7:1];
  assign write_data = {24'd0, sum_q, sum_i};
  assign read_enable = {next_pointer[0], !next_pointer[0]};
  assign read_address = next_pointer[7:1];

  // READ ALIGNMENT
  always_ff @(posedge clk) begin
    delayed_i[0] <= sum_i;
    delayed_q[0] <= sum_q;
    delayed_memory[0] <= window_pointer[0];
    delayed_full[0] <= window_full;
    for (int stage = 1; stage < READ_LATENCY - 1; stage++) begin
      delayed_i[stage] <= delayed_i[stage-1];
      delayed_q[stage] <= delayed_q[stage-1];
      delayed_memory[stage] <= delayed_memory[stage-1];
      delayed_full[stage] <= delayed_full[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LATENCY - 1; stage++)
        delayed_valid[stage] <= 1'b0;
    end else begin
      delayed_valid[0] <= sum_valid;
      for (int stage = 1; stage < READ_LATENCY - 1; stage++)
        delayed_valid[stage] <= delayed_valid[stage-1];
    end
  end

  assign oldest = read_data[delayed_memory[READ_LATENCY-2]];
  assign oldest_i = oldest[19:0];
  assign oldest_q = oldest[39:20];

  // WINDOW SUM
  // Nothing is subtracted until 256 words have been written, because the
  // memories hold no window data before that.
  assign removed_i = delayed_full[READ_LATENCY-2] ? oldest_i : '0;
  assign removed_q = delayed_full[READ_LATENCY-2] ? oldest_q : '0;
  assign change_i = 21'(delayed_i[READ_LATENCY-2]) - 21'(removed_i);
  assign change_q = 21'(delayed_q[READ_LATENCY-2]) - 21'(removed_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
    end else if (delayed_valid[READ_LATENCY-2]) begin
      window_i <= window_i + 28'(change_i);
      window_q <= window_q + 28'(change_q);
    end
  end

  // EXPONENT STAGE
  // The exponent takes its one clk register stage here, decoded, with the
  // window update and the first average folded in, so that the averaging
  // loop holds no decoder and no enable. A zero select holds the average,
  // and the select of a zero shift with an empty mask loads the window sum.
  assign window_update = rst_n && delayed_valid[READ_LATENCY-2];
  assign exponent_select = 16'd1 << average_exponent;
  assign exponent_mask = ~(16'hffff << average_exponent);

  always_ff @(posedge clk) begin
    if (!window_update) begin
      shift_select <= '0;
      dropped_mask <= '0;
    end else if (!started[0]) begin
      shift_select <= 16'd1;
      dropped_mask <= '0;
    end else begin
      shift_select <= exponent_select;
      dropped_mask <= exponent_mask;
    end
  end

  // AVERAGE
  // The first window sum after a reset is taken whole, so the step has full
  // precision from the start. This update is a loop of one cycle.
  // average + ((scaled - average) >>> exponent) is formed as
  // average - (average >>> exponent) + (scaled >>> exponent), less one where
  // the shift drops a set bit of the average (scaled has none below bit 16).
  // That is the same value modulo 2**44 with a single carry chain in the
  // loop: the three terms pass a carry-save stage, and the rounding bit
  // enters in the free low bit of its carry word.
  assign scaled_i = {window_i, 16'd0};
  assign scaled_q = {window_q, 16'd0};
  assign shifted_scaled_i = shift_right(scaled_i, shift_select);
  assign shifted_scaled_q = shift_right(scaled_q, shift_select);
  assign shifted_average_i = shift_right(average_i, shift_select);
  assign shifted_average_q = shift_right(average_q, shift_select);
  assign exact_i = (average_i[15:0] & dropped_mask) == '0;
  assign exact_q = (average_q[15:0] & dropped_mask) == '0;
  assign partial_sum_i = average_i ^ ~shifted_average_i ^ shifted_scaled_i;
  assign partial_sum_q = average_q ^ ~shifted_average_q ^ shifted_scaled_q;
  assign carries_i = 43'(majority(average_i, ~shifted_average_i, shifted_scaled_i));
  assign carries_q = 43'(majority(average_q, ~shifted_average_q, shifted_scaled_q));
  assign partial_carry_i = {carries_i, exact_i};
  assign partial_carry_q = {carries_q, exact_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_i <= '0;
      average_q <= '0;
    end else begin
      average_i <= partial_sum_i + partial_carry_i;
      average_q <= partial_sum_q + partial_carry_q;
    end
  end

  // ARCTANGENT
  cpr_cordic_vector #(
    .INPUT_WIDTH          (28),
    .ITERATIONS           (CORDIC_ITERATIONS),
    .ITERATIONS_PER_STAGE (CORDIC_ITERATIONS_PER_STAGE)
  ) u_cordic (
    .clk   (clk),
    .in_i  (average_i[43:16]),
    .in_q  (average_q[43:16]),
    .angle (angle)
  );

  // Started goes high with the first window sum and follows it through the
  // average and the arctangent.
  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= '0;
    else
      started <= {started[CORDIC_LATENCY:0], started[0] || delayed_valid[READ_LATENCY-2]};
  end

  assign step = {{2{angle[15]}}, angle[15:2]};
  assign step_valid = started[CORDIC_LATENCY+1];

endmodule
