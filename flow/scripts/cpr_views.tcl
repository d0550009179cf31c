# TIMING VIEW
# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is read from a test-mode SDC with timing_view set, which leaves
# test_mode and scan_en free, so one view holds the arcs of every mode. The
# functional SDC would cut the scan ports. The driver on clk is replaced by
# an ideal one, because write_timing_model would count that driver into
# every arc.
set timing_view 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_drive 0 [get_ports clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
