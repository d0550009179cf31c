// Register clock, the core clock divided by two or passed through in test mode.
module cpr_clock_divider (
  input  logic clk,
  input  logic hold,        // both block resets asserted
  input  logic test_mode,   // synchronized to clk
  output logic reg_clk
);

  logic divider_next;
  logic divided_clk;

  // DIVIDER
  // The flop holds the inverted phase, so that its QN output is the divided
  // clock and a held divider parks reg_clk low.
  assign divider_next = hold || divided_clk;

  DFFHQNx1_ASAP7_75t_R u_divider_flop (
    .CLK (clk),
    .D   (divider_next),
    .QN  (divided_clk)
  );

  // TEST-MODE BYPASS
  cpr_clock_switch u_clock_switch (
    .clk          (clk),
    .divided_clk  (divided_clk),
    .select_clk   (test_mode),
    .switched_clk (reg_clk)
  );

endmodule
