// Ports of the partition and its instance, for the partition's testbenches.

  // PORTS
  logic clk;
  logic rst_n;
  logic [55:0] in_data;
  logic in_valid;
  logic [63:0] out_data;
  logic out_valid;
  logic [17:0] freq_i;
  logic [17:0] freq_q;
  logic freq_valid;
  logic [15:0] ramp_phase;
  logic [15:0] ramp_step;
  logic cfg_format;
  logic [3:0] cfg_freq_exponent;
  logic [2:0] cfg_lane_exponent;
  logic [71:0] cfg_taps;
  logic [5:0] cfg_block_cycles;
  logic bist_run;
  logic bist_done;
  logic [1:0] bist_fail;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cpr_tributary dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .freq_i(freq_i),
    .freq_q(freq_q),
    .freq_valid(freq_valid),
    .ramp_phase(ramp_phase),
    .ramp_step(ramp_step),
    .cfg_format(cfg_format),
    .cfg_freq_exponent(cfg_freq_exponent),
    .cfg_lane_exponent(cfg_lane_exponent),
    .cfg_taps(cfg_taps),
    .cfg_block_cycles(cfg_block_cycles),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
