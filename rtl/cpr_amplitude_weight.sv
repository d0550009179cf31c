// Amplitude weight of a symbol from the weight table.
module cpr_amplitude_weight
  import cpr_pkg::*;
#(
  parameter int EXPONENT_WIDTH = 3,
  parameter int MAX_EXPONENT = 4
) (
  input  logic                      clk,
  input  logic signed [6:0]         in_i,
  input  logic signed [6:0]         in_q,
  input  logic [EXPONENT_WIDTH-1:0] exponent,
  output logic [8:0]                weight
);

  // INDEX
  logic [7:0] energy;  // squared magnitude over 64
  logic [4:0] index;

  assign energy = 8'((14'(in_i * in_i) + 14'(in_q * in_q)) >> 6);

  always_ff @(posedge clk) begin
    if (energy[7:5] != 3'd0) begin
      index <= 5'd31;
    end else begin
      index <= energy[4:0];
    end
  end

  // TABLE
  // The rows in use are copied into an array, so the lookup maps to a
  // multiplexer on row and index and not to a shifter over the flat table.
  localparam int ROW_WIDTH = $clog2(MAX_EXPONENT + 1);

  logic [ROW_WIDTH-1:0] row;
  logic [8:0] weight_table [0:MAX_EXPONENT][0:31];

  always_comb begin
    if (exponent > EXPONENT_WIDTH'(MAX_EXPONENT)) begin
      row = ROW_WIDTH'(MAX_EXPONENT);
    end else begin
      row = ROW_WIDTH'(exponent);
    end
  end

  always_comb begin
    for (int e = 0; e <= MAX_EXPONENT; e++)
      for (int i = 0; i < 32; i++)
        weight_table[e][i] = amplitude_weight(4'(e), 5'(i));
  end

  always_ff @(posedge clk) begin
    weight <= weight_table[row][index];
  end

endmodule
