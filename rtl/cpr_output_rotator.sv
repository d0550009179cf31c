// Final rotation of every symbol by its stage-1 and stage-2 phases.
module cpr_output_rotator (
  input  logic        clk,
  input  logic        rst_n,          // datapath reset
  input  logic        in_accepted,
  input  logic [55:0] in_symbols,
  input  logic [39:0] in_phase,       // stage-1 phase of position p in bits 10p+9 to 10p
  input  logic [9:0]  block_phase,    // stage-2 phase
  output logic [63:0] out_data,
  output logic        out_valid
);

  localparam int ROTATE_LATENCY = 1 + (8 + 1) / 2;

  logic        accepted_pipe [1:ROTATE_LATENCY];
  logic [63:0] corrected;

  // SIDE BAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= ROTATE_LATENCY; stage++)
        accepted_pipe[stage] <= 1'b0;
    end else begin
      accepted_pipe[1] <= in_accepted;
      for (int stage = 2; stage <= ROTATE_LATENCY; stage++)
        accepted_pipe[stage] <= accepted_pipe[stage-1];
    end
  end

  // POSITIONS
  for (genvar position = 0; position < 4; position++) begin : g_position
    logic signed [6:0]  symbol_i;
    logic signed [6:0]  symbol_q;
    logic [9:0]         derotation;
    logic signed [11:0] rotated_i;
    logic signed [11:0] rotated_q;
    logic signed [10:0] rounded_i;
    logic signed [10:0] rounded_q;
    logic signed [7:0]  clamped_i;
    logic signed [7:0]  clamped_q;

    assign symbol_i = in_symbols[14*position +: 7];
    assign symbol_q = in_symbols[14*position+7 +: 7];
    assign derotation = -(in_phase[10*position +: 10] + block_phase);

    cpr_cordic_rotate #(
      .INPUT_WIDTH (7),
      .GUARD_BITS  (3),
      .ITERATIONS  (8)
    ) u_rotate (
      .clk   (clk),
      .in_i  (symbol_i),
      .in_q  (symbol_q),
      .phase (derotation),
      .out_i (rotated_i),
      .out_q (rotated_q)
    );

    // Round and saturate
    assign rounded_i = 11'((13'(rotated_i) + 13'sd2) >>> 2);
    assign rounded_q = 11'((13'(rotated_q) + 13'sd2) >>> 2);

    always_comb begin
      if (rounded_i > 11'sd127)
        clamped_i = 8'sd127;
      else if (rounded_i < -11'sd127)
        clamped_i = -8'sd127;
      else
        clamped_i = rounded_i[7:0];
    end

    always_comb begin
      if (rounded_q > 11'sd127)
        clamped_q = 8'sd127;
      else if (rounded_q < -11'sd127)
        clamped_q = -8'sd127;
      else
        clamped_q = rounded_q[7:0];
    end

    assign corrected[16*position +: 16] = {clamped_q, clamped_i};
  end

  // OUTPUT REGISTERS
  // out_data is cleared with out_valid, because it must read zero whenever
  // out_valid is low, also in the cycle after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else begin
      out_valid <= accepted_pipe[ROTATE_LATENCY];
      out_data <= accepted_pipe[ROTATE_LATENCY] ? corrected : 64'd0;
    end
  end

endmodule
