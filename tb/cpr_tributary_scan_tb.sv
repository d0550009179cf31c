// Scan flush testbench of the stitched partition netlist.
`timescale 1ns/1ps

module cpr_tributary_scan_tb;

  localparam realtime PERIOD = 4ns;                  // shift clock, 250 MHz

  `include "cpr_tributary_harness.svh"

  // STATIC INPUTS
  // Only the scan ports move. The functional inputs are held at 0 and the
  // core reset is asserted, which the scan flops ignore while scan_en is 1.
  initial begin
    rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    ramp_phase = '0;
    ramp_step = '0;
    cfg_format = 1'b0;
    cfg_freq_exponent = '0;
    cfg_lane_exponent = '0;
    cfg_taps = '0;
    cfg_block_cycles = '0;
    bist_run = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // FLUSH
  // Shift and compare at the falling edge.
  cpr_scan_flush #(.CHAINS(8)) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #1;
    u_flush.run();
  end

endmodule
