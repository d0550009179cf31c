// Frequency products of the four partitions, summed over a 256-word window and averaged.
module cpr_frequency_combiner (
  input  logic              clk,
  input  logic              rst_n,            // top datapath reset
  input  logic              freq_valid,       // from u_tributary0
  input  logic [3:0][17:0]  freq_i,           // one product per partition
  input  logic [3:0][17:0]  freq_q,
  input  logic [3:0]        average_exponent,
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
  logic               window_updated;
  logic signed [43:0] scaled_i;
  logic signed [43:0] scaled_q;
  logic signed [43:0] average_i;
  logic signed [43:0] average_q;
  logic signed [44:0] difference_i;
  logic signed [44:0] difference_q;
  logic signed [43:0] correction_i;
  logic signed [43:0] correction_q;
  logic [CORDIC_LATENCY+1:0] started;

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

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_updated <= 1'b0;
    else
      window_updated <= delayed_valid[READ_LATENCY-2];
  end

  // AVERAGE
  // The first window sum after a reset is taken whole, so the step has full
  // precision from the start. This update is a loop of one cycle.
  assign scaled_i = {window_i, 16'd0};
  assign scaled_q = {window_q, 16'd0};
  assign difference_i = 45'(scaled_i) - 45'(average_i);
  assign difference_q = 45'(scaled_q) - 45'(average_q);
  assign correction_i = 44'(difference_i >>> average_exponent);
  assign correction_q = 44'(difference_q >>> average_exponent);

  always_ff @(posedge clk) begin
    if (window_updated) begin
      if (started[1]) begin
        average_i <= average_i + correction_i;
        average_q <= average_q + correction_q;
      end else begin
        average_i <= scaled_i;
        average_q <= scaled_q;
      end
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
