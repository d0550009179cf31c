# ROUTED DESIGN REPORT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# The flow's final report reads the SPEF once, which serves the first corner
# only. Each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    puts [format "worst slack %s %s %.1f" $delay $corner [get_property $path slack]]
  }
}
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/routed_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $reports/routed_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/routed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/routed_electrical.rpt
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"
puts "Fanout violations: [sta::max_fanout_violation_count]"

# CLOCK TREE
# The mean arrival is the one the port budgets count from.
source /opt/signoff/sdc.tcl
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
  puts [format "Mean clock arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# CELLS
# Hold buffers are the repair's hold* instances. Fill, taps and macros are
# left out of the counts, as in the placed report.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set area 0
set hold_count 0
set hold_area 0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr count
  set area [expr { $area + $cell_area }]
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $cell_area }]
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict incr flavour_count $flavour
  }
}
puts [format "Routed cells: %d, cell area %.1f um2" $count $area]
dict for {flavour number} $flavour_count {
  puts [format "  %-2s %6d cells, %.1f%%" $flavour $number [expr { 100.0 * $number / $count }]]
}
puts [format "Hold buffers: %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
  [expr { 100.0 * $hold_area / $area }]]
report_design_area

# ROUTING
# The router's last marker list comes from the ECO when there is one.
set markers $reports/5_route_drc.rpt
if { [file exists $reports/5_route_eco_drc.rpt] } {
  set markers $reports/5_route_eco_drc.rpt
}
set marker_file [open $markers]
set marker_count [regexp -all -line {^\s*violation type:} [read $marker_file]]
close $marker_file
puts "Router markers: $marker_count in [file tail $markers]"
report_wire_length -detailed_route -summary

# PICTURE
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/routed.png
