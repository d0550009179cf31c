source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Repair starts from the extracted routed wires. Nets that repair changes
# are estimated again by the resizer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
read_spef $spef

# SCAN INPUTS
# The functional mode cuts the scan inputs, so their hold in shift and
# capture mode, where the first scan cell of a chain samples them, was never
# repaired. For the ECO alone they are timed here with the shift mode's
# minimum input delay of 0, and with no maximum delay, because the shift
# mode's 1450 ps of maximum delay would not fit the functional period and
# would keep hold repair off them. Shift mode leaves 2.5 ns of setup slack on
# these paths for the buffers.
unset_path_exceptions -from [get_ports scan_in*]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_in*]

puts "ECO before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -violators
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 3

set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

source $::env(FLOW_SCRIPTS)/tributary_global_route.tcl
global_route -start_incremental

# DELAY LINE CLOCKS
# The tree builder put both delay lines, at opposite edges, on one leaf
# buffer in the middle of the block, and their clock pins missed the 200 ps
# slew limit. Each macro gets a buffer of its own beside its clock pins.
set macro_buffer BUFx8_ASAP7_75t_L
set core [$block getCoreArea]
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      lappend clock_pins [$iterm getName]
      set box [$iterm getBBox]
    }
  }
  if { $clock_pins == {} } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set x [expr { $x < $core_middle ? $x + 3 * $dbu : $x - 3 * $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set name eco_clock_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $clock_pins] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name $name -net_name $name
  utl::info FLW 941 "ECO: $name drives [join $clock_pins {, }]"
}

# SCAN PORT BUFFERS
source $::env(FLOW_SCRIPTS)/scan_port_buffers.tcl
utl::info FLW 943 "ECO: scan port buffers: [buffer_scan_ports] inserted."

# REPAIR
repair_design -verbose
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
puts "ECO after repair, before routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 3

# LEGALIZATION
source $::env(FLOW_SCRIPTS)/eco_legalize.tcl
legalize_changed $masters

# STALE WIRES
# A net keeps its old wire after one of its cells is resized, moved or
# added, and the detailed router would take that wire as done. Every signal
# net on a changed cell is stripped and routed again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] &&
       [dict get $locations $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"

# ROUTING
# The incremental global route leaves guides on every net, and the detailed
# router routes every net that has guides, over its old wires too. Only the
# stripped nets keep theirs.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set kept 0
foreach net [$block getNets] {
  if { ![dict exists $changed_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} } {
    $net clearGuides
    incr kept
  }
}
puts "ECO: guides cleared on $kept unchanged nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_route_eco.odb

report_design_area
