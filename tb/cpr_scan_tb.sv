// Scan flush testbench of the stitched top netlist with its partitions.
`timescale 1ns/1ps

module cpr_scan_tb;

  localparam realtime PERIOD = 4ns;                  // shift clock, 250 MHz
  localparam int TEST_MODE_SETTLE_CYCLES = 8;        // tck-to-clk synchronizer
  localparam realtime TCK_HALF_PERIOD = 10ns;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;

  `include "cpr_harness.svh"

  // STATIC INPUTS
  // Both block resets stay asserted, which the scan flops ignore while
  // scan_en is 1. trst_n is raised for a moment first, because the TAP takes
  // its reset on the falling edge.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    scan_en = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    #(1ps);
    trst_n = 1'b0;
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // TEST MODE
  // The TAP loads TEST_MODE with a 1, which reaches the core through its
  // synchronizer and opens the register clock's gate. TMS and TDI change
  // at the falling edge of TCK.
  task automatic tap_cycle(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF_PERIOD);
    tck = 1'b1;
    #(TCK_HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic enter_test_mode();
    repeat (4)
      @(posedge clk);
    trst_n = 1'b1;

    // TEST-LOGIC-RESET, THEN RUN-TEST/IDLE
    repeat (5)
      tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);

    // INSTRUCTION
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_cycle(i == 3, INSTRUCTION_TEST_MODE[i]);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);

    // ONE DATA BIT
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b1);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);

    repeat (TEST_MODE_SETTLE_CYCLES)
      @(posedge clk);
  endtask

  // In test mode reg_clk_out runs at the clk rate.
  int register_edges;

  task automatic check_test_mode();
    register_edges = 0;
    fork
      repeat (8)
        @(posedge clk);
      forever begin
        @(posedge reg_clk_out);
        register_edges++;
      end
    join_any
    disable fork;
    if (register_edges < 7) begin
      $display("SCAN FLUSH FAIL test mode not entered: %0d reg_clk_out edges in 8 clk cycles", register_edges);
      $finish;
    end
  endtask

  // FLUSH
  // Shift and compare happen a quarter period after the falling edge, when
  // the lockup latches at the partitions' scan outputs are open.
  cpr_scan_flush #(.CHAINS(36), .SAMPLE_DELAY(PERIOD / 4)) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #1;
    enter_test_mode();
    check_test_mode();
    u_flush.run();
  end

endmodule
