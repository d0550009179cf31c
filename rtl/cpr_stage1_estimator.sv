// Stage-1 phase estimator over the estimator lanes of a word.
module cpr_stage1_estimator
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [14*ESTIMATOR_LANES-1:0] in_symbols,         // lane symbols, Q above I
  input  logic [25:0]                   in_ramp,            // ramp word from the front end
  input  logic [2:0]                    cfg_lane_exponent,
  input  logic [71:0]                   cfg_taps,
  output logic                          out_valid,
  output logic [39:0]                   out_phase           // position p in bits 10p+9 to 10p
);

  localparam int LANES = ESTIMATOR_LANES;
  localparam int RAMP_STAGE = 5;                                      // lane rotation input
  localparam int SAMPLE_STAGE = 10;                                   // estimator lane
  localparam int FILTER_STAGE = SAMPLE_STAGE + FIR_TAPS / 2 + 3;      // look-ahead, groups, nibbles, sum
  localparam int RESIDUAL_STAGE = FILTER_STAGE + 14;                  // arctangent, rounding
  localparam int UNWRAP_STAGE = RESIDUAL_STAGE + 2;                   // reference, next word
  localparam int STAGE1_LATENCY = UNWRAP_STAGE + 1;                   // interpolation

  // The filter output is at most 255 * FIR_TAPS * LANES * LANE_SAMPLE_BOUND
  // over 4096 in magnitude, 17 bits at one lane and 19 at three.
  localparam int FILTER_BOUND = 255 * FIR_TAPS * LANES * LANE_SAMPLE_BOUND / 4096 + 1;
  localparam int FILTER_WIDTH = $clog2(FILTER_BOUND + 1) + 1;

  // Ramp phase of a position from the ramp word.
  function automatic logic [9:0] position_ramp(input logic [25:0] ramp, input int position);
    logic [9:0] carry;
    carry = (position == 0) ? 10'd0 : 10'(ramp[18+2*position +: 2]);
    return ramp[9:0] + 10'(position) * ramp[19:10] + carry;
  endfunction

  // VALID
  logic [STAGE1_LATENCY-1:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGE1_LATENCY-2:1], in_valid};
      out_valid <= valid[STAGE1_LATENCY-1];
    end
  end

  // RAMP
  // The ramp word travels with the word and opens into the four position
  // phases in the last stage before the interpolation.
  logic [25:0] ramp [1:UNWRAP_STAGE-1];
  logic [39:0] position_phase;

  always_ff @(posedge clk) begin
    ramp[1] <= in_ramp;
    for (int stage = 2; stage < UNWRAP_STAGE; stage++) begin
      ramp[stage] <= ramp[stage-1];
    end
    for (int position = 0; position < 4; position++) begin
      position_phase[10*position +: 10] <= position_ramp(ramp[UNWRAP_STAGE-1], position);
    end
  end

  // LANES
  logic [16*LANES-1:0] sample_i;
  logic [16*LANES-1:0] sample_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int POSITION = lane_position(LANES, lane);

    logic [7:0] lane_ramp;

    assign lane_ramp = 8'(position_ramp(ramp[RAMP_STAGE], POSITION));

    cpr_estimator_lane u_lane (
      .clk              (clk),
      .in_i             (in_symbols[14*lane +: 7]),
      .in_q             (in_symbols[14*lane+7 +: 7]),
      .in_ramp          (lane_ramp),
      .cfg_lane_exponent(cfg_lane_exponent),
      .out_i            (sample_i[16*lane +: 16]),
      .out_q            (sample_q[16*lane +: 16])
    );
  end

  // FILTER
  logic signed [FILTER_WIDTH-1:0] filtered_i;
  logic signed [FILTER_WIDTH-1:0] filtered_q;

  cpr_wiener_fir #(.LANES(LANES), .SAMPLE_WIDTH(16), .OUTPUT_WIDTH(FILTER_WIDTH)) u_fir (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_valid(valid[SAMPLE_STAGE]),
    .in_i    (sample_i),
    .in_q    (sample_q),
    .cfg_taps(cfg_taps),
    .out_i   (filtered_i),
    .out_q   (filtered_q)
  );

  // RESIDUAL
  logic [15:0] angle;
  logic [7:0]  residual;

  cpr_cordic_vector #(.INPUT_WIDTH(FILTER_WIDTH), .ITERATIONS(12), .ITERATIONS_PER_STAGE(1)) u_vector (
    .clk  (clk),
    .in_i (filtered_i),
    .in_q (filtered_q),
    .angle(angle)
  );

  always_ff @(posedge clk) begin
    residual <= 8'((angle + 16'd8) >> 8);
  end

  // UNWRAP
  logic [9:0] unwrapped;
  logic [9:0] next_unwrapped;

  cpr_unwrap u_unwrap (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (valid[RESIDUAL_STAGE]),
    .in_residual  (residual),
    .out_unwrapped(unwrapped),
    .out_next     (next_unwrapped)
  );

  // STAGE-1 PHASE
  cpr_phase_interpolator u_interpolator (
    .clk         (clk),
    .in_unwrapped(unwrapped),
    .in_next     (next_unwrapped),
    .in_ramp     (position_phase),
    .out_phase   (out_phase)
  );

endmodule
