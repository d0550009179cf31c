# A 30 ps clock that most register-to-register paths miss, and one path
# under a generous max delay, whose path group the timer lists first.
create_clock -name clk -period 30 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 10 [get_ports in_valid]
set_input_delay -clock clk -min 0 [get_ports in_valid]
set_output_delay -clock clk -max 10 [get_ports {out_valid freq_valid}]
set_output_delay -clock clk -min 0 [get_ports {out_valid freq_valid}]
set_max_delay 5000 -ignore_clock_latency -from [get_pins u_tributary0/format_reg/CLK] -to [get_pins u_tributary0/freq_valid_reg/D]
