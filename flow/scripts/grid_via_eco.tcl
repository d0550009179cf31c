# GRID VIA ECO
# Gives a routed database of either level the grid vias of pdn_vias.tcl
# without a new floorplan. Only supply vias over the macros change: each M4
# enclosure shrinks to a track inside its bar, and the cuts and M5 shape
# move 12 nm along their strap. No signal routes on M4 there, so signal
# wires and timing stay as they are. VIA_ECO_CHECK_ONLY reads the source
# and runs the check alone, which must fail on a database from before it.
read_db $::env(RESULTS_DIR)/$::env(VIA_ECO_SOURCE)
source $::env(FLOW_SCRIPTS)/pdn_via_rules.tcl
if { ![info exists ::env(VIA_ECO_CHECK_ONLY)] } {
  source $::env(FLOW_SCRIPTS)/pdn_vias.tcl
}

# CHECK
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set wrong 0
foreach via [grid_block_vias $block] {
  foreach box [[[lindex $via 1] getBlockVia] getBoxes] {
    if { [[$box getTechLayer] getName] == "M4" && [m4_height_forbidden [$box getDY] $m4_width] } {
      incr wrong
    }
  }
}
if { $wrong > 0 } {
  utl::error FLW 993 "$wrong grid vias still have an M4 enclosure of a height that the rules forbid."
}
utl::info FLW 994 "Grid vias: every M4 enclosure has a height that the rules allow."

if { ![info exists ::env(VIA_ECO_CHECK_ONLY)] } {
  write_db $::env(RESULTS_DIR)/$::env(VIA_ECO_RESULT)
}
