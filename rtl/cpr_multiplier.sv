// Signed multiplier over two pipeline stages with a rounded or floor shift of the product.
module cpr_multiplier #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 13,
  parameter int SHIFT = 0,
  parameter int ROUNDING = 0,  // added before the shift
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH - SHIFT
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic signed [B_WIDTH-1:0]       b,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int DROPPED = (SHIFT < LOW_WIDTH) ? SHIFT : LOW_WIDTH;
  localparam int LOW_SUM_WIDTH = ((A_WIDTH + LOW_WIDTH + 1 > SHIFT) ? A_WIDTH + LOW_WIDTH + 1 : SHIFT) + 1;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1 - DROPPED;

  // PARTIAL PRODUCTS
  // The low partial product takes the rounding constant and loses its bits
  // below the shift before it is registered. Those bits are under every bit
  // of the high partial product, so they cannot carry into the result.
  logic signed [LOW_SUM_WIDTH-1:0]         low_sum;
  logic signed [LOW_SUM_WIDTH-DROPPED-1:0] partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]    partial_high;

  assign low_sum = LOW_SUM_WIDTH'(a * signed'({1'b0, b[LOW_WIDTH-1:0]})) + LOW_SUM_WIDTH'(ROUNDING);

  always_ff @(posedge clk) begin
    partial_low <= (LOW_SUM_WIDTH-DROPPED)'(low_sum >>> DROPPED);
    partial_high <= a * signed'(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // SUM
  logic signed [SUM_WIDTH-1:0] sum;

  assign sum = (SUM_WIDTH'(partial_high) <<< (LOW_WIDTH - DROPPED)) + SUM_WIDTH'(partial_low);

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(sum >>> (SHIFT - DROPPED));
  end

endmodule
