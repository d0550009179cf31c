# MACRO STRAPS
# Seven pairs of wide M5 straps, 1.08 um apart, lie wholly over a macro's
# M4 supply bars, flush with the bar ends away from the signal pins, so that
# every via array fills its strap and the pin edge stays free for the pin
# escapes. A strap that ran past a bar end got a narrower array, or none.
proc macro_straps { inst grid } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strap_width 0.312
  set strap_pitch 1.08
  set strap_pairs 7
  set span [expr { (2 * $strap_pairs - 1) * $strap_pitch / 2 + $strap_width }]
  set macro_west [[$inst getBBox] xMin]
  set bar_west [[[$inst findITerm VDD] getBBox] xMin]
  set bar_east [[[$inst findITerm VDD] getBBox] xMax]
  if { [$inst getOrient] == "R0" } {
    set offset [expr { double($bar_east - $macro_west) / $dbu - $span + $strap_width / 2 }]
  } else {
    set offset [expr { double($bar_west - $macro_west) / $dbu + $strap_width / 2 }]
  }
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances "^[string map {. \\.} [$inst getName]]\$" -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing 0.228 \
    -pitch $strap_pitch -offset [format %.3f $offset] -number_of_straps $strap_pairs
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
