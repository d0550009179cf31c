// Weighted negative fourth power of one symbol with its frequency ramp removed.
module cpr_estimator_lane
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic signed [6:0]  in_i,
  input  logic signed [6:0]  in_q,
  input  logic [7:0]         in_ramp,  // ramp phase bits 7 to 0, five cycles after the symbol
  input  logic [2:0]         cfg_lane_exponent,
  output logic signed [15:0] out_i,    // at most LANE_SAMPLE_BOUND in magnitude
  output logic signed [15:0] out_q
);

  // SQUARE
  // The multiplier operands of the fourth power are formed here from the
  // symbol, so that no adder stands before a multiplier. With s = x^2,
  // s_q + s_i = i^2 - q^2 + 2iq and s_q - s_i = q^2 - i^2 + 2iq. |s| is at
  // most 8192, so all four operands fit 15 bits.
  logic signed [13:0] square_i;
  logic signed [13:0] square_q;
  logic signed [14:0] product_iq;
  logic signed [14:0] s_i;
  logic signed [14:0] s_q_negative;
  logic signed [14:0] s_sum;
  logic signed [14:0] s_difference;

  assign square_i = in_i * in_i;
  assign square_q = in_q * in_q;
  assign product_iq = 15'(in_i * in_q) <<< 1;

  always_ff @(posedge clk) begin
    s_i <= 15'(square_i) - 15'(square_q);
    s_q_negative <= -product_iq;
    s_sum <= 15'(square_i) - 15'(square_q) + product_iq;
    s_difference <= 15'(square_q) - 15'(square_i) + product_iq;
  end

  // NEGATIVE FOURTH POWER
  logic signed [15:0] f_i;
  logic signed [15:0] f_q;

  cpr_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .SHIFT(12), .PRODUCT_WIDTH(16)) u_fourth_i (
    .clk    (clk),
    .a      (s_sum),
    .b      (s_difference),
    .product(f_i)
  );

  cpr_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .SHIFT(11), .PRODUCT_WIDTH(16)) u_fourth_q (
    .clk    (clk),
    .a      (s_i),
    .b      (s_q_negative),
    .product(f_q)
  );

  // WEIGHT
  logic [8:0] weight;
  logic [8:0] weight_delayed;

  cpr_amplitude_weight #(.EXPONENT_WIDTH(3), .MAX_EXPONENT(4)) u_weight (
    .clk     (clk),
    .in_i    (in_i),
    .in_q    (in_q),
    .exponent(cfg_lane_exponent),
    .weight  (weight)
  );

  always_ff @(posedge clk) begin
    weight_delayed <= weight;
  end

  // WEIGHTED FOURTH POWER
  logic signed [15:0] weighted_i;
  logic signed [15:0] weighted_q;

  cpr_multiplier #(.A_WIDTH(16), .B_WIDTH(10), .SHIFT(8), .PRODUCT_WIDTH(16)) u_weighted_i (
    .clk    (clk),
    .a      (f_i),
    .b      ({1'b0, weight_delayed}),
    .product(weighted_i)
  );

  cpr_multiplier #(.A_WIDTH(16), .B_WIDTH(10), .SHIFT(8), .PRODUCT_WIDTH(16)) u_weighted_q (
    .clk    (clk),
    .a      (f_q),
    .b      ({1'b0, weight_delayed}),
    .product(weighted_q)
  );

  // RAMP REMOVAL
  // Every intermediate value stays within LANE_SAMPLE_BOUND, so the rotation
  // runs at 16 bits instead of 18.
  cpr_cordic_rotate #(.INPUT_WIDTH(16), .GUARD_BITS(0), .ITERATIONS(8), .ITERATIONS_PER_STAGE(2), .WIDTH(16)) u_rotate (
    .clk  (clk),
    .in_i (weighted_i),
    .in_q (weighted_q),
    .phase(-{in_ramp, 2'b00}),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
