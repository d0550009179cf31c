# DELAY LINE PLACEMENT
# Both delay lines stand at mid-height against the side walls of the core.
# u_stage1_delay is mirrored so its pins face east, u_stage2_delay stays in R0
# with its pins facing west. The bottom edge goes on the 2.16 um grid, where
# rows and M4 tracks meet, so every macro pin sits on a track.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set grid [expr { round(2.16 * $dbu) }]

proc find_delay_line { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set west_line [find_delay_line $block *u_stage1_delay*]
set east_line [find_delay_line $block *u_stage2_delay*]

set height [[$west_line getMaster] getHeight]
set width [[$west_line getMaster] getWidth]
set middle [expr { ([$core yMin] + [$core yMax] - $height) / 2 }]
set bottom [expr { round(double($middle) / $grid) * $grid }]

$west_line setOrient MY
$west_line setLocation [$core xMin] $bottom
$west_line setPlacementStatus LOCKED

$east_line setOrient R0
$east_line setLocation [expr { [$core xMax] - $width }] $bottom
$east_line setPlacementStatus LOCKED

foreach inst [list $west_line $east_line] {
  set box [$inst getBBox]
  utl::info FLW 912 [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
