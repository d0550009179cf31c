// Weighted fourth power of the phase increment from symbol 0 to symbol 1.
module cpr_frequency_lane
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [27:0] in_symbols,         // symbols 1 and 0 of the word, Q above I
  input  logic [3:0]  cfg_freq_exponent,
  output logic [17:0] freq_i,
  output logic [17:0] freq_q,
  output logic        freq_valid
);

  // The word arrives two cycles after the port, so the output register is
  // the last of FREQ_LATENCY - 2 stages.
  localparam int OUTPUT_STAGE = FREQ_LATENCY - 2;

  // VALID
  logic [OUTPUT_STAGE-1:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[OUTPUT_STAGE-2:1], in_valid};
    end
  end

  // CONJUGATE PRODUCT
  logic signed [6:0]  x0_i;
  logic signed [6:0]  x0_q;
  logic signed [6:0]  x1_i;
  logic signed [6:0]  x1_q;
  logic signed [14:0] d_i;
  logic signed [14:0] d_q;
  logic signed [14:0] d_sum;
  logic signed [14:0] d_difference;

  assign x0_i = in_symbols[6:0];
  assign x0_q = in_symbols[13:7];
  assign x1_i = in_symbols[20:14];
  assign x1_q = in_symbols[27:21];

  // The sum and difference of d_i and d_q are formed from the symbols in the
  // same stage, so that no adder stands before the square's multiplier.
  // |d| = |x1| |x0| is at most 2 * 64^2 = 8192, so d_i + d_q and d_i - d_q
  // stay within 8192 * sqrt(2) and fit 15 bits.
  always_ff @(posedge clk) begin
    d_i <= 15'(x1_i * x0_i) + 15'(x1_q * x0_q);
    d_q <= 15'(x1_q * x0_i) - 15'(x1_i * x0_q);
    d_sum <= 15'(x1_i * x0_i) + 15'(x1_q * x0_q) + 15'(x1_q * x0_i) - 15'(x1_i * x0_q);
    d_difference <= 15'(x1_i * x0_i) + 15'(x1_q * x0_q) - 15'(x1_q * x0_i) + 15'(x1_i * x0_q);
  end

  // SQUARE
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;

  cpr_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .SHIFT(12), .ROUNDING(2048), .PRODUCT_WIDTH(16)) u_square_i (
    .clk    (clk),
    .a      (d_sum),
    .b      (d_difference),
    .product(s_i)
  );

  cpr_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .SHIFT(11), .ROUNDING(1024), .PRODUCT_WIDTH(16)) u_square_q (
    .clk    (clk),
    .a      (d_i),
    .b      (d_q),
    .product(s_q)
  );

  // FOURTH POWER
  // |s| is at most 16384 after rounding, so s_i + s_q and s_i - s_q fit 16 bits.
  logic signed [17:0] f_i;
  logic signed [17:0] f_q;

  cpr_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SHIFT(12), .ROUNDING(2048), .PRODUCT_WIDTH(18)) u_fourth_i (
    .clk    (clk),
    .a      (s_i + s_q),
    .b      (s_i - s_q),
    .product(f_i)
  );

  cpr_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SHIFT(11), .ROUNDING(1024), .PRODUCT_WIDTH(18)) u_fourth_q (
    .clk    (clk),
    .a      (s_i),
    .b      (s_q),
    .product(f_q)
  );

  // WEIGHT
  logic [8:0]  weight0;
  logic [8:0]  weight1;
  logic [8:0]  weight_product;
  logic [8:0]  weight;

  cpr_amplitude_weight #(.EXPONENT_WIDTH(4), .MAX_EXPONENT(8)) u_weight0 (
    .clk     (clk),
    .in_i    (x0_i),
    .in_q    (x0_q),
    .exponent(cfg_freq_exponent),
    .weight  (weight0)
  );

  cpr_amplitude_weight #(.EXPONENT_WIDTH(4), .MAX_EXPONENT(8)) u_weight1 (
    .clk     (clk),
    .in_i    (x1_i),
    .in_q    (x1_q),
    .exponent(cfg_freq_exponent),
    .weight  (weight1)
  );

  cpr_multiplier #(.A_WIDTH(10), .B_WIDTH(10), .SHIFT(8), .PRODUCT_WIDTH(9)) u_weight_product (
    .clk    (clk),
    .a      ({1'b0, weight1}),
    .b      ({1'b0, weight0}),
    .product(weight_product)
  );

  always_ff @(posedge clk) begin
    weight <= weight_product;
  end

  // WEIGHTED PRODUCT
  logic signed [17:0] weighted_i;
  logic signed [17:0] weighted_q;

  cpr_multiplier #(.A_WIDTH(18), .B_WIDTH(10), .SHIFT(8), .ROUNDING(128), .PRODUCT_WIDTH(18)) u_weighted_i (
    .clk    (clk),
    .a      (f_i),
    .b      ({1'b0, weight}),
    .product(weighted_i)
  );

  cpr_multiplier #(.A_WIDTH(18), .B_WIDTH(10), .SHIFT(8), .ROUNDING(128), .PRODUCT_WIDTH(18)) u_weighted_q (
    .clk    (clk),
    .a      (f_q),
    .b      ({1'b0, weight}),
    .product(weighted_q)
  );

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq_valid <= 1'b0;
      freq_i <= '0;
      freq_q <= '0;
    end else if (valid[OUTPUT_STAGE-1]) begin
      freq_valid <= 1'b1;
      freq_i <= weighted_i;
      freq_q <= weighted_q;
    end else begin
      freq_valid <= 1'b0;
      freq_i <= '0;
      freq_q <= '0;
    end
  end

endmodule
