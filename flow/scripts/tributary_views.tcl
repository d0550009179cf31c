# TIMING VIEW
# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# The final views come from the routed database and its SPEF. An early
# view (VIEW_STAGE = 4_cts) comes from the clock tree's database with
# placement parasitics, so that the top can start before the partition is
# routed; its clock latency and arcs are not the routed partition's.
set stage [expr { [info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final" }]
set view_dir [expr { [info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR) }]
read_db $::env(RESULTS_DIR)/$stage.odb
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The view is read from a test-mode SDC with timing_view set, which keeps
# the driver off clk and leaves test_mode and scan_en free, so one view
# holds the arcs of every mode. The SDC's derates stay in, so the view's
# setup and hold arcs carry the partition's own margin.
set timing_view 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if { $stage != "6_final" } {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
file mkdir $view_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $view_dir/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
