// Nearest QAM level of one rotated component.
module cpr_slicer
  import cpr_pkg::*;
(
  input  logic               format,      // 1 for 64-QAM
  input  logic signed [11:0] value,
  output logic signed [3:0]  decision
);

  localparam logic signed [11:0] LOW = 12'(SLICE_THRESHOLD_1);
  localparam logic signed [11:0] MIDDLE = 12'(SLICE_THRESHOLD_2);
  localparam logic signed [11:0] HIGH = 12'(SLICE_THRESHOLD_3);
  localparam logic signed [11:0] HALF = 12'(SLICE_THRESHOLD_16QAM);

  always_comb begin
    if (format) begin
      if (value < -HIGH)
        decision = -4'sd7;
      else if (value < -MIDDLE)
        decision = -4'sd5;
      else if (value < -LOW)
        decision = -4'sd3;
      else if (value < 12'sd0)
        decision = -4'sd1;
      else if (value < LOW)
        decision = 4'sd1;
      else if (value < MIDDLE)
        decision = 4'sd3;
      else if (value < HIGH)
        decision = 4'sd5;
      else
        decision = 4'sd7;
    end else begin
      if (value < -HALF)
        decision = -4'sd3;
      else if (value < 12'sd0)
        decision = -4'sd1;
      else if (value < HALF)
        decision = 4'sd1;
      else
        decision = 4'sd3;
    end
  end

endmodule
