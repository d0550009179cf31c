# A 30 ps clock and 200 ps of hold uncertainty, which no path meets.
create_clock -name clk -period 30 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 200 [get_clocks clk]
set_input_delay -clock clk -max 10 [get_ports in_valid]
set_input_delay -clock clk -min 0 [get_ports in_valid]
set_output_delay -clock clk -max 10 [get_ports {out_valid freq_valid}]
set_output_delay -clock clk -min 0 [get_ports {out_valid freq_valid}]
