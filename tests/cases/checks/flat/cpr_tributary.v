module cpr_tributary (clk, in_valid, cfg_format, out_valid, freq_valid);
  input clk;
  input in_valid;
  input cfg_format;
  output out_valid;
  output freq_valid;

  wire accepted;
  wire delayed;
  wire format;

  DFFHQNx1_ASAP7_75t_R accepted_reg (.CLK(clk), .D(in_valid), .QN(accepted));
  BUFx2_ASAP7_75t_R delay_buffer (.A(accepted), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(delayed), .QN(out_valid));
  DFFHQNx1_ASAP7_75t_R format_reg (.CLK(clk), .D(cfg_format), .QN(format));
  DFFHQNx1_ASAP7_75t_R freq_valid_reg (.CLK(clk), .D(format), .QN(freq_valid));
endmodule
