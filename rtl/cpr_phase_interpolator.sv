// Stage-1 phase of every symbol position between the residuals of two cycles.
module cpr_phase_interpolator (
  input  logic        clk,
  input  logic [9:0]  in_unwrapped,  // unwrapped residual of the word
  input  logic [9:0]  in_next,       // unwrapped residual after the following word
  input  logic [39:0] in_ramp,       // ramp phase of position p in bits 10p+9..10p
  output logic [39:0] out_phase
);

  // SLOPE
  // A word that was not accepted leaves the unwrap reference as it was, so
  // the slope after the last accepted word is zero without a check here.
  logic [9:0] difference;

  assign difference = in_next - in_unwrapped;

  // PHASE
  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [9:0] offset;

    assign offset = 10'((12'(signed'(difference)) * 12'(position)) >>> 2);

    always_ff @(posedge clk) begin
      out_phase[10*position +: 10] <= in_ramp[10*position +: 10] + in_unwrapped + offset;
    end
  end

endmodule
