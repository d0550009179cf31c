# PARASITICS
# Extraction rewrites the routed wires in the database, and a database
# written after it lost the router's patches (11,087 rule findings in run
# 18's sign-off). The ECOs on a routed database keep its routing, so they
# extract here, in a session that writes only the SPEF: the Vt swap ECO
# from VT_ECO_SOURCE into 5_5_vt_input.spef, the routed ECO from
# ECO_EXTRACT_SOURCE into ECO_EXTRACT_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(ECO_EXTRACT_SOURCE)] } {
  load_design $::env(ECO_EXTRACT_SOURCE) $::env(ECO_EXTRACT_SDC)
  set spef $::env(ECO_EXTRACT_SPEF)
} else {
  load_design $::env(VT_ECO_SOURCE) $::env(VT_ECO_SDC)
  set spef 5_5_vt_input.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
