# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER CLOCK
set register_gate u_clock_divider.u_clock_gate.u_cell
if {!$test_mode} {
  # The divider's gate passes every other clk pulse, so reg_clk is high for
  # the high phase of one clk cycle in two. It rises with clk edge 1, falls
  # with edge 2 and rises again with edge 5.
  create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins $register_gate/GCLK]
  set_clock_uncertainty -setup 28 [get_clocks reg_clk]
  set_clock_uncertainty -hold 8 [get_clocks reg_clk]

  create_generated_clock -name reg_clk_out -source [get_pins $register_gate/GCLK] \
    -master_clock reg_clk -combinational [get_ports reg_clk_out]
} else {
  # In test mode the gate is held open by its test pin, and the register file
  # runs on clk itself.
  create_generated_clock -name reg_clk_out -source [get_ports clk] \
    -master_clock clk -combinational [get_ports reg_clk_out]
}
set_clock_uncertainty -setup 28 [get_clocks reg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks reg_clk_out]

# TEST CLOCK
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# MODE
# The TAP holds test_mode for as long as a mode lasts, so each mode times one
# value of it. The case goes on the last stage of its synchronizer, because
# synthesis feeds the reset bypass from that flop's QN as well as from the
# test_mode net. QN carries the inverted test mode. The tester holds scan_en
# for as long as a mode lasts. Timing views leave both free, so that one
# view holds the arcs of every mode.
if {![info exists timing_view]} {
  set_case_analysis [expr {!$test_mode}] [get_pins u_test_mode_synchronizer.data_out*/QN]
  set_case_analysis $scan_enable [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The window memories have a typical view only, so their arcs carry 10% at
# every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 200 [current_design]

# SYMBOL PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set symbol_inputs [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -max 380 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

set symbol_outputs [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -max 425 $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# AXI4-LITE
# The master runs on reg_clk_out, so its ports are timed against the edge at
# that pin, with half of its period on each side.
set axil_budget [expr {$test_mode ? $clk_period / 2.0 : $clk_period}]

set axil_inputs [get_ports -filter "direction == input" axil_*]
set_input_delay -clock reg_clk_out -max $axil_budget $axil_inputs
set_input_delay -clock reg_clk_out -min 0 $axil_inputs

set axil_outputs [get_ports -filter "direction == output" axil_*]
set_output_delay -clock reg_clk_out -max $axil_budget $axil_outputs
set_output_delay -clock reg_clk_out -min 0 $axil_outputs

# The register-domain reset masks the handshake outputs. It is a clk
# register, but it falls only at a clk edge that starts a reg_clk pulse, or
# while reg_clk is stopped, and it rises only while every handshake register
# is clear, so the outputs it moves have a whole reg_clk cycle before the
# master samples them. The bench asserts both.
if {!$test_mode} {
  set register_reset [get_cells u_reset_control.register_reset_n*]
  set_multicycle_path -setup -start 2 -from $register_reset -to $axil_outputs
  set_multicycle_path -hold -start 1 -from $register_reset -to $axil_outputs
}

# TAP
set tap_outside [at_mean_arrival tck]

set_input_delay {*}$tap_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# trst_n clears the TAP without TCK, so it is bounded instead of timed to a
# clock edge, and its release is left to the TAP protocol.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# RESETS
# Both block resets are asynchronous and meet a two-stage synchronizer on clk,
# or in test mode every register that they clear, so they are bounded to one
# clk period instead of timed to a clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# TCK CROSSINGS
# Every crossing between tck and clk ends on a two-stage synchronizer, so it
# is bounded to one clk period and its hold check is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SCAN PORTS
# Budgets of the 4 ns shift clock. The functional modes cut these ports.
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
