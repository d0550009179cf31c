// Four-state reset testbench of the partition netlist.
`timescale 1ns/1ps

module cpr_tributary_reset_tb;

  localparam realtime PERIOD = 0.941ns;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 16;                    // cycles for the boundary and datapath resets to land
  localparam int IDLE_CYCLES = 400;                  // past both delay lines and the ML stage at any W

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
  // Sampled in the middle of every cycle, away from the edge.
  int cycle;
  int unknown [4];
  int active [4];
  int first_bad [4];
  int last_bad [4];
  string names [4] = '{"out_valid", "freq_valid", "bist_done", "bist_fail"};
  logic [1:0] value [4];

  always @(negedge clk) begin
    value[0] = {1'b0, out_valid};
    value[1] = {1'b0, freq_valid};
    value[2] = {1'b0, bist_done};
    value[3] = bist_fail;
    if (cycle >= CHECK_FROM) begin
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(value[index]) || value[index] != 2'b00) begin
          if (unknown[index] + active[index] == 0)
            first_bad[index] = cycle;
          last_bad[index] = cycle;
          if ($isunknown(value[index]))
            unknown[index]++;
          else
            active[index]++;
        end
      end
    end
  end

  // SEQUENCE
  int failed;

  initial begin
    cycle = 0;
    failed = 0;
    for (int index = 0; index < 4; index++) begin
      unknown[index] = 0;
      active[index] = 0;
    end

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      cycle++;
    end

    // Every output must be known, and with no word offered and no BIST
    // run, every one of them is 0.
    for (int index = 0; index < 4; index++) begin
      if (unknown[index] + active[index] == 0) begin
        $display("PASS %s: known and 0 in cycles %0d to %0d (rst_n released at %0d)", names[index], CHECK_FROM,
                 cycle - 1, RESET_CYCLES);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d and 1 in %0d of cycles %0d to %0d, first at %0d, last at %0d (rst_n released at %0d)",
                 names[index], unknown[index], active[index], CHECK_FROM, cycle - 1, first_bad[index],
                 last_bad[index], RESET_CYCLES);
      end
    end
    $display("RESET SIM %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
