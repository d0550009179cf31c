# MODE SDC
# The committed SDC measures the clock's mean arrival on the layout, so each
# mode is read on the final database and written out with the reference
# register it found.
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
