// Glitch-free switch between the divided clock and the core clock.
module cpr_clock_switch (
  input  logic clk,
  input  logic divided_clk,
  input  logic select_clk,     // 1 selects clk, synchronized to clk
  output logic switched_clk
);

  logic divided_enable;
  logic direct_enable;
  logic divided_gated;
  logic direct_gated;

  // BRANCH ENABLES
  // Both enables move on the falling edge of clk. The direct branch waits one
  // edge for the divided gate to close, which it does only after a divided
  // pulse ends. The divided branch needs no wait, because the direct gate
  // closes while clk is low and the divided clock rises only with clk.
  always_ff @(negedge clk) begin
    divided_enable <= !select_clk;
    direct_enable <= select_clk && !divided_enable;
  end

  // BRANCH GATES
  // Scan enable stays off these gates, because opening both would merge the
  // two clocks at the OR.
  cpr_clock_gate u_divided_gate (
    .clk         (divided_clk),
    .enable      (divided_enable),
    .test_enable (1'b0),
    .gated_clk   (divided_gated)
  );

  cpr_clock_gate u_direct_gate (
    .clk         (clk),
    .enable      (direct_enable),
    .test_enable (1'b0),
    .gated_clk   (direct_gated)
  );

  // OUTPUT
  OR2x2_ASAP7_75t_R u_clock_or (
    .A (divided_gated),
    .B (direct_gated),
    .Y (switched_clk)
  );

endmodule
