# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The top holds test_mode and scan_en static for as long as a mode lasts, so
# each mode times one setting of the pair. Timing views leave both free, so
# that the top reads the arcs of every mode from one view.
if {![info exists timing_view]} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The delay-line macro has a typical view only, so its arcs carry 10% at
# every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The partition's timing views are written with timing_view set, because
# write_timing_model would count a driver on clk into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]
set_max_transition 200 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set symbol_inputs [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -max 440 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

set symbol_outputs [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -max 485 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

set link_inputs [get_ports {rst_n ramp_phase* ramp_step* cfg_* bist_run}]
set_input_delay {*}$outside -max 600 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {freq_i* freq_q* freq_valid bist_done bist_fail*}]
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN PORTS
# Budgets of the 4 ns shift clock. The functional modes cut these ports.
set_input_delay {*}$outside -max 1450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
