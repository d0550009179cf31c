# CELLS OVER PARTITIONS
# The resizer and the tree builder put a new buffer on the straight path of
# its net, and a link to an upper partition runs over the partitions below
# it, where there are no rows. The legalizer looks for a site only about
# 27 um away, and a channel can be 57 um off. Before each legalization such
# a cell is moved straight to the first row outside the partition's
# keep-out, above or below, whichever is nearer. A cell of the strip's own
# logic always goes down, and so does one over partition 3, which has no
# channel above it.
proc move_off_partitions { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr { round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "cpr_tributary" } {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    foreach box $partitions {
      set floor [expr { [$box yMin] - $halo }]
      set ceiling [expr { [$box yMax] + $halo }]
      if { $x < [$box xMin] || $x >= [$box xMax] || $y + $height <= $floor || $y >= $ceiling } {
        continue
      }
      set below [expr { $floor - $height }]
      set down [expr { $y - $below < $ceiling - $y }]
      if { $down || [$inst getGroup] != "NULL" || $ceiling + $height > [$core yMax] } {
        $inst setLocation $x $below
      } else {
        $inst setLocation $x $ceiling
      }
      incr moved
      break
    }
  }
  return $moved
}

if { [info commands ::stock_detailed_placement] == "" } {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    utl::info FLW 946 "Cells moved off the partitions: [move_off_partitions]."
    if { [lsearch $args -max_displacement] < 0 } {
      lappend args -max_displacement {30 60}
    }
    ::stock_detailed_placement {*}$args
    check_strip_flops
  }
}

# STRIP REGION
# The region has held the strip's logic through global placement. The
# legalizer left about 1,500 of its cells off the site grid without an
# error, so the group is dissolved before the first legalization. A flop
# cannot reach a channel from the strip within the legalizer's 60 um, and
# every legalization is followed by a check.
foreach group [[ord::get_db_block] getGroups] {
  if { [$group getName] == "strip_logic" } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

proc check_strip_flops { } {
  set block [ord::get_db_block]
  set strip_top {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "cpr_tributary" } {
      set bottom [[$inst getBBox] yMin]
      if { $strip_top == {} || $bottom < $strip_top } {
        set strip_top $bottom
      }
    }
  }
  set outside {}
  foreach inst [$block getInsts] {
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] >= $strip_top } {
      lappend outside [$inst getName]
    }
  }
  if { [llength $outside] > 0 } {
    utl::error FLW 947 "[llength $outside] flops above the strip, such as [lindex $outside 0]."
  }
}
