// Testbench scan flush that shifts a pattern of its own through every chain.
`timescale 1ns/1ps

module cpr_scan_flush #(
  parameter int CHAINS = 8,
  parameter int CYCLES_MAX = 8192,
  parameter realtime SAMPLE_DELAY = 0ns              // from the falling edge of clk to shift and compare
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // CHAIN FIGURES
  // Length and inversion parity of each chain come from the chain reports,
  // through plusargs chain<i>_length and chain<i>_parity.
  int length [CHAINS];
  bit parity [CHAINS];
  int shift_cycles;
  int value;

  initial begin
    scan_in = '0;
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
  // After c rising edges, scan_out[i] shows the bit driven in cycle
  // c - length[i], inverted when the parity is odd. The run ends the
  // simulation with its verdict.
  int compared;
  int errors;
  logic expected;

  task automatic run();
    compared = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      if (SAMPLE_DELAY > 0)
        #(SAMPLE_DELAY);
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
  endtask

endmodule
