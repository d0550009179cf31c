// Shared constants of the carrier-phase recovery block.
package cpr_pkg;

  // SIZE
  localparam int ESTIMATOR_LANES = 1;
  localparam int BLOCK_CYCLES_MAX = 32 / ESTIMATOR_LANES;

  // LATENCY
  // The pipelines meet BROADCAST_LATENCY, LOOP_LATENCY and OUTPUT_LATENCY_BASE
  // by their stage counts, and only the benches and the model read them.
  /* verilator lint_off UNUSEDPARAM */
  localparam int BROADCAST_LATENCY = 1;
  localparam int FREQ_LATENCY = 10;
  localparam int LOOP_LATENCY = 32;
  localparam int STAGE1_DELAY = 43;
  localparam int ML_LATENCY = 20;
  localparam int OUTPUT_LATENCY_BASE = 77;
  /* verilator lint_on UNUSEDPARAM */

  // BOUNDS
  // No 7-bit symbol, weight or ramp gives a lane sample above this magnitude,
  // the fourth power of 64 * sqrt(2) over 4096 times the CORDIC gain.
  localparam int LANE_SAMPLE_BOUND = 26980;

  // The tables are flat vectors with their first entry in the top bits,
  // because Icarus reads no array parameters. The functions below index them.

  // LANE positions, three entries for each lane count from 1 to 3
  localparam logic [17:0] LANE_POSITION = {{2'd0, 2'd0, 2'd0}, {2'd0, 2'd2, 2'd0}, {2'd0, 2'd1, 2'd2}};

  // CORDIC micro-rotation angles, 65536 units for 2 pi
  localparam logic [16*14-1:0] CORDIC_ANGLE = {16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1};

  // WIENER FIR across cycles
  localparam int FIR_TAPS = 33;
  localparam int FIR_COEFFICIENTS = 9;

  // SLICER thresholds, 8 K times 10, 20, 30 (64-QAM) and 22 (16-QAM)
  localparam int SLICE_THRESHOLD_1 = 132;
  localparam int SLICE_THRESHOLD_2 = 263;
  localparam int SLICE_THRESHOLD_3 = 395;
  localparam int SLICE_THRESHOLD_16QAM = 290;

  // AMPLITUDE weights, round(256 * ((index + 0.5) / 32) ^ (exponent / 2)), half to even
  localparam logic [9*32*9-1:0] AMPLITUDE_WEIGHT = {
    {9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256, 9'd256},
    {9'd32, 9'd55, 9'd72, 9'd85, 9'd96, 9'd106, 9'd115, 9'd124, 9'd132, 9'd139, 9'd147, 9'd153, 9'd160, 9'd166, 9'd172, 9'd178, 9'd184, 9'd189, 9'd195, 9'd200, 9'd205, 9'd210, 9'd215, 9'd219, 9'd224, 9'd229, 9'd233, 9'd237, 9'd242, 9'd246, 9'd250, 9'd254},
    {9'd4, 9'd12, 9'd20, 9'd28, 9'd36, 9'd44, 9'd52, 9'd60, 9'd68, 9'd76, 9'd84, 9'd92, 9'd100, 9'd108, 9'd116, 9'd124, 9'd132, 9'd140, 9'd148, 9'd156, 9'd164, 9'd172, 9'd180, 9'd188, 9'd196, 9'd204, 9'd212, 9'd220, 9'd228, 9'd236, 9'd244, 9'd252},
    {9'd0, 9'd3, 9'd6, 9'd9, 9'd14, 9'd18, 9'd23, 9'd29, 9'd35, 9'd41, 9'd48, 9'd55, 9'd62, 9'd70, 9'd78, 9'd86, 9'd95, 9'd104, 9'd113, 9'd122, 9'd131, 9'd141, 9'd151, 9'd161, 9'd172, 9'd182, 9'd193, 9'd204, 9'd215, 9'd227, 9'd238, 9'd250},
    {9'd0, 9'd1, 9'd2, 9'd3, 9'd5, 9'd8, 9'd11, 9'd14, 9'd18, 9'd23, 9'd28, 9'd33, 9'd39, 9'd46, 9'd53, 9'd60, 9'd68, 9'd77, 9'd86, 9'd95, 9'd105, 9'd116, 9'd127, 9'd138, 9'd150, 9'd163, 9'd176, 9'd189, 9'd203, 9'd218, 9'd233, 9'd248},
    {9'd0, 9'd0, 9'd0, 9'd1, 9'd2, 9'd3, 9'd5, 9'd7, 9'd9, 9'd12, 9'd16, 9'd20, 9'd24, 9'd30, 9'd35, 9'd42, 9'd49, 9'd57, 9'd65, 9'd74, 9'd84, 9'd95, 9'd106, 9'd118, 9'd131, 9'd145, 9'd160, 9'd175, 9'd192, 9'd209, 9'd227, 9'd246},
    {9'd0, 9'd0, 9'd0, 9'd0, 9'd1, 9'd1, 9'd2, 9'd3, 9'd5, 9'd7, 9'd9, 9'd12, 9'd15, 9'd19, 9'd24, 9'd29, 9'd35, 9'd42, 9'd49, 9'd58, 9'd67, 9'd78, 9'd89, 9'd101, 9'd115, 9'd130, 9'd145, 9'd162, 9'd181, 9'd201, 9'd222, 9'd244},
    {9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd1, 9'd1, 9'd2, 9'd2, 9'd4, 9'd5, 9'd7, 9'd10, 9'd12, 9'd16, 9'd20, 9'd25, 9'd31, 9'd38, 9'd45, 9'd54, 9'd64, 9'd75, 9'd87, 9'd101, 9'd116, 9'd132, 9'd151, 9'd171, 9'd193, 9'd216, 9'd242},
    {9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd1, 9'd1, 9'd2, 9'd3, 9'd4, 9'd6, 9'd8, 9'd11, 9'd14, 9'd18, 9'd23, 9'd29, 9'd35, 9'd43, 9'd52, 9'd63, 9'd74, 9'd88, 9'd103, 9'd120, 9'd140, 9'd161, 9'd185, 9'd211, 9'd240}
  };

  // TABLE ACCESS
  function automatic int lane_position(input int lanes, input int lane);
    return int'(LANE_POSITION[2*(11 - 3*lanes - lane) +: 2]);
  endfunction

  function automatic logic [15:0] cordic_angle(input int iteration);
    return CORDIC_ANGLE[16*(13 - iteration) +: 16];
  endfunction

  function automatic logic [8:0] amplitude_weight(input logic [3:0] exponent, input logic [4:0] index);
    return AMPLITUDE_WEIGHT[9*(287 - 32*int'(exponent) - int'(index)) +: 9];
  endfunction

endpackage
