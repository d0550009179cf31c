# FILLER
# The routed database, or the ECO's when there is one, is filled and handed
# to the flow's finishing steps under the flow's own name.
read_db $::env(FILL_SOURCE)
if { [info exists ::env(PRE_FILL_TCL)] } {
  source $::env(PRE_FILL_TCL)
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_route.odb
