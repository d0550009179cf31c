# PARASITICS
# Repair starts from the extracted routed wires, read at each corner. A
# stage that keeps its routing has extracted them in a session of its own
# (eco_extract.tcl), since extraction rewrites the wires in the database.
# A stage that starts before detailed routing (the top's ECO) sets
# eco_parasitics_placement and repairs with placement parasitics.
if { [info exists eco_parasitics_placement] } {
  estimate_parasitics -placement
} elseif { [info exists eco_spef_extracted] } {
  if { ![file exists $eco_spef] } {
    error "ECO: no extracted parasitics in $eco_spef."
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
}
if { ![info exists eco_parasitics_placement] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
  }
}

proc report_eco { title } {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1
  }
}
