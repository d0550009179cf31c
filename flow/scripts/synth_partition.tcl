source $::env(FLOW_SCRIPTS)/abc_single_round.tcl
source $::env(FLOW_SCRIPTS)/synth_coarse.tcl
source $::env(SCRIPTS_DIR)/synth.tcl
