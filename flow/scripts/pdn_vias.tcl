# GRID VIAS
# Every via array of the grid is rebuilt under a name of this design's own.
# The top's GDS takes in the partition's, and two via cells of one name merge
# there into one cell with the shapes of both. In run 22 the strip's
# VIA45_1_5_58_58 (308 nm wide) took on the partition's (312 nm), which
# stood 2 nm past its strap (M5.AUX.3).
#
# An M4 enclosure whose height is an even multiple of the M4 width is cut
# back by one width (M4.W.3). pdngen fills the whole overlap of strap and
# pin, so on the macros' 96 nm supply bars it draws 96 nm of M4. The
# enclosure keeps the bar's lower edge and ends 24 nm below its upper one,
# so both edges stay on the bar's 24 nm grid. Inside the partition the
# delay lines draw no metal of their own, so at the top these enclosures
# stand alone.
set block [ord::get_db_block]
set design [$block getName]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]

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
  foreach box [$old getBoxes] {
    set layer [$box getTechLayer]
    set top [$box yMax]
    if { $layer == $m4 && [$box getDY] % (2 * $m4_width) == 0 } {
      set top [expr { $top - $m4_width }]
    }
    odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] $top
  }
  return $new
}

set replaced 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
        continue
      }
      set old [$sbox getBlockVia]
      if { [string match "${design}_*" [$old getName]] } {
        continue
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [grid_via $block $old $design $m4 $m4_width] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
utl::info FLW 992 "Grid vias rebuilt under the name of $design: $replaced."
