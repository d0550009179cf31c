// Scan flush testbench of the stitched top netlist with its partitions.
`timescale 1ns/1ps

module cpr_scan_tb;

  localparam int CHAINS = 36;
  localparam int CYCLES_MAX = 8192;
  localparam realtime PERIOD = 4ns;                  // shift clock, 250 MHz
  localparam int TEST_MODE_SETTLE_CYCLES = 8;        // tck-to-clk synchronizer
  localparam realtime TCK_HALF_PERIOD = 10ns;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;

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

  // CHAIN FIGURES
  // Length and inversion parity of each chain come from the chain reports,
  // through plusargs chain<i>_length and chain<i>_parity.
  int length [CHAINS];
  bit parity [CHAINS];
  int shift_cycles;
  int value;

  initial begin
    shift_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $display("SCAN FLUSH FAIL no plusarg chain%0d_length", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain%0d_parity=%%d", chain), value)) begin
        $display("SCAN FLUSH FAIL no plusarg chain%0d_parity", chain);
        $finish;
      end
      parity[chain] = value[0];
      if (length[chain] + 1 > shift_cycles)
        shift_cycles = length[chain] + 1;
    end
    if ($value$plusargs("pattern_cycles=%d", value))
      shift_cycles += value;
    else
      shift_cycles += 256;
    if (shift_cycles > CYCLES_MAX) begin
      $display("SCAN FLUSH FAIL %0d cycles exceed the bench's %0d", shift_cycles, CYCLES_MAX);
      $finish;
    end
  end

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
    scan_in = '0;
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

  // PATTERN
  // Each chain shifts its own 16-bit LFSR sequence, so a chain that is
  // joined to another shows. The sequence opens with 0011 for both edges.
  logic [15:0] lfsr [CHAINS];
  logic history [CHAINS][CYCLES_MAX];

  function automatic logic next_bit(int chain, int cycle);
    logic bit_value;
    if (cycle < 4)
      return cycle >= 2;
    bit_value = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (bit_value ? 16'hB400 : 16'h0000);
    return bit_value;
  endfunction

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

  // SHIFT AND COMPARE
  // Both happen a quarter period after the falling edge, when the lockup
  // latches at the partitions' scan outputs are open. After c rising edges,
  // scan_out[i] shows the bit driven in cycle c - length[i], inverted when
  // the parity is odd.
  int compared;
  int errors;
  logic expected;

  initial begin
    compared = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
    #1;
    enter_test_mode();
    check_test_mode();
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ parity[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("SCAN FLUSH MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        history[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = history[chain][cycle];
      end
    end
    if (errors == 0 && compared > 0)
      $display("SCAN FLUSH PASS %0d chains, %0d shift cycles, %0d bits compared", CHAINS, shift_cycles, compared);
    else
      $display("SCAN FLUSH FAIL %0d of %0d bits differ", errors, compared);
    $finish;
  end

endmodule
