# LEGALIZATION OF CHANGED CELLS
# Cells whose master is the one in masters (instance name to master name)
# are locked, so that only new and resized cells move and the rest of the
# routing stays valid. The top legalizes with its own rules.
proc legalize_changed { masters } {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] &&
         [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  if { $::env(DESIGN_NAME) == "cpr" } {
    uplevel #0 [list source $::env(FLOW_SCRIPTS)/cpr_legalize.tcl]
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
