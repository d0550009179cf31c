# PLACED DESIGN REPORT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/placed_paths.rpt

# WORST PATHS
# Failing paths are grouped by start and end register, with bit indices
# folded, and each group is listed once with its worst path's depth and
# cell types.
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  regsub -all {\[[0-9]+\]} "$start -> $end" {[*]} key
  regsub -all {\$_[A-Z0-9_]+_(/[A-Z]+)?} $key {} key
  if { [dict exists $groups $key] } {
    dict set groups $key count [expr { [dict get $groups $key count] + 1 }]
    continue
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_.*$} $cell {} cell
      lappend cells $cell
    }
  }
  set types {}
  foreach cell [lsort -unique $cells] {
    lappend types "$cell [llength [lsearch -all $cells $cell]]"
  }
  dict set groups $key [dict create slack [get_property $path_end slack] count 1 \
    stages [llength $cells] types [join $types {, }]]
}
set report [open $reports/placed_path_groups.rpt w]
dict for {key group} $groups {
  puts $report [format "%7.1f ps  %4d endpoints  %2d stages  %s\n                %s" \
    [dict get $group slack] [dict get $group count] [dict get $group stages] $key [dict get $group types]]
}
close $report

# CELLS
set block [ord::get_db_block]
set count 0
set area 0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr count
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict incr flavour_count $flavour
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Placed cells: %d, cell area %.1f um2" $count [expr { $area / $dbu / $dbu }]]
dict for {flavour number} $flavour_count {
  puts [format "  %-2s %6d cells, %.1f%%" $flavour $number [expr { 100.0 * $number / $count }]]
}
report_design_area

# CONGESTION
# A trial global route on the placed cells, for its overflow only. The
# database is not written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/placed.png
