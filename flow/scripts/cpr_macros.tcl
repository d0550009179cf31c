# PARTITIONS
# The four partitions stand in one column above the south strip, tributary 0
# at the bottom, all in R0, between the two side columns of the core. Every
# corner lands on the 2.16 um grid, so partition rows, sites and M4 and M5
# tracks line up with the top's.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set strip [expr { round($::env(SOUTH_STRIP) * $dbu) }]
set channel [expr { round($::env(PARTITION_CHANNEL) * $dbu) }]
set column [expr { round($::env(SIDE_COLUMN) * $dbu) }]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cpr_tributary" } {
    lappend partitions [list [$inst getName] $inst]
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 921 "Expected four cpr_tributary instances, found [llength $partitions]."
}

set bottom [expr { [$core yMin] + $strip }]
foreach entry [lsort -dictionary -index 0 $partitions] {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [expr { [$core xMin] + $column }] $bottom
  $inst setPlacementStatus LOCKED
  set bottom [expr { $bottom + [[$inst getMaster] getHeight] + $channel }]
}

# WINDOW MEMORIES
# Both memories sit on the south wall at the middle of the strip with their
# pins facing each other across a gap, where the window logic that writes
# one and reads the other is placed.
set gap [expr { round($::env(WINDOW_GAP) * $dbu) }]
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend memories [list [$inst getName] $inst]
  }
}
if { [llength $memories] != 2 } {
  utl::error FLW 922 "Expected two window memories, found [llength $memories]."
}
lassign [lsort -dictionary -index 0 $memories] first second
set first [lindex $first 1]
set second [lindex $second 1]
set width [[$first getMaster] getWidth]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set site [expr { round(0.054 * $dbu) }]
set west_edge [expr { ($middle - $gap / 2 - $width) / $site * $site }]

$first setOrient MY
$first setLocation $west_edge [$core yMin]
$first setPlacementStatus LOCKED

$second setOrient R0
$second setLocation [expr { $west_edge + $width + $gap }] [$core yMin]
$second setPlacementStatus LOCKED

# Tapcell keeps rows away from the memories' top edges only, so each side
# gets a blockage as wide as the keep-out. The pins on the facing edges
# need that room for their escapes. The blockage leaves two tap widths
# beside the memory for the end cap that tapcell puts there, a site off the
# memory's edge at most.
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set end_cap [expr { 2 * [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] }]
foreach memory [list $first $second] {
  set box [$memory getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [$box yMin] \
    [expr { [$box xMin] - $end_cap }] [$box yMax]
  odb::dbBlockage_create $block [expr { [$box xMax] + $end_cap }] [$box yMin] \
    [expr { [$box xMax] + $halo }] [$box yMax]
}

foreach entry [concat $partitions [list [list - $first] [list - $second]]] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  utl::info FLW 923 [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
