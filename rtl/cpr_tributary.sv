// Carrier-phase recovery partition for one tributary.
module cpr_tributary
  import cpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [55:0]  in_data,
  input  logic         in_valid,
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic [17:0]  freq_i,
  output logic [17:0]  freq_q,
  output logic         freq_valid,
  input  logic [15:0]  ramp_phase,
  input  logic [15:0]  ramp_step,
  input  logic         cfg_format,
  input  logic [3:0]   cfg_freq_exponent,
  input  logic [2:0]   cfg_lane_exponent,
  input  logic [71:0]  cfg_taps,
  input  logic [5:0]   cfg_block_cycles,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [1:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         core_rst_n;
  logic         memory_bist_run;
  logic         datapath_rst_n;
  logic [27:0]  pair_symbols;
  logic         aligned_accepted;
  logic [55:0]  word_symbols;
  logic         word_accepted;
  logic         word_marker;
  logic [25:0]  word_ramp;
  logic [14*ESTIMATOR_LANES-1:0] word_lane_symbols;
  logic         format;
  logic [3:0]   freq_exponent;
  logic [2:0]   lane_exponent;
  logic [71:0]  taps;
  logic [4:0]   block_end;
  logic         stage1_valid;
  logic [39:0]  stage1_phase;
  logic         stage1_done;
  logic         stage1_fail;
  logic [57:0]  stage1_word;
  logic [14*ESTIMATOR_LANES-1:0] lane_symbols;
  logic [10*ESTIMATOR_LANES-1:0] lane_phase;
  logic [9:0]   block_phase;
  logic [5:0]   stage2_distance;
  logic         stage2_done;
  logic         stage2_fail;
  logic [56:0]  stage2_word;
  logic [39:0]  output_phase;

  // FRONT END
  cpr_front_end u_front_end (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .bist_run          (bist_run),
    .ramp_phase        (ramp_phase),
    .ramp_step         (ramp_step),
    .cfg_format        (cfg_format),
    .cfg_freq_exponent (cfg_freq_exponent),
    .cfg_lane_exponent (cfg_lane_exponent),
    .cfg_taps          (cfg_taps),
    .cfg_block_cycles  (cfg_block_cycles),
    .core_rst_n        (core_rst_n),
    .memory_bist_run   (memory_bist_run),
    .datapath_rst_n    (datapath_rst_n),
    .pair_symbols      (pair_symbols),
    .aligned_accepted  (aligned_accepted),
    .word_symbols      (word_symbols),
    .word_accepted     (word_accepted),
    .word_marker       (word_marker),
    .word_ramp         (word_ramp),
    .format            (format),
    .freq_exponent     (freq_exponent),
    .lane_exponent     (lane_exponent),
    .taps              (taps),
    .block_end         (block_end)
  );

  // FREQUENCY LANE
  cpr_frequency_lane u_frequency_lane (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .in_valid          (aligned_accepted),
    .in_symbols        (pair_symbols),
    .cfg_freq_exponent (freq_exponent),
    .freq_i            (freq_i),
    .freq_q            (freq_q),
    .freq_valid        (freq_valid)
  );

  // LANE POSITIONS
  for (genvar lane = 0; lane < ESTIMATOR_LANES; lane++) begin : g_lane
    localparam int POSITION = lane_position(ESTIMATOR_LANES, lane);

    assign word_lane_symbols[14*lane +: 14] = word_symbols[14*POSITION +: 14];
    assign lane_symbols[14*lane +: 14] = stage1_word[14*POSITION +: 14];
    assign lane_phase[10*lane +: 10] = stage1_phase[10*POSITION +: 10];
  end

  // STAGE 1
  cpr_stage1_estimator u_stage1_estimator (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .in_valid          (word_accepted),
    .in_symbols        (word_lane_symbols),
    .in_ramp           (word_ramp),
    .cfg_lane_exponent (lane_exponent),
    .cfg_taps          (taps),
    .out_valid         (stage1_valid),
    .out_phase         (stage1_phase)
  );

  // A word is written to u_stage1_delay as it enters the estimator and
  // leaves three cycles after its read, so STAGE1_DELAY must be the
  // estimator's latency less three.
  cpr_delay_line #(
    .WIDTH      (58),
    .FLAG_WIDTH (2)
  ) u_stage1_delay (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .bist_run   (memory_bist_run),
    .bist_done  (stage1_done),
    .bist_fail  (stage1_fail),
    .distance   (6'(STAGE1_DELAY)),
    .write_word ({word_marker, word_accepted, word_symbols}),
    .read_word  (stage1_word)
  );

  // ML STAGE
  // The estimator's valid equals the stored accepted bit here, so the ML
  // stage takes it with the phases and the stored bit goes on to stage 2.
  cpr_ml_stage u_ml_stage (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .format      (format),
    .in_accepted (stage1_valid),
    .in_marker   (stage1_word[57]),
    .in_symbols  (lane_symbols),
    .in_phase    (lane_phase),
    .block_phase (block_phase)
  );

  // STAGE 2
  assign stage2_distance = 6'(block_end) + 6'(ML_LATENCY);

  cpr_delay_line #(
    .WIDTH      (57),
    .FLAG_WIDTH (1)
  ) u_stage2_delay (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .bist_run   (memory_bist_run),
    .bist_done  (stage2_done),
    .bist_fail  (stage2_fail),
    .distance   (stage2_distance),
    .write_word (stage1_word[56:0]),
    .read_word  (stage2_word)
  );

  cpr_phase_buffer u_phase_buffer (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en),
    .distance    (stage2_distance),
    .write_phase (stage1_phase),
    .read_phase  (output_phase)
  );

  // OUTPUT ROTATOR
  cpr_output_rotator u_output_rotator (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .in_accepted (stage2_word[56]),
    .in_symbols  (stage2_word[55:0]),
    .in_phase    (output_phase),
    .block_phase (block_phase),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // BIST AND SCAN
  assign bist_done = stage1_done && stage2_done;
  assign bist_fail = {stage2_fail, stage1_fail};
  assign scan_out = 8'd0;

endmodule
