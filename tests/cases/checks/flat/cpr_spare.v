module cpr (clk, in_valid, low_address, out_valid, freq_valid);
  input clk;
  input in_valid;
  input [1:0] low_address;  // no load
  output out_valid;
  output freq_valid;

  wire first_valid;
  wire first_format;
  wire second_format;
  wire format;

  DFFHQNx1_ASAP7_75t_R format_reg (.CLK(clk), .D(freq_valid), .QN(format));
  cpr_tributary u_tributary0 (.clk(clk), .in_valid(in_valid), .cfg_format(format), .out_valid(first_valid),
    .freq_valid(first_format));
  cpr_tributary u_tributary1 (.clk(clk), .in_valid(first_valid), .cfg_format(first_format),
    .out_valid(out_valid), .freq_valid(second_format));
  DFFHQNx1_ASAP7_75t_R freq_reg (.CLK(clk), .D(second_format), .QN(freq_valid));
endmodule
