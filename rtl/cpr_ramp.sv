// Phase step in force and the ramp, broadcast to the partitions.
module cpr_ramp (
  input  logic        clk,
  input  logic        rst_n,        // top datapath reset
  input  logic        in_valid,
  input  logic        hold,
  input  logic [15:0] step,
  input  logic        step_valid,
  output logic [15:0] ramp_phase,   // ramp value of the previous cycle's word
  output logic [15:0] ramp_step     // step in force in the previous cycle
);

  logic accepted;

  // STEP IN FORCE
  // The step stays at its reset value of zero until the first word has passed
  // the loop, and hold freezes it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ramp_step <= '0;
    else if (step_valid && !hold)
      ramp_step <= step;
  end

  // ACCEPTANCE
  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted <= 1'b0;
    else
      accepted <= in_valid;
  end

  // RAMP
  // The broadcast register is the accumulator itself, one cycle behind the
  // word, so it adds the step of the previous cycle's word.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ramp_phase <= '0;
    else if (accepted)
      ramp_phase <= ramp_phase + {ramp_step[13:0], 2'b00};
  end

endmodule
