// Stage-1 phases held beside the stage-2 delay line in clock-gated rows.
module cpr_phase_buffer
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // datapath reset
  input  logic        scan_en,
  input  logic [5:0]  distance,
  input  logic [39:0] write_phase,
  output logic [39:0] read_phase
);

  // Rows cover the longest stage-2 distance, W - 1 + ML_LATENCY.
  localparam int ADDRESS_WIDTH = $clog2(BLOCK_CYCLES_MAX + ML_LATENCY);
  localparam int ROWS = 2 ** ADDRESS_WIDTH;

  logic [39:0]              delayed_phase [0:1];
  logic [ADDRESS_WIDTH-1:0] write_row;
  logic [ADDRESS_WIDTH-1:0] read_row;
  logic [39:0]              row_phase [0:ROWS-1];

  // WRITE DELAY
  // Two stages here and the single read register match the three-cycle
  // read of the macro, so both are read at the same distance.
  always_ff @(posedge clk) begin
    delayed_phase[0] <= write_phase;
    delayed_phase[1] <= delayed_phase[0];
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_row <= '0;
    else
      write_row <= write_row + 1'b1;
  end

  // The read row is registered to keep the distance arithmetic out of the
  // read multiplexer path. It is off by one during a reset and in the cycle
  // after it, while the stage-2 fill counter still rejects every word.
  always_ff @(posedge clk) begin
    read_row <= ADDRESS_WIDTH'(6'(write_row) + 6'd1 - distance);
  end

  // ROWS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clk;
    logic [39:0] row_value;

    cpr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_row == ADDRESS_WIDTH'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= delayed_phase[1];
    end

    assign row_phase[row] = row_value;
  end

  // READ
  always_ff @(posedge clk) begin
    read_phase <= row_phase[read_row];
  end

endmodule
