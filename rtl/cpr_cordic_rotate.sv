// CORDIC rotation of a vector by a 10-bit phase.
module cpr_cordic_rotate
  import cpr_pkg::*;
#(
  parameter int INPUT_WIDTH = 7,
  parameter int GUARD_BITS = 3,
  parameter int ITERATIONS = 8,
  parameter int ITERATIONS_PER_STAGE = 2,
  parameter int WIDTH = INPUT_WIDTH + GUARD_BITS + 2  // narrower only where the input bound allows it
) (
  input  logic                          clk,
  input  logic signed [INPUT_WIDTH-1:0] in_i,
  input  logic signed [INPUT_WIDTH-1:0] in_q,
  input  logic        [9:0]             phase,
  output logic signed [WIDTH-1:0]       out_i,
  output logic signed [WIDTH-1:0]       out_q
);

  localparam int STAGES = (ITERATIONS + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;

  // DIRECTIONS
  // The direction of every micro-rotation follows from phase[7:0] alone, so
  // it is read from a table of the 256 angles and carried down the pipeline.
  function automatic logic [ITERATIONS-1:0] directions(input int angle);
    int residual;
    logic [ITERATIONS-1:0] turn;
    residual = angle * 64;
    for (int i = 0; i < ITERATIONS; i++) begin
      turn[i] = residual >= 0;
      residual = turn[i] ? residual - int'(cordic_angle(i)) : residual + int'(cordic_angle(i));
    end
    return turn;
  endfunction

  logic [ITERATIONS-1:0] direction_table [0:255];

  always_comb begin
    for (int angle = 0; angle < 256; angle++)
      direction_table[angle] = directions(angle);
  end

  logic signed [WIDTH-1:0] stage_i [0:STAGES];
  logic signed [WIDTH-1:0] stage_q [0:STAGES];
  logic [ITERATIONS-1:0]   stage_turn [0:STAGES-1];

  // QUADRANT STEP
  logic signed [WIDTH-1:0] shifted_i;
  logic signed [WIDTH-1:0] shifted_q;

  assign shifted_i = WIDTH'(in_i) <<< GUARD_BITS;
  assign shifted_q = WIDTH'(in_q) <<< GUARD_BITS;

  always_ff @(posedge clk) begin
    case (phase[9:8])
      2'd0: begin
        stage_i[0] <= shifted_i;
        stage_q[0] <= shifted_q;
      end
      2'd1: begin
        stage_i[0] <= -shifted_q;
        stage_q[0] <= shifted_i;
      end
      2'd2: begin
        stage_i[0] <= -shifted_i;
        stage_q[0] <= -shifted_q;
      end
      default: begin
        stage_i[0] <= shifted_q;
        stage_q[0] <= -shifted_i;
      end
    endcase
    stage_turn[0] <= direction_table[phase[7:0]];
  end

  // MICRO-ROTATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * ITERATIONS_PER_STAGE;
    localparam int LAST = (FIRST + ITERATIONS_PER_STAGE < ITERATIONS) ? FIRST + ITERATIONS_PER_STAGE : ITERATIONS;

    logic signed [WIDTH-1:0] rotated_i;
    logic signed [WIDTH-1:0] rotated_q;
    logic signed [WIDTH-1:0] previous_i;

    always_comb begin
      rotated_i = stage_i[stage];
      rotated_q = stage_q[stage];
      for (int i = FIRST; i < LAST; i++) begin
        previous_i = rotated_i;
        if (stage_turn[stage][i]) begin
          rotated_i = rotated_i - (rotated_q >>> i);
          rotated_q = rotated_q + (previous_i >>> i);
        end else begin
          rotated_i = rotated_i + (rotated_q >>> i);
          rotated_q = rotated_q - (previous_i >>> i);
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_i[stage+1] <= rotated_i;
      stage_q[stage+1] <= rotated_q;
    end

    if (stage < STAGES - 1) begin : g_turn
      always_ff @(posedge clk) begin
        stage_turn[stage+1] <= stage_turn[stage];
      end
    end
  end

  assign out_i = stage_i[STAGES];
  assign out_q = stage_q[STAGES];

endmodule
