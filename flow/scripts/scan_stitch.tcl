# SCAN CHAINS
# The scan flops are cut by position into eight vertical slices of equal
# count, one chain each. A chain climbs the half of its slice nearer its
# scan_in pin and comes back down the other half to its scan_out pin, so both
# ends stay by the south edge. Each half is walked in bands of four rows,
# alternating direction. The order is worked out on cell origins, and the
# hops are then measured and checked pin to pin (QN to the next SI),
# Manhattan.
source [file join [file dirname [info script]] connect_supplies.tcl]

set start_time [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set hop_limit 40.0
set balance_limit 0.02
set band_rows 4
set hop_target [expr { 10 * $dbu }]
set move_limit 500

proc centre { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc origin_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 4] - [lindex $b 4]) }
}

proc hop_length { from to } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $from] x1 y1
  lassign [centre $to] x2 y2
  expr { double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu }
}

# SCAN FLOPS
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr { $band_rows * $row_height }]
set flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr { ($y - [$core yMin]) / $band_height }]
  lappend flops [list $x $band [$inst getName] $inst $y]
}
set flop_count [llength $flops]
if { $flop_count < 2 * $chain_count } {
  utl::error FLW 921 "Scan stitch: $flop_count scan flops for $chain_count chains."
}

# PORTS
set chain_ports {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 922 "Scan stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set anchor [expr { ([lindex [centre $scan_in] 0] + [lindex [centre $scan_out] 0]) / 2.0 }]
  lappend chain_ports [list $chain $anchor $scan_in $scan_out]
}

# SLICES
# Chains take the slices in the order of their pins along the south edge.
set flops [lsort -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set chain_ports [lsort -real -index 1 $chain_ports]
set chains {}
set slice 0
foreach entry $chain_ports {
  lassign $entry chain anchor scan_in scan_out
  set first [expr { $slice * $flop_count / $chain_count }]
  set last [expr { ($slice + 1) * $flop_count / $chain_count - 1 }]
  set members [lrange $flops $first $last]
  incr slice

  # ORDER
  set middle [expr { [llength $members] / 2 }]
  set west [lrange $members 0 [expr { $middle - 1 }]]
  set east [lrange $members $middle end]
  if { [lindex [centre $scan_in] 0] <= [lindex [centre $scan_out] 0] } {
    set halves [list $west $east]
  } else {
    set halves [list $east $west]
  }
  set path {}
  foreach half $halves direction {increasing decreasing} {
    set bands {}
    foreach flop $half {
      dict lappend bands [lindex $flop 1] $flop
    }
    set leftward 0
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set band_flops [dict get $bands $band]
      if { $leftward } {
        set band_flops [lreverse $band_flops]
      }
      lappend path {*}$band_flops
      set leftward [expr { !$leftward }]
    }
  }

  # LONG HOPS
  # Gaps in the placement leave a few long hops. The longest is shortened by
  # reversing the stretch of chain next to it that gives the shortest pair of
  # new hops, until it is under hop_target or nothing helps. The chain ends
  # stay where they are.
  set last_index [expr { [llength $path] - 1 }]
  for { set move 0 } { $move < $move_limit } { incr move } {
    set worst 0
    for { set i 0 } { $i < $last_index } { incr i } {
      set length [origin_distance [lindex $path $i] [lindex $path $i+1]]
      if { $length > $worst } {
        set worst $length
        set at $i
      }
    }
    if { $worst <= $hop_target } {
      break
    }
    set best $worst
    set best_j -1
    set from [lindex $path $at]
    set to [lindex $path $at+1]
    for { set j 0 } { $j < $last_index } { incr j } {
      if { $j > $at } {
        set length [tcl::mathfunc::max [origin_distance $from [lindex $path $j]] \
          [origin_distance $to [lindex $path $j+1]]]
      } elseif { $j < $at } {
        set length [tcl::mathfunc::max [origin_distance [lindex $path $j] $from] \
          [origin_distance [lindex $path $j+1] $to]]
      } else {
        continue
      }
      if { $length < $best } {
        set best $length
        set best_j $j
      }
    }
    if { $best_j < 0 } {
      break
    }
    if { $best_j > $at } {
      set low [expr { $at + 1 }]
      set high $best_j
    } else {
      set low [expr { $best_j + 1 }]
      set high $at
    }
    set path [lreplace $path $low $high {*}[lreverse [lrange $path $low $high]]]
  }

  set chain_flops {}
  foreach flop $path {
    lappend chain_flops [lindex $flop 3]
  }

  # A chain must not end on the first stage of a synchronizer. Such an end
  # trades places with its neighbour.
  foreach {end neighbour} {0 1 end end-1} {
    set end_flop [lindex $chain_flops $end]
    if { [string match *metastable* [$end_flop getName]] } {
      lset chain_flops $end [lindex $chain_flops $neighbour]
      lset chain_flops $neighbour $end_flop
    }
  }
  dict set chains $chain [list $scan_in $scan_out $chain_flops]
}

