// Scan flush testbench of the stitched partition netlist.
`timescale 1ns/1ps

module cpr_tributary_scan_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES_MAX = 8192;
  localparam realtime PERIOD = 4ns;                  // shift clock, 250 MHz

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

  // CHAIN FIGURES
  // Length and inversion parity of each chain come from the chain report,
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

  // SHIFT AND COMPARE
  // Both happen at the falling edge. After c rising edges, scan_out[i]
  // shows the bit driven in cycle c - length[i], inverted when the parity
  // is odd.
  int compared;
  int errors;
  logic expected;

  initial begin
    compared = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
    #1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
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
