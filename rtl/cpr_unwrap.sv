// Quadrant unwrap of the stage-1 residual.
module cpr_unwrap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_residual,
  output logic [9:0] out_unwrapped,  // the word one cycle behind out_next
  output logic [9:0] out_next
);

  // REFERENCE
  // This is the only loop in the partition. It must close in one cycle, so
  // nothing else sits between the reference and its own input.
  logic [9:0] reference;
  logic [7:0] difference;

  assign difference = in_residual - reference[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (in_valid) begin
      reference <= reference + 10'(signed'(difference));
    end
  end

  always_ff @(posedge clk) begin
    out_unwrapped <= reference;
  end

  assign out_next = reference;

endmodule