# CHECKS BEFORE STITCHING
set failures 0
set lengths {}
set summary {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out chain_flops
  lappend lengths [llength $chain_flops]
  set longest 0.0
  set longest_at ""
  set previous ""
  foreach flop $chain_flops {
    if { $previous != "" } {
      set length [hop_length [$previous findITerm QN] [$flop findITerm SI]]
      if { $length > $longest } {
        set longest $length
        set longest_at "[$previous getName] to [$flop getName]"
      }
      if { $length > $hop_limit } {
        utl::warn FLW 923 [format "Scan stitch: chain %d hop of %.2f um from %s to %s." \
          $chain $length [$previous getName] [$flop getName]]
        incr failures
      }
    }
    set previous $flop
  }
  foreach end [list [lindex $chain_flops 0] [lindex $chain_flops end]] {
    if { [string match *metastable* [$end getName]] } {
      utl::warn FLW 924 "Scan stitch: chain $chain ends on synchronizer stage [$end getName]."
      incr failures
    }
  }
  set entry_hop [hop_length $scan_in [[lindex $chain_flops 0] findITerm SI]]
  set exit_hop [hop_length [[lindex $chain_flops end] findITerm QN] $scan_out]
  dict set summary $chain [list [llength $chain_flops] $longest $longest_at $entry_hop $exit_hop]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
set imbalance [expr { double($longest_chain - $shortest) / $shortest }]
if { $imbalance > $balance_limit } {
  utl::warn FLW 925 "Scan stitch: chains of $shortest to $longest_chain flops."
  incr failures
}
if { $failures > 0 } {
  utl::error FLW 926 "Scan stitch: $failures violations, chains not stitched."
}

# STITCHING
# The scan_out ports are tied low by synthesis, behind port buffers. The net
# that the tie drives moves to the last QN, and the tie goes once unused.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set ties {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out chain_flops

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $chain_flops {
    set scan_data [$flop findITerm SI]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set load $scan_out
  set tie_net [$scan_out getNet]
  set driver [driver_of $tie_net]
  while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set load $iterm
      }
    }
    set tie_net [$load getNet]
    set driver [driver_of $tie_net]
  }
  if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 927 "Scan stitch: [$scan_out getName] is not driven by a tie cell."
  }
  $load disconnect
  $load connect $net
  lappend ties $driver
}

set removed 0
foreach tie [lsort -unique $ties] {
  set tie_net [$tie getNet]
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
    incr removed
  }
}

# REPORT
set runtime [expr { ([clock milliseconds] - $start_time) / 1000.0 }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "Scan chains of %s: %d flops in %d chains, %d to %d flops (%.2f%%), stitched in %.1f s" \
  [$block getName] $flop_count $chain_count $shortest $longest_chain [expr { 100 * $imbalance }] $runtime]
puts $report "Hops are pin to pin, Manhattan, from QN to the next SI, and the longest of each chain is listed."
puts $report "Port hops run from scan_in to the first SI and from the last QN to scan_out."
puts $report "Every flop inverts, so a chain of odd length inverts from scan_in to scan_out."
puts $report ""
puts $report [format "%-5s %6s %8s %8s %8s %7s  %-s" chain flops "hop um" "in um" "out um" parity "first flop, last flop"]
foreach chain [lsort -integer [dict keys $summary]] {
  lassign [dict get $summary $chain] length longest longest_at entry_hop exit_hop
  set chain_flops [lindex [dict get $chains $chain] 2]
  puts $report [format "%-5d %6d %8.2f %8.2f %8.2f %7s  %s, %s" $chain $length $longest \
    $entry_hop $exit_hop [expr { $length % 2 ? "odd" : "even" }] \
    [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
}
puts $report ""
foreach chain [lsort -integer [dict keys $summary]] {
  puts $report "chain $chain longest hop: [lindex [dict get $summary $chain] 2]"
}
close $report
utl::info FLW 928 [format "Scan stitch: %d chains of %d to %d flops, %d tie cells removed, %.1f s." \
  $chain_count $shortest $longest_chain $removed $runtime]
