// CORDIC arctangent of a vector in 16-bit angle units.
module cpr_cordic_vector
  import cpr_pkg::*;
#(
  parameter int INPUT_WIDTH = 18,
  parameter int ITERATIONS = 12,
  parameter int ITERATIONS_PER_STAGE = 2
) (
  input  logic                          clk,
  input  logic signed [INPUT_WIDTH-1:0] in_i,
  input  logic signed [INPUT_WIDTH-1:0] in_q,
  output logic        [15:0]            angle
);

  localparam int WIDTH = INPUT_WIDTH + 2;
  localparam int STAGES = (ITERATIONS + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;

  // The angle is the sum of plus or minus every micro-rotation angle. The
  // pipeline carries the directions and adds the angles once at the end.
  function automatic logic [15:0] angle_total();
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < ITERATIONS; i++)
      total = total + cordic_angle(i);
    return total;
  endfunction

  localparam logic [15:0] ANGLE_TOTAL = angle_total();

  logic signed [WIDTH-1:0] stage_i [0:STAGES-1];
  logic signed [WIDTH-1:0] stage_q [0:STAGES-1];
  logic [ITERATIONS:0]     stage_turn [0:STAGES-1];  // half turn on top

  // HALF-TURN STEP
  logic signed [WIDTH-1:0] extended_i;
  logic signed [WIDTH-1:0] extended_q;

  assign extended_i = WIDTH'(in_i);
  assign extended_q = WIDTH'(in_q);

  always_ff @(posedge clk) begin
    if (in_i < 0) begin
      stage_i[0] <= -extended_i;
      stage_q[0] <= -extended_q;
    end else begin
      stage_i[0] <= extended_i;
      stage_q[0] <= extended_q;
    end
    stage_turn[0] <= {in_i < 0, {ITERATIONS{1'b0}}};
  end

  // MICRO-ROTATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * ITERATIONS_PER_STAGE;
    localparam int LAST = (FIRST + ITERATIONS_PER_STAGE < ITERATIONS) ? FIRST + ITERATIONS_PER_STAGE : ITERATIONS;

    logic signed [WIDTH-1:0] rotated_i;
    logic signed [WIDTH-1:0] rotated_q;
    logic signed [WIDTH-1:0] previous_i;
    logic [ITERATIONS:0]     turn;

    always_comb begin
      rotated_i = stage_i[stage];
      rotated_q = stage_q[stage];
      turn = stage_turn[stage];
      for (int i = FIRST; i < LAST; i++) begin
        previous_i = rotated_i;
        turn[i] = rotated_q < 0;
        if (turn[i]) begin
          rotated_i = rotated_i - (rotated_q >>> i);
          rotated_q = rotated_q + (previous_i >>> i);
        end else begin
          rotated_i = rotated_i + (rotated_q >>> i);
          rotated_q = rotated_q - (previous_i >>> i);
        end
      end
    end

    if (stage < STAGES - 1) begin : g_vector
      always_ff @(posedge clk) begin
        stage_i[stage+1] <= rotated_i;
        stage_q[stage+1] <= rotated_q;
        stage_turn[stage+1] <= turn;
      end
    end else begin : g_angle
      logic [15:0] total;

      always_comb begin
        total = {turn[ITERATIONS], 15'd0} + ANGLE_TOTAL;
        for (int i = 0; i < ITERATIONS; i++) begin
          total = total - ((cordic_angle(i) << 1) & {16{turn[i]}});
        end
      end

      always_ff @(posedge clk) begin
        angle <= total;
      end
    end
  end

endmodule
