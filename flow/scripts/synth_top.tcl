source $::env(FLOW_SCRIPTS)/abc_single_round.tcl
source $::env(FLOW_SCRIPTS)/synth_coarse.tcl
source $::env(SCRIPTS_DIR)/synth.tcl

# PARTITION INSTANCES
# The RTL front end hands the black-boxed partition the constants of its
# generate loops as parameters, and the timer's netlist reader takes no
# parameters on a cell. They are dropped and the netlist is written again.
setparam -unset POSITION -unset lane t:cpr_tributary
select -assert-none t:cpr_tributary r:* %i
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
