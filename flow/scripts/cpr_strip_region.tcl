# STRIP REGION
# The top's own logic is held to the rows of the south strip, below the
# keep-out of the lowest partition, so that no flop lands in a channel.
# Every standard cell that exists now, flops and logic from synthesis,
# joins a group on an inclusive region over the strip. Cells made later
# (port and repair buffers, clock and hold buffers, lockup latches) join no
# group and may stand in a channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]

set strip_top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "cpr_tributary" } {
    continue
  }
  set bottom [expr { [[$inst getBBox] yMin] - $halo }]
  if { $strip_top == {} || $bottom < $strip_top } {
    set strip_top $bottom
  }
}
if { $strip_top == {} } {
  utl::error FLW 941 "Strip region: no cpr_tributary instance is placed."
}

set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set group [odb::dbGroup_create $region strip_logic]

set members 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]] } {
    continue
  }
  $group addInst $inst
  incr members
  if { [regexp {^(SDF|DFF)} [$master getName]] } {
    incr flops
  }
}
utl::info FLW 942 [format "Strip region up to y = %.2f um: %d cells, %d of them flops." \
  [expr { double($strip_top) / [$block getDbUnitsPerMicron] }] $members $flops]
