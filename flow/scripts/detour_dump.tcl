# DETOUR DUMP
# Reads a global-routed database (DETOUR_ODB) and writes to DETOUR_OUT the
# die, the macros and the route guides of every signal or clock net whose
# guides run, gcell centre to gcell centre, more than twice its pin bounding
# box's half perimeter plus 50 um, one line each, in um.
# scripts/plot_detours.py draws the file.
read_db $::env(DETOUR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [format %.3f [expr { double($value) / $::dbu }]] }
set out [open $::env(DETOUR_OUT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
set detoured 0
set clocks 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "SIGNAL" && $type != "CLOCK" } {
    continue
  }
  set box [$net getTermBBox]
  if { $box == "NULL" } {
    continue
  }
  set half [expr { [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] }]
  set guides [$net getGuides]
  set length 0
  foreach guide $guides {
    set g [$guide getBox]
    # A guide's length is counted from one gcell's centre to the other's.
    set w [expr { [$g xMax] - [$g xMin] }]
    set h [expr { [$g yMax] - [$g yMin] }]
    set length [expr { $length + max($w, $h) - min($w, $h) }]
  }
  if { $length <= 2 * $half + 50 * $dbu } {
    continue
  }
  incr detoured
  if { $type == "CLOCK" } {
    incr clocks
  }
  foreach guide $guides {
    set g [$guide getBox]
    puts $out "guide $type [[$guide getLayer] getName] [um [$g xMin]] [um [$g yMin]] [um [$g xMax]] [um [$g yMax]]"
  }
}
puts $out "count $detoured $clocks"
close $out
utl::info FLW 995 "Detoured nets: $detoured, $clocks of them clock nets."
