// Register clock, every other pulse of the core clock, or every pulse in test mode.
module cpr_clock_divider (
  input  logic clk,
  input  logic hold,        // both block resets asserted
  input  logic test_mode,   // synchronized to clk
  output logic reg_clk
);

  logic divider_next;
  logic pulse_cycle;
  logic pulse_next;

  // DIVIDER
  // The flop holds the inverted phase, so that its QN is high in the clk
  // cycles that carry a reg_clk pulse. A held divider parks it low.
  assign divider_next = hold || pulse_cycle;

  DFFHQNx1_ASAP7_75t_R u_divider_flop (
    .CLK (clk),
    .D   (divider_next),
    .QN  (pulse_cycle)
  );

  // GATE
  // The gate takes the flop's next state, so a pulse passes in the same cycle
  // in which QN is high. Test mode holds the gate open through its test pin.
  // scan_en stays off it, because an open gate outside test mode would run
  // the register file at the clk rate.
  assign pulse_next = !divider_next;

  cpr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pulse_next),
    .test_enable (test_mode),
    .gated_clk   (reg_clk)
  );

endmodule
