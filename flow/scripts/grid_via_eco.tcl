# GRID VIA ECO
# Gives a routed database of either level the grid vias of pdn_vias.tcl
# without a new floorplan. Only supply vias over the macros change: each M4
# enclosure shrinks to a track inside its bar, and the cuts and M5 shape
# move 12 nm along their strap. No signal routes on M4 there, so signal
# wires and timing stay as they are. VIA_ECO_CHECK_ONLY reads the source
# and runs the check alone, which must fail on a database from before it.
read_db $::env(RESULTS_DIR)/$::env(VIA_ECO_SOURCE)
if { ![info exists ::env(VIA_ECO_CHECK_ONLY)] } {
  source $::env(FLOW_SCRIPTS)/pdn_vias.tcl
}

# CHECK
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set wrong 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
        continue
      }
      foreach box [[$sbox getBlockVia] getBoxes] {
        set height [$box getDY]
        if { [[$box getTechLayer] getName] == "M4" && ($height % $m4_width != 0 || $height / $m4_width % 4 != 1) } {
          incr wrong
        }
      }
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
