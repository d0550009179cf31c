# GRID VIAS
# Every via array of the grid is rebuilt under a name of this design's own.
# The top's GDS takes in the partition's, and two via cells of one name merge
# there into one cell with the shapes of both. In run 22 the strip's
# VIA45_1_5_58_58 (308 nm wide) took on the partition's (312 nm), which
# stood 2 nm past its strap (M5.AUX.3).
#
# pdngen fills the whole overlap of strap and pin with the via's M4, which on
# the macros' 96 nm supply bars is 96 nm tall. The design rules allow an M4
# shape only 24, 120, 216, 312 or 408 nm tall: an odd multiple of the 24 nm
# width (M4.W.3) that spans an odd number of tracks (M4.W.4, which the deck
# does not check, so 72 nm would pass it). 120 nm would stand out of the bar,
# so such an enclosure becomes one 24 nm track, the one whose lower edge is
# the bar's centre line, and the cuts and the M5 shape move up onto it by
# 12 nm. Inside the partition the delay lines draw no metal of their own, so
# at the top these enclosures stand alone.
set block [ord::get_db_block]
set design [$block getName]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]

source $::env(FLOW_SCRIPTS)/pdn_via_rules.tcl

proc grid_via {block old design m4 m4_width} {
  set name ${design}_[$old getName]
  set new [$block findVia $name]
  if { $new != "NULL" } {
    return $new
  }
  set new [odb::dbVia_create $block $name]
  if { [$old getViaGenerateRule] != "NULL" } {
    $new setViaGenerateRule [$old getViaGenerateRule]
    $new setViaParams [$old getViaParams]
    return $new
  }
  set track {}
  set cut_middle 0
  foreach box [$old getBoxes] {
    set height [$box getDY]
    if { [$box getTechLayer] == $m4 && [m4_height_forbidden $height $m4_width] } {
      set low [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set track [list [$box xMin] $low [$box xMax] [expr { $low + $m4_width }]]
    }
    if { [[$box getTechLayer] getType] == "CUT" } {
      set cut_middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set shift 0
  if { $track != {} } {
    set shift [expr { [lindex $track 1] + $m4_width / 2 - $cut_middle }]
  }
  foreach box [$old getBoxes] {
    set layer [$box getTechLayer]
    if { $layer == $m4 && $track != {} } {
      odb::dbBox_create $new $layer {*}$track
    } else {
      odb::dbBox_create $new $layer [$box xMin] [expr { [$box yMin] + $shift }] \
        [$box xMax] [expr { [$box yMax] + $shift }]
    }
  }
  return $new
}

set replaced 0
foreach via [grid_block_vias $block] {
  lassign $via swire sbox
  set old [$sbox getBlockVia]
  if { [string match "${design}_*" [$old getName]] } {
    continue
  }
  lassign [$sbox getViaXY] x y
  odb::dbSBox_create $swire [grid_via $block $old $design $m4 $m4_width] $x $y [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  incr replaced
}
utl::info FLW 992 "Grid vias rebuilt under the name of $design: $replaced."
