# STRIP M8 ECO
# Gives a routed top the strip's M8 of cpr_pdn.tcl without a new floorplan:
# in the strip's upper two periods two places of three carry power, and the
# places where the sets meet stay empty. M8 and M9 carry no signal, and each
# new power strap is a copy of the power strap two places away, with its
# vias to the M7 and M9 straps above and below it, whose M7 shapes lie
# inside the M7 power straps. So no signal wire is touched.
read_db $::env(RESULTS_DIR)/$::env(M8_ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# PLACES
# Place j is centred at the core's south edge + 2.5 + 2.5j um, and carries
# power where j % 3 == 2, as cpr_pdn.tcl draws the rest of the core.
set m8_pitch 7.5
set m8_offset 2.5
set strip_periods [expr { int(ceil(($::env(SOUTH_STRIP) - $m8_offset) / $m8_pitch)) }]
set first [expr { 3 * ($strip_periods - 2) }]
set wanted [list {} VDD VDD VSS VDD VDD VSS {}]
set core_south [[$block getCoreArea] yMin]

proc place_centre {core_south dbu j} {
  return [expr { $core_south + round((2.5 + 2.5 * $j) * $dbu) }]
}

# Shapes of one net whose centre lies on a place, the strap and its vias
proc place_shapes {block m8 net_name centre} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        if { [$via getBottomLayer] != $m8 && [$via getTopLayer] != $m8 } {
          continue
        }
        if { [lindex [$sbox getViaXY] 1] == $centre } {
          lappend shapes $sbox
        }
      } elseif { [$sbox getTechLayer] == $m8 && ([$sbox yMin] + [$sbox yMax]) / 2 == $centre } {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

set template_centre [place_centre $core_south $dbu [expr { $first + 2 }]]
set template [place_shapes $block $m8 VDD $template_centre]
if { [llength $template] == 0 } {
  utl::error FLW 994 "No power strap on M8 at y = [expr { double($template_centre) / $dbu }] um to copy."
}

set removed 0
set added 0
for { set k 0 } { $k < [llength $wanted] } { incr k } {
  set j [expr { $first + $k }]
  set centre [place_centre $core_south $dbu $j]
  set drawn [expr { $j % 3 == 2 ? "VDD" : "VSS" }]
  set net [lindex $wanted $k]
  if { $net == $drawn } {
    continue
  }
  foreach sbox [place_shapes $block $m8 $drawn $centre] {
    odb::dbSBox_destroy $sbox
    incr removed
  }
  if { $net == "VDD" } {
    set shift [expr { $centre - $template_centre }]
    foreach sbox $template {
      set swire [$sbox getSWire]
      if { [$sbox isVia] } {
        lassign [$sbox getViaXY] x y
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        odb::dbSBox_create $swire $via $x [expr { $y + $shift }] [$sbox getWireShapeType]
      } else {
        odb::dbSBox_create $swire $m8 [$sbox xMin] [expr { [$sbox yMin] + $shift }] \
          [$sbox xMax] [expr { [$sbox yMax] + $shift }] [$sbox getWireShapeType] \
          [$sbox getDirection]
      }
      incr added
    }
  }
}
utl::info FLW 995 "Strip M8: $removed shapes removed, $added added."

# CHECK
# No M8 shape of one net may come within 1.0 um of the other net's.
set gap [expr { round(1.0 * $dbu) }]
set boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] == $m8 } {
        lappend boxes [list $net_name [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set boxes [lsort -integer -index 1 $boxes]
set close 0
for { set i 0 } { $i < [llength $boxes] } { incr i } {
  lassign [lindex $boxes $i] net_a y0_a y1_a x0_a x1_a
  for { set n [expr { $i + 1 }] } { $n < [llength $boxes] } { incr n } {
    lassign [lindex $boxes $n] net_b y0_b y1_b x0_b x1_b
    if { $y0_b >= $y1_a + $gap } {
      break
    }
    if { $net_a != $net_b && $x0_b < $x1_a && $x1_b > $x0_a } {
      incr close
    }
  }
}
if { $close > 0 } {
  utl::error FLW 996 "$close pairs of M8 straps of VDD and VSS stand closer than 1.0 um."
}

write_db $::env(RESULTS_DIR)/$::env(M8_ECO_RESULT)
