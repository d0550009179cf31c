// Circular delay line over one 64x64 register-file macro.
module cpr_delay_line #(
  parameter int WIDTH = 58,
  parameter int FLAG_WIDTH = 2          // top bits of the word held low until the line has filled
) (
  input  logic             clk,
  input  logic             rst_n,       // datapath reset
  input  logic             core_rst_n,  // BIST engine reset
  input  logic             scan_en,
  input  logic             bist_run,
  output logic             bist_done,
  output logic             bist_fail,
  input  logic [5:0]       distance,
  input  logic [WIDTH-1:0] write_word,
  output logic [WIDTH-1:0] read_word
);

  localparam int READ_LATENCY = 3;

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [6:0]  fill_count;
  logic [6:0]  fill_target;
  logic        filled;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;               // bits above the word are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_address <= 6'd0;
    else
      write_address <= write_address + 6'd1;
  end

  assign read_address = write_address - distance;

  // FILL
  // The macro is not cleared by a reset or a BIST run, so its flags are
  // trusted only once every word read was written after the reset.
  assign fill_target = 7'(distance) + 7'(READ_LATENCY);
  assign filled = fill_count == fill_target;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_count <= 7'd0;
    else if (!filled)
      fill_count <= fill_count + 7'd1;
  end

  // MEMORY
  cpr_sram_64x64 u_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (64'(write_word)),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign read_word = {read_data[WIDTH-1 -: FLAG_WIDTH] & {FLAG_WIDTH{filled}}, read_data[WIDTH-FLAG_WIDTH-1:0]};

endmodule
