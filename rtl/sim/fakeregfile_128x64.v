// Simulation model of the fakeregfile_128x64 register-file macro.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // POWER-UP CONTENTS AND FAULT
  // The array starts from a pattern that differs from both March
  // backgrounds, so a write that never happens is seen. With +memory_fault,
  // bit 0 of word 5 reads stuck at 1, which March C- must report.
  reg stuck_at_one;
  integer word;

  initial begin
    stuck_at_one = $test$plusargs("memory_fault");
    for (word = 0; word < 128; word = word + 1)
      memory[word] = {8{8'h5a ^ word[7:0]}};
  end

  // A read and a write of one address on the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | {63'b0, stuck_at_one && raddr_in == 7'd5};
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
