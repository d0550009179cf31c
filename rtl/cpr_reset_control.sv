// Core, register-domain and datapath resets, formed on the core clock.
module cpr_reset_control (
  input  logic clk,
  input  logic rst_n,               // port, asynchronous
  input  logic reg_rst_n,           // port, asynchronous
  input  logic test_mode,           // synchronized to clk
  input  logic bist_run,
  output logic divider_hold,
  output logic register_reset_n,    // to the register file on reg_clk
  output logic core_reset_n,        // to the partitions, memories and BIST controller
  output logic datapath_reset_n     // top datapath, in step with the partition boundaries
);

  logic [1:0] synchronized_n;
  logic       core_request_n;
  logic       register_request_n;
  logic       register_request_delayed_n;
  logic [1:0] register_low_cycles;
  logic       reg_clk_high;

  // SYNCHRONIZERS
  cpr_synchronizer #(
    .WIDTH (2)
  ) u_reset_synchronizer (
    .clk      (clk),
    .data_in  ({reg_rst_n, rst_n}),
    .data_out (synchronized_n)
  );

  assign core_request_n = test_mode ? rst_n : synchronized_n[0];
  assign register_request_n = test_mode ? reg_rst_n : synchronized_n[1];

  // DIVIDER HOLD
  assign divider_hold = !core_request_n && !register_request_n;

  // REGISTER-DOMAIN RESET
  // A copy of the divider flop, high in the clk cycles that begin with a
  // reg_clk pulse.
  always_ff @(posedge clk) begin
    reg_clk_high <= !divider_hold && !reg_clk_high;
  end

  // The extra stage puts the first accepted AXI4-Lite request on the fourth
  // reg_clk_out edge after reg_rst_n rises, for either phase of the divider.
  always_ff @(posedge clk) begin
    register_request_delayed_n <= register_request_n;
  end

  // Keep the reset low for four running clk cycles, so that the register
  // file sees at least two reg_clk edges of it, also after the divider starts.
  always_ff @(posedge clk) begin
    if (register_reset_n || divider_hold)
      register_low_cycles <= '0;
    else if (register_low_cycles != 2'd3)
      register_low_cycles <= register_low_cycles + 2'd1;
  end

  // Assert only at a clk edge that starts a reg_clk pulse, or while reg_clk is
  // stopped, because the reset masks the AXI4-Lite outputs, which the master
  // samples on reg_clk_out. Release only at a clk edge that carries no
  // reg_clk pulse, so the register file sees the release a whole clk cycle
  // before its next edge. By then every handshake register is clear, so the
  // release moves no output.
  always_ff @(posedge clk) begin
    if (!register_request_delayed_n && !reg_clk_high)
      register_reset_n <= 1'b0;
    else if (register_request_delayed_n && reg_clk_high && register_low_cycles == 2'd3)
      register_reset_n <= 1'b1;
  end

  // CORE RESET
  // A core reset ends only after the register-domain reset, so the partitions
  // copy the default W after a joint reset. A register-domain request that
  // has not yet reached register_reset_n (its delay stage, and the wait for
  // a clk edge that starts a reg_clk pulse) holds the core reset as well, so
  // an overlap of one clk edge waits for the register file too.
  always_ff @(posedge clk) begin
    core_reset_n <= core_request_n && (core_reset_n ||
      (register_reset_n && register_request_n && register_request_delayed_n));
  end

  // DATAPATH RESET
  always_ff @(posedge clk) begin
    datapath_reset_n <= core_reset_n && !bist_run;
  end

endmodule
