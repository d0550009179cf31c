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

  // PORTS
  logic clk;
  logic rst_n;
  logic [223:0] in_data;
  logic in_valid;
  logic [255:0] out_data;
  logic out_valid;
  logic reg_clk_out;
  logic reg_rst_n;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  cpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .reg_clk_out(reg_clk_out),
    .reg_rst_n(reg_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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
  logic [1:0] value [ITEMS];
  bit must_be_zero [ITEMS] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 0};
  int unknown [ITEMS];
  int active [ITEMS];
  int first_bad [ITEMS];
  int last_bad [ITEMS];
  int cycle;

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
      for (int index = 0; index < ITEMS; index++) begin
        if ($isunknown(value[index]) || (must_be_zero[index] && value[index] != 2'b00)) begin
          if (unknown[index] + active[index] == 0)
            first_bad[index] = cycle;
          last_bad[index] = cycle;
          if ($isunknown(value[index]))
            unknown[index]++;
          else
            active[index]++;
        end
      end
      if (cycle < RESET_CYCLES && reg_clk_out !== 1'b0)
        held_high++;
      if (cycle >= RESET_CYCLES + SETTLE_CYCLES && reg_clk_out === previous_reg_clk) begin
        if (stuck == 0)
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
    for (int index = 0; index < ITEMS; index++) begin
      unknown[index] = 0;
      active[index] = 0;
    end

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

    for (int index = 0; index < ITEMS; index++) begin
      if (unknown[index] + active[index] == 0 && must_be_zero[index]) begin
        $display("PASS %s: known and 0 in cycles %0d to %0d", names[index], CHECK_FROM, cycle - 1);
      end else if (unknown[index] + active[index] == 0) begin
        $display("PASS %s: known in cycles %0d to %0d", names[index], CHECK_FROM, cycle - 1);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d and 1 in %0d of cycles %0d to %0d, first at %0d, last at %0d",
                 names[index], unknown[index], active[index], CHECK_FROM, cycle - 1, first_bad[index],
                 last_bad[index]);
      end
    end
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
