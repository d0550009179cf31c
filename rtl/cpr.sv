// Carrier-phase recovery block for two subcarriers on two polarizations.
module cpr (
  input  logic         clk,
  input  logic         rst_n,

  // SYMBOLS
  input  logic [223:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid,

  // AXI4-LITE
  output logic         reg_clk_out,
  input  logic         reg_rst_n,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,         // chains 0 to 3 unread until stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic              tap_test_mode;
  logic              test_mode;
  logic              reg_clk;
  logic              divider_hold;
  logic              register_reset_n;
  logic              core_reset_n;
  logic              datapath_reset_n;

  logic              format;
  logic              hold;
  logic [3:0]        average_exponent;
  logic [3:0]        freq_exponent;
  logic [2:0]        lane_exponent;
  logic [5:0]        block_cycles;
  logic [71:0]       taps;
  logic              bist_start;
  logic              bist_start_previous;
  logic              register_bist_request;
  logic              tap_bist_request;

  logic              cfg_format;
  logic              cfg_hold;
  logic [3:0]        cfg_freq_exponent;
  logic [2:0]        cfg_lane_exponent;
  logic [5:0]        cfg_block_cycles;
  logic [71:0]       cfg_taps;

  logic              bist_run;
  logic              bist_busy;
  logic              bist_done;
  logic [9:0]        bist_fail;
  logic [3:0]        partition_done;
  logic [7:0]        partition_fail;
  logic [1:0]        window_done;
  logic [1:0]        window_fail;

  logic [3:0][17:0]  freq_i;
  logic [3:0][17:0]  freq_q;
  logic              freq_valid;
  logic [15:0]       step;
  logic              step_valid;
  logic [15:0]       ramp_phase;
  logic [15:0]       ramp_step;

  logic [1:0]        window_write_enable;
  logic [6:0]        window_write_address;
  logic [63:0]       window_write_data;
  logic [1:0]        window_read_enable;
  logic [6:0]        window_read_address;
  logic [1:0][63:0]  window_read_data;

  // CLOCKS
  // Test mode changes from TCK while clk runs, so it is synchronized before
  // it selects a clock or bypasses the reset synchronizers.
  cpr_synchronizer #(
    .WIDTH (1)
  ) u_test_mode_synchronizer (
    .clk      (clk),
    .data_in  (tap_test_mode),
    .data_out (test_mode)
  );

  cpr_clock_divider u_clock_divider (
    .clk       (clk),
    .hold      (divider_hold),
    .test_mode (test_mode),
    .reg_clk   (reg_clk)
  );

  assign reg_clk_out = reg_clk;

  // RESETS
  cpr_reset_control u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .bist_run         (bist_run),
    .divider_hold     (divider_hold),
    .register_reset_n (register_reset_n),
    .core_reset_n     (core_reset_n),
    .datapath_reset_n (datapath_reset_n)
  );

  // REGISTER FILE
  cpr_register_file u_register_file (
    .reg_clk          (reg_clk),
    .rst_n            (register_reset_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .format           (format),
    .hold             (hold),
    .average_exponent (average_exponent),
    .freq_exponent    (freq_exponent),
    .lane_exponent    (lane_exponent),
    .block_cycles     (block_cycles),
    .taps             (taps),
    .bist_start       (bist_start),
    .phase_step       (ramp_step),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // CONFIGURATION STAGE
  // The path from reg_clk is timed as one clk cycle, so it has no synchronizer.
  always_ff @(posedge clk) begin
    cfg_format <= format;
    cfg_hold <= hold;
    cfg_freq_exponent <= freq_exponent;
    cfg_lane_exponent <= lane_exponent;
    cfg_block_cycles <= block_cycles;
    cfg_taps <= taps;
  end

  // BIST
  // The register-side start is high for one reg_clk cycle, two clk cycles
  // outside test mode. Only its first clk cycle is passed on, because a run
  // that ends between the two would otherwise start again.
  always_ff @(posedge clk) begin
    bist_start_previous <= bist_start;
  end

  assign register_bist_request = bist_start && !bist_start_previous;

  cpr_bist_controller u_bist_controller (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .tap_request      (tap_bist_request),
    .register_request (register_bist_request),
    .bist_run         (bist_run),
    .partition_done   (partition_done),
    .partition_fail   (partition_fail),
    .window_done      (window_done),
    .window_fail      (window_fail),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail)
  );

  cpr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (tap_test_mode),
    .bist_request (tap_bist_request),
    .bist_status  ({bist_fail, bist_done, bist_busy})
  );

  // FREQUENCY LOOP
  cpr_frequency_combiner u_frequency_combiner (
    .clk              (clk),
    .rst_n            (datapath_reset_n),
    .freq_valid       (freq_valid),
    .freq_i           (freq_i),
    .freq_q           (freq_q),
    .average_exponent (average_exponent),
    .write_enable     (window_write_enable),
    .write_address    (window_write_address),
    .write_data       (window_write_data),
    .read_enable      (window_read_enable),
    .read_address     (window_read_address),
    .read_data        (window_read_data),
    .step             (step),
    .step_valid       (step_valid)
  );

  // WINDOW MEMORIES
  cpr_sram_128x64 u_window_memory0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .bist_run      (bist_run),
    .bist_done     (window_done[0]),
    .bist_fail     (window_fail[0]),
    .write_enable  (window_write_enable[0]),
    .write_address (window_write_address),
    .write_data    (window_write_data),
    .read_enable   (window_read_enable[0]),
    .read_address  (window_read_address),
    .read_data     (window_read_data[0])
  );

  cpr_sram_128x64 u_window_memory1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .bist_run      (bist_run),
    .bist_done     (window_done[1]),
    .bist_fail     (window_fail[1]),
    .write_enable  (window_write_enable[1]),
    .write_address (window_write_address),
    .write_data    (window_write_data),
    .read_enable   (window_read_enable[1]),
    .read_address  (window_read_address),
    .read_data     (window_read_data[1])
  );

  // RAMP
  cpr_ramp u_ramp (
    .clk        (clk),
    .rst_n      (datapath_reset_n),
    .in_valid   (in_valid),
    .hold       (cfg_hold),
    .step       (step),
    .step_valid (step_valid),
    .ramp_phase (ramp_phase),
    .ramp_step  (ramp_step)
  );

  // PARTITIONS
  // Only partition 0 reports out_valid and freq_valid, because all four
  // accept the same words. The other partitions leave those pins open.
  /* verilator lint_off PINCONNECTEMPTY */
  cpr_tributary u_tributary0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_data           (in_data[55:0]),
    .in_valid          (in_valid),
    .out_data          (out_data[63:0]),
    .out_valid         (out_valid),
    .freq_i            (freq_i[0]),
    .freq_q            (freq_q[0]),
    .freq_valid        (freq_valid),
    .ramp_phase        (ramp_phase),
    .ramp_step         (ramp_step),
    .cfg_format        (cfg_format),
    .cfg_freq_exponent (cfg_freq_exponent),
    .cfg_lane_exponent (cfg_lane_exponent),
    .cfg_taps          (cfg_taps),
    .cfg_block_cycles  (cfg_block_cycles),
    .bist_run          (bist_run),
    .bist_done         (partition_done[0]),
    .bist_fail         (partition_fail[1:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:4]),
    .scan_out          (scan_out[11:4])
  );

  cpr_tributary u_tributary1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_data           (in_data[111:56]),
    .in_valid          (in_valid),
    .out_data          (out_data[127:64]),
    .out_valid         (),
    .freq_i            (freq_i[1]),
    .freq_q            (freq_q[1]),
    .freq_valid        (),
    .ramp_phase        (ramp_phase),
    .ramp_step         (ramp_step),
    .cfg_format        (cfg_format),
    .cfg_freq_exponent (cfg_freq_exponent),
    .cfg_lane_exponent (cfg_lane_exponent),
    .cfg_taps          (cfg_taps),
    .cfg_block_cycles  (cfg_block_cycles),
    .bist_run          (bist_run),
    .bist_done         (partition_done[1]),
    .bist_fail         (partition_fail[3:2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:12]),
    .scan_out          (scan_out[19:12])
  );

  cpr_tributary u_tributary2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_data           (in_data[167:112]),
    .in_valid          (in_valid),
    .out_data          (out_data[191:128]),
    .out_valid         (),
    .freq_i            (freq_i[2]),
    .freq_q            (freq_q[2]),
    .freq_valid        (),
    .ramp_phase        (ramp_phase),
    .ramp_step         (ramp_step),
    .cfg_format        (cfg_format),
    .cfg_freq_exponent (cfg_freq_exponent),
    .cfg_lane_exponent (cfg_lane_exponent),
    .cfg_taps          (cfg_taps),
    .cfg_block_cycles  (cfg_block_cycles),
    .bist_run          (bist_run),
    .bist_done         (partition_done[2]),
    .bist_fail         (partition_fail[5:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[27:20]),
    .scan_out          (scan_out[27:20])
  );

  cpr_tributary u_tributary3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_data           (in_data[223:168]),
    .in_valid          (in_valid),
    .out_data          (out_data[255:192]),
    .out_valid         (),
    .freq_i            (freq_i[3]),
    .freq_q            (freq_q[3]),
    .freq_valid        (),
    .ramp_phase        (ramp_phase),
    .ramp_step         (ramp_step),
    .cfg_format        (cfg_format),
    .cfg_freq_exponent (cfg_freq_exponent),
    .cfg_lane_exponent (cfg_lane_exponent),
    .cfg_taps          (cfg_taps),
    .cfg_block_cycles  (cfg_block_cycles),
    .bist_run          (bist_run),
    .bist_done         (partition_done[3]),
    .bist_fail         (partition_fail[7:6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[35:28]),
    .scan_out          (scan_out[35:28])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched after synthesis. Until then their inputs are
  // unread and their outputs are tied low.
  assign scan_out[3:0] = '0;

endmodule
