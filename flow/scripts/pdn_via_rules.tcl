# GRID VIA RULES
# An M4 shape may be 24, 120, 216, 312 or 408 nm tall: an odd multiple of the
# 24 nm width that spans an odd number of tracks (M4.W.3 and M4.W.4).
proc m4_height_forbidden { height m4_width } {
  expr { $height % $m4_width != 0 || $height / $m4_width % 4 != 1 }
}

# Supply vias drawn from a via of the block, as {swire sbox} pairs
proc grid_block_vias { block } {
  set vias {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] && [$sbox getBlockVia] != "NULL" } {
          lappend vias [list $swire $sbox]
        }
      }
    }
  }
  return $vias
}
