# ECO CONSTRAINTS
# Read by both parts of the top's ECO after the SDC.
#
# The resizer leaves nets under case analysis alone, and the test mode net
# to the four partitions reached 1.31 ns of slew at SS (run 16). The scan
# inputs are cut in the functional SDC, so their hold into the first scan
# cells missed by 112 ps in shift mode. For the repair the scan enable and
# the test mode are left free, and the scan inputs are timed with the shift
# mode's minimum input delay.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_test_mode_synchronizer.data_out$_DFF_P_/QN}]
unset_path_exceptions -from [get_ports scan_in*]
set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_in*]
