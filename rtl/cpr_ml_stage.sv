// Decision-directed stage-2 phase over blocks of W cycles.
module cpr_ml_stage
  import cpr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,          // datapath reset
  input  logic                            format,         // 1 for 64-QAM
  input  logic                            in_accepted,
  input  logic                            in_marker,
  input  logic [14*ESTIMATOR_LANES-1:0]   in_symbols,     // lane symbols, Q above I
  input  logic [10*ESTIMATOR_LANES-1:0]   in_phase,       // stage-1 phase of each lane symbol
  output logic [9:0]                      block_phase     // stage-2 phase of the current block
);

  localparam int ROTATE_LATENCY = 1 + (8 + 1) / 2;
  localparam int VECTOR_LATENCY = 1 + 12;                 // one micro-rotation a stage
  localparam int SUM_STAGE = ROTATE_LATENCY + 3;          // decision, product and lane sum registers
  localparam int MARKER_DEPTH = SUM_STAGE + VECTOR_LATENCY;

  logic                      accepted_pipe [1:ROTATE_LATENCY];
  logic                      marker_pipe [1:MARKER_DEPTH];
  logic signed [14:0]        lane_product_i [0:ESTIMATOR_LANES-1];
  logic signed [14:0]        lane_product_q [0:ESTIMATOR_LANES-1];
  logic signed [19:0]        word_sum_i;
  logic signed [19:0]        word_sum_q;
  logic signed [19:0]        block_sum_i;
  logic signed [19:0]        block_sum_q;
  logic [15:0]               block_angle;

  // SIDE BAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= ROTATE_LATENCY; stage++)
        accepted_pipe[stage] <= 1'b0;
      for (int stage = 1; stage <= MARKER_DEPTH; stage++)
        marker_pipe[stage] <= 1'b0;
    end else begin
      accepted_pipe[1] <= in_accepted;
      for (int stage = 2; stage <= ROTATE_LATENCY; stage++)
        accepted_pipe[stage] <= accepted_pipe[stage-1];
      marker_pipe[1] <= in_marker;
      for (int stage = 2; stage <= MARKER_DEPTH; stage++)
        marker_pipe[stage] <= marker_pipe[stage-1];
    end
  end

  // LANES
  for (genvar lane = 0; lane < ESTIMATOR_LANES; lane++) begin : g_lane
    logic signed [6:0]  symbol_i;
    logic signed [6:0]  symbol_q;
    logic [9:0]         derotation;
    logic signed [11:0] rotated_i;
    logic signed [11:0] rotated_q;
    logic signed [3:0]  slice_i;
    logic signed [3:0]  slice_q;
    logic signed [11:0] held_i;
    logic signed [11:0] held_q;
    logic signed [3:0]  decision_i;
    logic signed [3:0]  decision_q;
    logic signed [14:0] product_ii;
    logic signed [14:0] product_qq;
    logic signed [14:0] product_qi;
    logic signed [14:0] product_iq;

    assign symbol_i = in_symbols[14*lane +: 7];
    assign symbol_q = in_symbols[14*lane+7 +: 7];
    assign derotation = -in_phase[10*lane +: 10];

    // Derotation by the stage-1 phase
    cpr_cordic_rotate #(
      .INPUT_WIDTH (7),
      .GUARD_BITS  (3),
      .ITERATIONS  (8)
    ) u_rotate (
      .clk   (clk),
      .in_i  (symbol_i),
      .in_q  (symbol_q),
      .phase (derotation),
      .out_i (rotated_i),
      .out_q (rotated_q)
    );

    // Decisions
    cpr_slicer u_slicer_i (
      .format   (format),
      .value    (rotated_i),
      .decision (slice_i)
    );

    cpr_slicer u_slicer_q (
      .format   (format),
      .value    (rotated_q),
      .decision (slice_q)
    );

    // A word that was not accepted gets zero decisions and so adds zero.
    always_ff @(posedge clk) begin
      held_i <= rotated_i;
      held_q <= rotated_q;
      decision_i <= accepted_pipe[ROTATE_LATENCY] ? slice_i : 4'sd0;
      decision_q <= accepted_pipe[ROTATE_LATENCY] ? slice_q : 4'sd0;
    end

    // Decision-conjugate product
    always_ff @(posedge clk) begin
      product_ii <= held_i * decision_i;
      product_qq <= held_q * decision_q;
      product_qi <= held_q * decision_i;
      product_iq <= held_i * decision_q;
    end

    always_ff @(posedge clk) begin
      lane_product_i[lane] <= product_ii + product_qq;
      lane_product_q[lane] <= product_qi - product_iq;
    end
  end

  // BLOCK SUM
  // No rotated symbol and decision give a product above 11816 in magnitude,
  // so a block of 32 lane symbols stays within 378112 and 20 bits, below the
  // 22 bits that the sum is specified with.
  always_comb begin
    word_sum_i = 20'sd0;
    word_sum_q = 20'sd0;
    for (int lane = 0; lane < ESTIMATOR_LANES; lane++) begin
      word_sum_i = word_sum_i + 20'(lane_product_i[lane]);
      word_sum_q = word_sum_q + 20'(lane_product_q[lane]);
    end
  end

  // The first word of a block restarts the sum, and at that moment the sum
  // register holds the whole previous block for the arctangent.
  always_ff @(posedge clk) begin
    if (marker_pipe[SUM_STAGE]) begin
      block_sum_i <= word_sum_i;
      block_sum_q <= word_sum_q;
    end else begin
      block_sum_i <= block_sum_i + word_sum_i;
      block_sum_q <= block_sum_q + word_sum_q;
    end
  end

  // ARCTANGENT
  cpr_cordic_vector #(
    .INPUT_WIDTH          (20),
    .ITERATIONS           (12),
    .ITERATIONS_PER_STAGE (1)
  ) u_vector (
    .clk   (clk),
    .in_i  (block_sum_i),
    .in_q  (block_sum_q),
    .angle (block_angle)
  );

  always_ff @(posedge clk) begin
    if (marker_pipe[MARKER_DEPTH])
      block_phase <= 10'((block_angle + 16'd32) >> 6);
  end

endmodule
