source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

# TIMING AT GLOBAL ROUTE
# These figures come from CUGR's routes in this session. Guides read back
# in another session give only placement estimates (GRT-0008), which read
# -71 ps of setup where the routed top of run 14 read -1.1 ns.
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    puts [format "Global route worst slack %s %s: %.1f ps" $delay $corner [get_property $path slack]]
  }
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"
report_design_area
