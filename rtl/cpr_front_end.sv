// Boundary registers, resets, ramp alignment and block markers of a partition.
module cpr_front_end
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [55:0] in_data,
  input  logic        in_valid,
  input  logic        bist_run,
  input  logic [15:0] ramp_phase,
  input  logic [15:0] ramp_step,
  input  logic        cfg_format,
  input  logic [3:0]  cfg_freq_exponent,
  input  logic [2:0]  cfg_lane_exponent,
  input  logic [71:0] cfg_taps,
  input  logic [5:0]  cfg_block_cycles,
  output logic        core_rst_n,         // registered rst_n
  output logic        memory_bist_run,    // registered bist_run
  output logic        datapath_rst_n,
  output logic [27:0] pair_symbols,       // symbols 1 and 0 of the word that meets its ramp
  output logic        aligned_accepted,
  output logic [55:0] word_symbols,
  output logic        word_accepted,
  output logic        word_marker,        // first cycle of an ML block
  output logic [25:0] word_ramp,          // ramp word, see below
  output logic        format,
  output logic [3:0]  freq_exponent,
  output logic [2:0]  lane_exponent,
  output logic [71:0] taps,
  output logic [4:0]  block_end           // W - 1
);

  logic [15:0] ramp_value;
  logic [15:0] ramp_increment;
  logic [5:0]  block_cycles;
  logic        block_started;
  logic [4:0]  block_position;
  logic        block_first;
  logic [55:0] boundary_symbols;
  logic        boundary_accepted;
  logic [55:0] aligned_symbols;
  logic        aligned_marker;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    memory_bist_run <= bist_run;
    boundary_symbols <= in_data;
    ramp_value <= ramp_phase;
    ramp_increment <= ramp_step;
    format <= cfg_format;
    freq_exponent <= cfg_freq_exponent;
    lane_exponent <= cfg_lane_exponent;
    taps <= cfg_taps;
  end

  // W is taken only during a core reset, so the latency stays fixed between resets.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      block_cycles <= cfg_block_cycles;
  end

  always_comb begin
    if (block_cycles == 6'd0)
      block_end = 5'd0;
    else if (block_cycles > 6'(BLOCK_CYCLES_MAX))
      block_end = 5'(BLOCK_CYCLES_MAX - 1);
    else
      block_end = 5'(block_cycles - 6'd1);
  end

  // RESETS
  // The scan test controls the datapath reset from the port directly.
  assign datapath_rst_n = test_mode ? rst_n : core_rst_n && !memory_bist_run;

  // Clearing the valid register with the datapath reset accepts a word only
  // when rst_n was high and bist_run low in the cycle before it.
  always_ff @(posedge clk) begin
    if (!datapath_rst_n)
      boundary_accepted <= 1'b0;
    else
      boundary_accepted <= in_valid;
  end

  // BLOCK MARKERS
  assign block_first = (block_started || boundary_accepted) && block_position == 5'd0;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      block_started <= 1'b0;
      block_position <= 5'd0;
    end else if (block_started || boundary_accepted) begin
      block_started <= 1'b1;
      if (block_position == block_end)
        block_position <= 5'd0;
      else
        block_position <= block_position + 5'd1;
    end
  end

  // RAMP ALIGNMENT
  // The ramp of a word arrives BROADCAST_LATENCY cycles after the word and
  // is registered once more, so the word waits one cycle to meet it.
  always_ff @(posedge clk) begin
    aligned_symbols <= boundary_symbols;
  end

  assign pair_symbols = aligned_symbols[27:0];

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      aligned_accepted <= 1'b0;
      aligned_marker <= 1'b0;
    end else begin
      aligned_accepted <= boundary_accepted;
      aligned_marker <= block_first;
    end
  end

  // RAMP WORD
  // Position p takes bits 15 to 6 of ramp + p * step. The word carries bits
  // 15 to 6 of ramp and step, and for p = 1 to 3 the carry that bits 5 to 0
  // of ramp + p * step send into bit 6, in 26 bits instead of 40:
  // [9:0] ramp, [19:10] step, [21:20] carry 1, [23:22] carry 2, [25:24] carry 3.
  logic [7:0] carry_sum [1:3];

  always_comb begin
    for (int position = 1; position < 4; position++)
      carry_sum[position] = 8'(ramp_value[5:0]) + 8'(position) * 8'(ramp_increment[5:0]);
  end

  // ESTIMATOR WORD
  always_ff @(posedge clk) begin
    word_symbols <= aligned_symbols;
    word_ramp[19:0] <= {ramp_increment[15:6], ramp_value[15:6]};
    for (int position = 1; position < 4; position++)
      word_ramp[18+2*position +: 2] <= carry_sum[position][7:6];
  end

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      word_accepted <= 1'b0;
      word_marker <= 1'b0;
    end else begin
      word_accepted <= aligned_accepted;
      word_marker <= aligned_marker;
    end
  end

endmodule
