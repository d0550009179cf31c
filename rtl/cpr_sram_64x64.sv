// Wrapper of one fakeregfile_64x64 macro with its March C- engine.
module cpr_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,        // for scan stitching, unused in RTL
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  localparam int ADDRESS_WIDTH = 6;
  localparam int READ_LATENCY = 3;

  logic                     bist_write_enable;
  logic                     bist_read_enable;
  logic [ADDRESS_WIDTH-1:0] bist_address;
  logic                     bist_write_value;
  logic                     macro_write_enable;
  logic                     macro_read_enable;
  logic [ADDRESS_WIDTH-1:0] macro_write_address;
  logic [ADDRESS_WIDTH-1:0] macro_read_address;
  logic [63:0]              macro_write_data;
  logic [63:0]              macro_read_data;

  // BIST ENGINE
  cpr_march_engine #(
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .READ_LATENCY  (READ_LATENCY)
  ) u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_run     (bist_run),
    .read_data    (read_data),
    .write_enable (bist_write_enable),
    .read_enable  (bist_read_enable),
    .address      (bist_address),
    .write_value  (bist_write_value),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (bist_run) begin
      macro_write_enable <= bist_write_enable;
      macro_read_enable <= bist_read_enable;
      macro_write_address <= bist_address;
      macro_read_address <= bist_address;
      macro_write_data <= {64{bist_write_value}};
    end else begin
      macro_write_enable <= write_enable;
      macro_read_enable <= read_enable;
      macro_write_address <= write_address;
      macro_read_address <= read_address;
      macro_write_data <= write_data;
    end
  end

  // MACRO
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (macro_read_address),
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .waddr_in  (macro_write_address),
    .wclk      (clk),
    .wdata_in  (macro_write_data),
    .wen_in    (macro_write_enable),
    .wmask_in  ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
