// Four-state reset testbench of the top netlist with its partitions.
`timescale 1ns/1ps

module cpr_reset_tb;

  localparam realtime PERIOD = 0.941ns;
  localparam realtime TCK_PERIOD = 20ns;
  localparam realtime SAMPLE = 0.2ns;                // after the rising edge of clk, inside its high phase
  localparam int TRST_CYCLES = 32;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 16;                    // cycles for the reset synchronizers to fill
  localparam int SETTLE_CYCLES = 16;                 // from the joint release to a running reg_clk
  localparam int IDLE_CYCLES = 400;
  localparam int TCK_CYCLES = 12;
  localparam int ITEMS = 10;

  `include "cpr_harness.svh"

  // INPUTS
  // Power-up: both block resets and trst_n asserted together, TCK parked
  // low, and every other input known and idle.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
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
  // Handshake outputs and tdo must be known and 0 while nothing is
  // requested. The responses need only be known. reg_clk_out is checked
  // for a known value here and for its rate below.
  string names [ITEMS] = '{"out_valid", "axil_awready", "axil_wready", "axil_bvalid", "axil_arready",
                           "axil_rvalid", "tdo", "axil_bresp", "axil_rresp", "reg_clk_out"};
  bit must_be_zero [ITEMS] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 0};

  `include "cpr_reset_tally.svh"

  // reg_clk_out is low while the divider is held, and rises on every other
  // clk edge once it runs. A test mode left on would let clk through.
  logic previous_reg_clk;
  int held_high;
  int stuck;
  int first_rate_bad;

  always @(posedge clk) begin
    #(SAMPLE);
    value = '{{1'b0, out_valid}, {1'b0, axil_awready}, {1'b0, axil_wready}, {1'b0, axil_bvalid},
              {1'b0, axil_arready}, {1'b0, axil_rvalid}, {1'b0, tdo}, axil_bresp, axil_rresp,
              {1'b0, reg_clk_out}};
    if (cycle >= CHECK_FROM) begin
      tally();
      if (cycle < RESET_CYCLES && reg_clk_out !== 1'b0) begin
        if (held_high == 0 && stuck == 0)
          first_rate_bad = cycle;
        held_high++;
      end
      if (cycle >= RESET_CYCLES + SETTLE_CYCLES && reg_clk_out === previous_reg_clk) begin
        if (held_high == 0 && stuck == 0)
          first_rate_bad = cycle;
        stuck++;
      end
    end
    previous_reg_clk = reg_clk_out;
  end

  // TEST CLOCK
  // TCK stays parked through trst_n and the block resets, then runs with
  // TMS high, which keeps the TAP in Test-Logic-Reset.
  bit tck_running;

  initial begin
    tck_running = 0;
    wait (tck_running);
    repeat (TCK_CYCLES) begin
      #(TCK_PERIOD / 2);
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
    end
    tck_running = 0;
  end

  // SEQUENCE
  int failed;

  initial begin
    cycle = 0;
    failed = 0;
    held_high = 0;
    stuck = 0;

    repeat (TRST_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    trst_n = 1'b1;
    repeat (RESET_CYCLES - TRST_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    tck_running = 1;
    while (tck_running) begin
      @(posedge clk);
      cycle++;
    end
    repeat (4) begin
      @(posedge clk);
      cycle++;
    end

    failed += report_outputs("");
    if (held_high == 0 && stuck == 0) begin
      $display("PASS reg_clk_out.rate: low in cycles %0d to %0d under both resets, every other clk pulse in cycles %0d to %0d",
               CHECK_FROM, RESET_CYCLES - 1, RESET_CYCLES + SETTLE_CYCLES, cycle - 1);
    end else begin
      failed++;
      $display("FAIL reg_clk_out.rate: not low in %0d cycles under both resets, %0d cycles without a change after the release (first at %0d)",
               held_high, stuck, first_rate_bad);
    end
    $display("NOTE trst_n released at cycle %0d and both block resets at %0d with TCK stopped; TCK ran %0d cycles with TMS high after cycle %0d",
             TRST_CYCLES, RESET_CYCLES, TCK_CYCLES, RESET_CYCLES + IDLE_CYCLES);
    $display("RESET SIM %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
