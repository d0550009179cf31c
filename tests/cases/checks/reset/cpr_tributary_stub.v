// Idle stand-in for the partition, for a fast top reset simulation.
module cpr_tributary (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [55:0] in_data,
  input  wire        in_valid,
  output wire [63:0] out_data,
  output wire        out_valid,
  output wire [17:0] freq_i,
  output wire [17:0] freq_q,
  output wire        freq_valid,
  input  wire [15:0] ramp_phase,
  input  wire [15:0] ramp_step,
  input  wire        cfg_format,
  input  wire [3:0]  cfg_freq_exponent,
  input  wire [2:0]  cfg_lane_exponent,
  input  wire [71:0] cfg_taps,
  input  wire [5:0]  cfg_block_cycles,
  input  wire        bist_run,
  output wire        bist_done,
  output wire [1:0]  bist_fail,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  assign out_data = '0;
  assign out_valid = 1'b0;
  assign freq_i = '0;
  assign freq_q = '0;
  assign freq_valid = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 2'b00;
  assign scan_out = '0;

endmodule
