source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_ECO_SOURCE) $::env(VT_ECO_SDC)

# PARASITICS
# Extraction rewrites the routed wires in the database, and a database
# written after it lost the router's patches (11,087 rule findings in run
# 18's sign-off). The Vt swap ECO keeps its routing, so it extracts here, in
# a session that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt_input.spef
