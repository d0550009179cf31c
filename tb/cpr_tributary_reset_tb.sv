// Four-state reset testbench of the partition netlist.
`timescale 1ns/1ps

module cpr_tributary_reset_tb;

  localparam realtime PERIOD = 0.941ns;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 16;                    // cycles for the boundary and datapath resets to land
  localparam int IDLE_CYCLES = 400;                  // past both delay lines and the ML stage at any W
  localparam int ITEMS = 4;

  `include "cpr_tributary_harness.svh"

  // INPUTS
  // Every input is known from time 0 and no word is offered, so any unknown
  // output comes from a register that the reset does not reach.
  initial begin
    rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    ramp_phase = '0;
    ramp_step = '0;
    cfg_format = 1'b1;
    cfg_freq_exponent = 4'd8;
    cfg_lane_exponent = 3'd4;
    cfg_taps = {9{8'h40}};
    cfg_block_cycles = 6'd8;
    bist_run = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of every cycle, away from the edge. With no word
  // offered and no BIST run, every one of them must be known and 0.
  string names [ITEMS] = '{"out_valid", "freq_valid", "bist_done", "bist_fail"};
  bit must_be_zero [ITEMS] = '{1, 1, 1, 1};

  `include "cpr_reset_tally.svh"

  always @(negedge clk) begin
    value[0] = {1'b0, out_valid};
    value[1] = {1'b0, freq_valid};
    value[2] = {1'b0, bist_done};
    value[3] = bist_fail;
    if (cycle >= CHECK_FROM)
      tally();
  end

  // SEQUENCE
  int failed;

  initial begin
    cycle = 0;
    failed = 0;

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    failed += report_outputs($sformatf(" (rst_n released at %0d)", RESET_CYCLES));
    $display("RESET SIM %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
