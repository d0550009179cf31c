module cpr_tributary (clk, in_valid, cfg_format, out_valid, freq_valid);
  input clk;
  input in_valid;
  input cfg_format;
  output out_valid;
  output freq_valid;

  wire accepted;
  wire delayed;
  wire format;
  wire clock1;
  wire clock2;
  wire clock3;
  wire clock4;

  // Four buffers in the clock, so these flip-flops are clocked late.
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(clk), .Y(clock1));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(clock1), .Y(clock2));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(clock2), .Y(clock3));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(clock3), .Y(clock4));

  DFFHQNx1_ASAP7_75t_R accepted_reg (.CLK(clock4), .D(in_valid), .QN(accepted));
  BUFx2_ASAP7_75t_R delay_buffer (.A(accepted), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clock4), .D(delayed), .QN(out_valid));
  DFFHQNx1_ASAP7_75t_R format_reg (.CLK(clock4), .D(cfg_format), .QN(format));
  DFFHQNx1_ASAP7_75t_R freq_valid_reg (.CLK(clock4), .D(format), .QN(freq_valid));
endmodule
