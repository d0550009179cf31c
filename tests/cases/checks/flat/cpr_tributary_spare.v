module cpr_tributary (clk, in_valid, cfg_format, out_valid, freq_valid, test_out);
  input clk;
  input in_valid;
  input cfg_format;
  output out_valid;
  output freq_valid;
  output test_out;

  wire accepted;
  wire delayed;
  wire format;
  wire spare;

  DFFHQNx1_ASAP7_75t_R accepted_reg (.CLK(clk), .D(in_valid), .QN(accepted));
  BUFx2_ASAP7_75t_R delay_buffer (.A(accepted), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(delayed), .QN(out_valid));
  DFFHQNx1_ASAP7_75t_R format_reg (.CLK(clk), .D(cfg_format), .QN(format));
  DFFHQNx1_ASAP7_75t_R freq_valid_reg (.CLK(clk), .D(format), .QN(freq_valid));

  // Left without loads: a clock tree's dummy load, a buffer and a port that
  // the top leaves open.
  INVx2_ASAP7_75t_R clock_load (.A(clk));
  BUFx2_ASAP7_75t_R \u_spare.buffer[0]$_BUF_  (.A(accepted), .Y(spare));
  BUFx2_ASAP7_75t_R test_buffer (.A(format), .Y(test_out));
endmodule
