# TOP ECO, SECOND PART
# The register clocks' hold is repaired here, in a session that loads the
# fast corner alone (CORNERS=fast on the flow's command line). With both
# corners loaded, the register clock's fast-corner latency takes the slow
# corner's delay up to its gate, so the first part cuts these paths. Only
# paths to or from the register clocks are repaired here; the rest were
# repaired at both corners. Setup at SS is not seen in this session: the
# register clock runs at half the rate, and the vt swap ECO and sign-off
# read setup again on the routed top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if { [llength [get_scenes]] != 1 } {
  error "ECO: the register clocks' hold repair wants one corner loaded, not [llength [get_scenes]]."
}
estimate_parasitics -placement

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/cpr_eco_constraints.tcl

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set register_clocks [get_clocks {reg_clk reg_clk_out}]
set other_clocks {}
foreach clock [all_clocks] {
  if { [lsearch -exact {reg_clk reg_clk_out} [get_full_name $clock]] < 0 } {
    lappend other_clocks $clock
  }
}
set_false_path -hold -from $other_clocks -to $other_clocks
puts "ECO register clocks at FF, before repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
source $::env(FLOW_SCRIPTS)/eco_ndr.tcl
ndr_take_off
source $::env(FLOW_SCRIPTS)/eco_protect.tcl
protect_clock_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
release_clock_nets
ndr_put_back
puts "ECO register clocks at FF, after repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
unset_path_exceptions -hold -from $other_clocks -to $other_clocks

# LEGALIZATION
source $::env(FLOW_SCRIPTS)/eco_legalize.tcl
legalize_changed $masters

# ROUTING
# The global routes of the tree step's database are left behind: the
# stock router's incremental mode takes no route over a partition, so the
# top is routed from new CUGR guides. Any signal wire is taken out first.
set stripped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO: wires taken out of $stripped nets"
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source $::env(FLOW_SCRIPTS)/cpr_global_route.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_route_eco.odb
