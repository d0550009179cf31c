// Symmetric 33-tap Wiener FIR with paired taps over the cycle sums of the lane samples.
module cpr_wiener_fir
  import cpr_pkg::*;
#(
  parameter int LANES = ESTIMATOR_LANES,
  parameter int SAMPLE_WIDTH = 16,
  parameter int OUTPUT_WIDTH = 17
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [SAMPLE_WIDTH*LANES-1:0] in_i,      // lane k in bits SAMPLE_WIDTH * k upward
  input  logic [SAMPLE_WIDTH*LANES-1:0] in_q,
  input  logic [71:0]                   cfg_taps,  // c_k in bits 8k+7..8k
  output logic signed [OUTPUT_WIDTH-1:0] out_i,
  output logic signed [OUTPUT_WIDTH-1:0] out_q
);

  localparam int CENTER = (FIR_TAPS - 1) / 2;

  // The widths follow from the largest cycle sum, LANES * LANE_SAMPLE_BOUND,
  // which is below the 20 bits that the filter is specified with. Every sum
  // below is exact at these widths, so the output is the same.
  localparam int SUM_BOUND = LANES * LANE_SAMPLE_BOUND;
  localparam int SUM_WIDTH = $clog2(SUM_BOUND + 1) + 1;
  localparam int GROUP_WIDTH = $clog2(4 * SUM_BOUND + 1) + 1;
  localparam int ROW_WIDTH = GROUP_WIDTH + 1;
  localparam int TOTAL_WIDTH = $clog2(255 * FIR_TAPS * SUM_BOUND + 1) + 1;
  localparam int PART_COEFFICIENTS = 2;
  localparam int PARTS = (FIR_COEFFICIENTS + PART_COEFFICIENTS - 1) / PART_COEFFICIENTS;

  // A row enters its sum unsigned with the sign bit inverted, which saves
  // the sign extension. The offset takes 2^(ROW_WIDTH-1) back for each of the
  // five rows of every coefficient in a part, 341 = 1 + 4 + 16 + 64 + 256.
  function automatic logic [TOTAL_WIDTH-1:0] part_offset(input int index);
    int coefficients;
    coefficients = FIR_COEFFICIENTS - index * PART_COEFFICIENTS;
    if (coefficients > PART_COEFFICIENTS)
      coefficients = PART_COEFFICIENTS;
    return TOTAL_WIDTH'(-(coefficients * 341 * (1 << (ROW_WIDTH - 1))));
  endfunction

  // FRESH ENTRIES
  // The window is not reset. An entry written before the last reset reads as
  // zero instead, and for an accepted word only the older half of the window
  // can still hold one.
  logic [FIR_TAPS-1:1] fresh;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= '0;
    else
      fresh <= {fresh[FIR_TAPS-2:1], 1'b1};
  end

  // BOOTH DIGITS
  // Each coefficient is recoded into five radix-4 digits of -2 to 2, so a
  // product adds five rows instead of eight. The digits are registered to
  // keep the recoding out of the product sums, which delays a new set of
  // taps by one cycle.
  logic [4:0] digit_one [0:FIR_COEFFICIENTS-1];
  logic [4:0] digit_two [0:FIR_COEFFICIENTS-1];
  logic [4:0] digit_negative [0:FIR_COEFFICIENTS-1];

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIR_COEFFICIENTS; k++) begin
      logic [10:0] extended;
      extended = {2'b00, cfg_taps[8*k +: 8], 1'b0};
      for (int digit = 0; digit < 5; digit++) begin
        logic [2:0] triple;
        triple = extended[2*digit +: 3];
        digit_one[k][digit] <= triple[1] ^ triple[0];
        digit_two[k][digit] <= (triple == 3'b011) || (triple == 3'b100);
        digit_negative[k][digit] <= triple[2] && !(triple[1] && triple[0]);
      end
    end
  end

  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [SAMPLE_WIDTH*LANES-1:0] lane_sample;

    assign lane_sample = (component == 0) ? in_i : in_q;

    // CYCLE SUM
    logic signed [SUM_WIDTH-1:0] cycle_sum;

    always_comb begin
      cycle_sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        cycle_sum = cycle_sum + SUM_WIDTH'(signed'(lane_sample[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH]));
      end
      if (!in_valid) begin
        cycle_sum = '0;
      end
    end

    // WINDOW
    // Sample m is the sum of m cycles ago, so sample 0 is the incoming sum.
    logic signed [SUM_WIDTH-1:0] window [1:FIR_TAPS-1];
    logic signed [SUM_WIDTH-1:0] sample [0:FIR_TAPS-1];

    always_ff @(posedge clk) begin
      window[1] <= cycle_sum;
      for (int entry = 2; entry < FIR_TAPS; entry++) begin
        window[entry] <= window[entry-1];
      end
    end

    always_comb begin
      sample[0] = cycle_sum;
      for (int entry = 1; entry < FIR_TAPS; entry++) begin
        sample[entry] = (entry <= CENTER || fresh[entry]) ? window[entry] : '0;
      end
    end

    // TAP GROUPS
    // Group k holds the four samples at distance 2k - 1 and 2k from the
    // center, which share c_k. It is formed as the incoming sum reaches the
    // window, so the center has moved on to window entry CENTER + 1 when the
    // group is used.
    logic signed [GROUP_WIDTH-1:0] group [1:FIR_COEFFICIENTS-1];
    logic signed [GROUP_WIDTH-1:0] tap_input [0:FIR_COEFFICIENTS-1];

    always_comb begin
      tap_input[0] = GROUP_WIDTH'(window[CENTER+1]);
      for (int k = 1; k < FIR_COEFFICIENTS; k++)
        tap_input[k] = group[k];
    end

    always_ff @(posedge clk) begin
      for (int k = 1; k < FIR_COEFFICIENTS; k++) begin
        group[k] <= (GROUP_WIDTH'(sample[CENTER-2*k+1]) + GROUP_WIDTH'(sample[CENTER-2*k])) + (GROUP_WIDTH'(sample[CENTER+2*k-1]) + GROUP_WIDTH'(sample[CENTER+2*k]));
      end
    end

    // PRODUCTS
    // The rows of two coefficients at a time make one partial sum, and the
    // five partial sums are added in the next stage, so that no stage adds
    // more than ten rows. A negative row is inverted and its one added
    // separately.
    logic signed [TOTAL_WIDTH-1:0] part_sum [0:PARTS-1];
    logic signed [TOTAL_WIDTH-1:0] part [0:PARTS-1];

    always_comb begin
      for (int index = 0; index < PARTS; index++)
        part_sum[index] = part_offset(index);
      for (int k = 0; k < FIR_COEFFICIENTS; k++) begin
        for (int digit = 0; digit < 5; digit++) begin
          logic [ROW_WIDTH-1:0] row;
          row = digit_two[k][digit] ? ROW_WIDTH'(tap_input[k]) <<< 1 : digit_one[k][digit] ? ROW_WIDTH'(tap_input[k]) : '0;
          row = row ^ {~digit_negative[k][digit], {(ROW_WIDTH-1){digit_negative[k][digit]}}};
          part_sum[k / PART_COEFFICIENTS] = part_sum[k / PART_COEFFICIENTS] + (TOTAL_WIDTH'(row) <<< (2 * digit)) + (TOTAL_WIDTH'(digit_negative[k][digit]) <<< (2 * digit));
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < PARTS; index++)
        part[index] <= part_sum[index];
    end

    // SUM
    logic signed [TOTAL_WIDTH-1:0] total;
    logic signed [OUTPUT_WIDTH-1:0] filtered;

    always_comb begin
      total = '0;
      for (int index = 0; index < PARTS; index++)
        total = total + part[index];
    end

    always_ff @(posedge clk) begin
      filtered <= OUTPUT_WIDTH'(total >>> 12);
    end

    if (component == 0) begin : g_in_phase
      assign out_i = filtered;
    end else begin : g_quadrature
      assign out_q = filtered;
    end
  end

endmodule
