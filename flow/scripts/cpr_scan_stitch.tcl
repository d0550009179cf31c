# TOP SCAN CHAINS
# The top's own scan flops are cut by position into four vertical slices of
# equal count, one chain each. Inside a slice every clock domain is walked as
# one stretch in bands of four rows, the first stretch climbing and the next
# coming back down, and a lockup latch on the clock of the stretch before it
# joins two stretches of different domains. Each partition's scan outputs
# leave through a lockup latch placed in the channel below the partition.
# Hops are measured and checked pin to pin, Manhattan.
set start_time [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set hop_limit 40.0
set balance_limit 0.02
set band_rows 4
set hop_target [expr { 10 * $dbu }]
set move_limit 500

# RVT is the lowest-leakage flavour that the flow loads.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if { $lockup_master == "NULL" } {
  utl::error FLW 961 "Top scan stitch: no DLLx1_ASAP7_75t_R in the libraries."
}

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

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A clock domain is named by the input port at the root of the clock and
# every clock gate on the way, so reg_clk is clk/<gate>.
proc clock_domain { clock_pin } {
  set gates {}
  set net [$clock_pin getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [join [linsert $gates 0 [$bterm getName]] /]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gates [linsert $gates 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      if { [string match INV* $master] } {
        set gates [linsert $gates 0 inverted]
      }
      set net [[signal_input $inst] getNet]
    } else {
      return [join [linsert $gates 0 [$inst getName]] /]
    }
  }
  return ""
}

# What drives an input pin, through buffers and inverters: an input port's
# name, a flop, or NULL for anything else.
proc source_behind { input } {
  set net [$input getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return "NULL"
    }
    set net [[signal_input $inst] getNet]
  }
  return "NULL"
}

# A scan flop that must not shift is rebuilt as the plain flop of the same
# drive and Vt, at its own place and on its own nets. The plain flop is
# narrower, so it stays legal.
proc make_plain { inst } {
  set block [ord::get_db_block]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    return 0
  }
  set plain_master [[ord::get_db] findMaster "DFF${edge}QNx${drive}_ASAP7_75t_${vt}"]
  if { $plain_master == "NULL" } {
    utl::error FLW 962 "Top scan stitch: no plain twin for $master_name."
  }
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $plain_master $name]
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect $clock_net
  if { $output_net != "NULL" } {
    [$flop findITerm QN] connect $output_net
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  if { $group != "NULL" } {
    $group addInst $flop
  }
  return 1
}

# A latch aimed into a placement region joins the region's group, because
# the detailed placer keeps every other cell out of it.
proc add_lockup { master name clock_net location } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  lassign $location x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]
           && [llength [$region getGroups]] > 0 } {
        [lindex [$region getGroups] 0] addInst $latch
        return $latch
      }
    }
  }
  return $latch
}

# FLOPS THAT STAY PLAIN
# The TAP holds the test mode during shift, so its flops (on tck) are not
# scanned. Nor is the synchronizer that carries test_mode to the register
# clock's gate, whose test pin is found by query: a shifted stage would
# toggle test mode, and with it the gate and the reset bypass, while the
# chains shift.
set unscanned_clocks {tck}
set plain {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [clock_domain [$inst findITerm CLK]] in $unscanned_clocks } {
    dict set plain [$inst getName] $inst
  }
}
set test_mode_stages 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set last_stage [source_behind [$inst findITerm SE]]
  if { $last_stage == "scan_en" } {
    continue
  }
  if { $last_stage == "NULL" || [$block findBTerm $last_stage] != "NULL" } {
    utl::error FLW 963 "Top scan stitch: no flop drives the test pin of [$inst getName]."
  }
  set first_stage [source_behind [$last_stage findITerm D]]
  dict set plain [$last_stage getName] $last_stage
  incr test_mode_stages
  if { $first_stage != "NULL" && [$block findBTerm $first_stage] == "NULL"
       && [clock_domain [$first_stage findITerm CLK]] == [clock_domain [$last_stage findITerm CLK]] } {
    dict set plain [$first_stage getName] $first_stage
    incr test_mode_stages
  }
}
set made_plain 0
dict for {name inst} $plain {
  incr made_plain [make_plain $inst]
}

# SCAN FLOPS
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr { $band_rows * $row_height }]
set flops {}
set domain_sizes {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr { ($y - [$core yMin]) / $band_height }]
  set domain [clock_domain [$inst findITerm CLK]]
  if { $domain == "" } {
    utl::error FLW 964 "Top scan stitch: the clock of [$inst getName] leads to no input port."
  }
  dict incr domain_sizes $domain
  lappend flops [list $x $band [$inst getName] $inst $y $domain]
}
set flop_count [llength $flops]
if { $flop_count < 2 * $chain_count } {
  utl::error FLW 965 "Top scan stitch: $flop_count scan flops for $chain_count chains."
}

# The largest domain closes every chain, so the chains end on clk flops.
set domain_order [lsort -stride 2 -index 1 -integer $domain_sizes]

# PORTS
set chain_ports {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 966 "Top scan stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set anchor [expr { ([lindex [centre $scan_in] 0] + [lindex [centre $scan_out] 0]) / 2.0 }]
  lappend chain_ports [list $chain $anchor $scan_in $scan_out]
}

# WALK
# A stretch is walked in bands, alternating direction, climbing or coming
# down. The longest hop is then shortened by reversing the stretch of walk
# next to it that gives the shortest pair of new hops, until it is under
# hop_target or nothing helps. The ends of the walk stay where they are.
proc walk { members direction leftward hop_target move_limit } {
  set bands {}
  foreach flop $members {
    dict lappend bands [lindex $flop 1] $flop
  }
  set path {}
  foreach band [lsort -integer -$direction [dict keys $bands]] {
    set band_flops [lsort -integer -index 0 [dict get $bands $band]]
    if { $leftward } {
      set band_flops [lreverse $band_flops]
    }
    lappend path {*}$band_flops
    set leftward [expr { !$leftward }]
  }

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
  return $path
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

  # STRETCHES
  # A slice of one domain climbs its half nearer scan_in and comes down the
  # other half, as in the partition.
  set groups {}
  foreach flop $members {
    dict lappend groups [lindex $flop 5] $flop
  }
  set stretches {}
  if { [dict size $groups] == 1 } {
    set middle [expr { [llength $members] / 2 }]
    set west [lrange $members 0 [expr { $middle - 1 }]]
    set east [lrange $members $middle end]
    if { [lindex [centre $scan_in] 0] <= [lindex [centre $scan_out] 0] } {
      set stretches [list $west $east]
    } else {
      set stretches [list $east $west]
    }
  } else {
    foreach {domain size} $domain_order {
      if { [dict exists $groups $domain] } {
        lappend stretches [dict get $groups $domain]
      }
    }
  }

  # Each stretch starts at the end of its band nearer the end of the stretch
  # before it.
  set path {}
  set direction increasing
  foreach stretch $stretches {
    set candidates [list [walk $stretch $direction 0 $hop_target $move_limit] \
      [walk $stretch $direction 1 $hop_target $move_limit]]
    if { $path == {} } {
      lappend path {*}[lindex $candidates 0]
    } else {
      set end [lindex $path end]
      if { [origin_distance $end [lindex $candidates 0 0]] <= [origin_distance $end [lindex $candidates 1 0]] } {
        lappend path {*}[lindex $candidates 0]
      } else {
        lappend path {*}[lindex $candidates 1]
      }
    }
    set direction [expr { $direction == "increasing" ? "decreasing" : "increasing" }]
  }

  # A chain must not end on the first stage of a synchronizer. Such an end
  # trades places with the nearest flop along the chain that is none, in
  # the same domain. Synchronizer stages of one bus often stand side by side.
  set last_index [expr { [llength $path] - 1 }]
  foreach {end step} [list 0 1 $last_index -1] {
    set end_flop [lindex $path $end]
    if { ![string match *metastable* [lindex $end_flop 2]] } {
      continue
    }
    for { set i [expr { $end + $step }] } { $i >= 0 && $i <= $last_index } { incr i $step } {
      set other [lindex $path $i]
      if { [lindex $other 5] != [lindex $end_flop 5] } {
        break
      }
      if { ![string match *metastable* [lindex $other 2]] } {
        lset path $end $other
        lset path $i $end_flop
        break
      }
    }
  }
  dict set chains $chain [list $scan_in $scan_out $path]
}

# CHECKS BEFORE STITCHING
set failures 0
set lengths {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out path
  lappend lengths [llength $path]
  set previous ""
  foreach flop $path {
    if { $previous != "" && [lindex $previous 5] == [lindex $flop 5] } {
      set length [hop_length [[lindex $previous 3] findITerm QN] [[lindex $flop 3] findITerm SI]]
      if { $length > $hop_limit } {
        utl::warn FLW 967 [format "Top scan stitch: chain %d hop of %.2f um from %s to %s." \
          $chain $length [lindex $previous 2] [lindex $flop 2]]
        incr failures
      }
    }
    set previous $flop
  }
  foreach end [list [lindex $path 0] [lindex $path end]] {
    if { [string match *metastable* [lindex $end 2]] } {
      utl::warn FLW 968 "Top scan stitch: chain $chain ends on synchronizer stage [lindex $end 2]."
      incr failures
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
set imbalance [expr { double($longest_chain - $shortest) / $shortest }]
if { $imbalance > $balance_limit } {
  utl::warn FLW 969 "Top scan stitch: chains of $shortest to $longest_chain flops."
  incr failures
}
if { $failures > 0 } {
  utl::error FLW 970 "Top scan stitch: $failures violations, chains not stitched."
}

# STITCHING
# The scan_out ports of the top's chains are tied low by synthesis, behind
# port buffers. The net that the tie drives moves to the last QN, and the
# tie goes once unused.
set ties {}
set lockups {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out path

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $path {
    set inst [lindex $flop 3]
    if { $previous != "" && [lindex $previous 5] != [lindex $flop 5] } {
      set source [lindex $previous 3]
      set name "scan_lockup_${chain}_[dict size $lockups]"
      lassign [$source getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set latch [add_lockup $lockup_master $name [[$source findITerm CLK] getNet] \
        [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      dict set lockups $name [list $chain $latch [lindex $previous 5] [$source getName] [$inst getName]]
    }
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  set load $scan_out
  set tie_net [$scan_out getNet]
  set driver [driver_of $tie_net]
  while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set load [signal_input [$driver getInst]]
    set tie_net [$load getNet]
    set driver [driver_of $tie_net]
  }
  if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 971 "Top scan stitch: [$scan_out getName] is not driven by a tie cell."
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

# PARTITION HOPS
# Each scan output of a partition gets a lockup latch on the partition's own
# clock, aimed at the middle of the channel below the partition, under the
# pin. Partition 0 has no channel below it, so its latches go into the strip
# at the same distance from its edge. The latch drives the net that ran to
# the scan_out port, repeaters included.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master findMTerm "scan_out\[0\]"] != "NULL" } {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set channel 0
for { set p 1 } { $p < [llength $partitions] } { incr p } {
  set gap [expr { [lindex $partitions $p 0] - [[[lindex $partitions $p-1 1] getBBox] yMax] }]
  if { $channel == 0 || $gap < $channel } {
    set channel $gap
  }
}
if { [llength $partitions] == 0 || $channel <= 0 } {
  utl::error FLW 972 "Top scan stitch: [llength $partitions] partitions, channel of $channel."
}

set partition_hops {}
foreach entry $partitions {
  set partition [lindex $entry 1]
  set clock_net [[$partition findITerm clk] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 973 "Top scan stitch: [$partition getName]/clk is not connected."
  }
  set bottom [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_out\[(\d+)\]$} $pin -> index] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set name "[$partition getName]_scan_lockup_$index"
    lassign [centre $iterm] x y
    set x [expr { $x - [$lockup_master getWidth] / 2 }]
    set y [expr { $bottom - ($channel + [$lockup_master getHeight]) / 2 }]
    set latch [add_lockup $lockup_master $name $clock_net [list $x $y]]
    $iterm disconnect
    set pin_net [odb::dbNet_create $block "${name}_d"]
    $iterm connect $pin_net
    [$latch findITerm D] connect $pin_net
    [$latch findITerm Q] connect $net
    lappend partition_hops [list $partition $index $iterm $latch]
  }
}

# LEGALIZE
# Only the new latches are off the site grid. The plain flops kept their
# origins and are narrower than the scan flops they replace.
detailed_placement
set placement_failures 0
foreach hop $partition_hops {
  lassign $hop partition index iterm latch
  set box [$latch getBBox]
  set below [expr { [lsearch -index 1 $partitions $partition] - 1 }]
  set floor [expr { $below < 0 ? [$core yMin] : [[[lindex $partitions $below 1] getBBox] yMax] }]
  set length [hop_length $iterm [$latch findITerm D]]
  if { [$box yMin] < $floor || [$box yMax] > [[$partition getBBox] yMin] || $length > $hop_limit } {
    utl::warn FLW 974 [format "Top scan stitch: %s is %.2f um from its pin, outside the channel below %s." \
      [$latch getName] $length [$partition getName]]
    incr placement_failures
  }
}
if { $placement_failures > 0 } {
  utl::error FLW 975 "Top scan stitch: $placement_failures lockup latches out of place."
}

source [file join [file dirname [info script]] connect_supplies.tcl]

# REPORT
set runtime [expr { ([clock milliseconds] - $start_time) / 1000.0 }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "Scan chains of %s: %d flops in %d chains, %d to %d flops (%.2f%%), stitched in %.1f s" \
  [$block getName] $flop_count $chain_count $shortest $longest_chain [expr { 100 * $imbalance }] $runtime]
puts $report "Hops are pin to pin, Manhattan, from QN to the next SI, and the longest of each chain is listed."
puts $report "Hops into and out of a lockup latch are listed with the latches, not in the hop column."
puts $report "Port hops run from scan_in to the first SI and from the last QN to scan_out."
puts $report "Every flop inverts and a latch does not, so a chain of odd length inverts from scan_in to scan_out."
puts $report [format "%d flops stay plain: the TAP's on %s and %d stages of the test-mode synchronizer." \
  $made_plain [join $unscanned_clocks ", "] $test_mode_stages]
puts $report ""
puts $report [format "%-5s %6s %8s %8s %8s %7s  %-s" chain flops "hop um" "in um" "out um" parity "first flop, last flop"]
set longest_hops {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] scan_in scan_out path
  set longest 0.0
  set longest_at ""
  set previous ""
  foreach flop $path {
    if { $previous != "" && [lindex $previous 5] == [lindex $flop 5] } {
      set length [hop_length [[lindex $previous 3] findITerm QN] [[lindex $flop 3] findITerm SI]]
      if { $length > $longest } {
        set longest $length
        set longest_at "[lindex $previous 2] to [lindex $flop 2]"
      }
    }
    set previous $flop
  }
  dict set longest_hops $chain $longest_at
  set entry_hop [hop_length $scan_in [[lindex $path 0 3] findITerm SI]]
  set exit_hop [hop_length [[lindex $path end 3] findITerm QN] $scan_out]
  set length [llength $path]
  puts $report [format "%-5d %6d %8.2f %8.2f %8.2f %7s  %s, %s" $chain $length $longest \
    $entry_hop $exit_hop [expr { $length % 2 ? "odd" : "even" }] [lindex $path 0 2] [lindex $path end 2]]
}
puts $report ""
dict for {chain at} $longest_hops {
  puts $report "chain $chain longest hop: $at"
}

puts $report ""
puts $report "Lockup latches at clock crossings ([dict size $lockups]), on the clock of the flop before them:"
puts $report [format "%-5s %-20s %7s %7s  %-s" chain latch "in um" "out um" "clock, flop before, flop after"]
dict for {name entry} $lockups {
  lassign $entry chain latch domain before after
  set entry_hop [hop_length [[$block findInst $before] findITerm QN] [$latch findITerm D]]
  set exit_hop [hop_length [$latch findITerm Q] [[$block findInst $after] findITerm SI]]
  puts $report [format "%-5d %-20s %7.2f %7.2f  %s, %s, %s" $chain $name $entry_hop $exit_hop $domain $before $after]
}

puts $report ""
puts $report "Lockup latches at partition scan outputs ([llength $partition_hops]), on the partition's clk net:"
puts $report [format "%-26s %-28s %7s %15s  %-s" pin latch "pin um" "x, y um" "clock net"]
foreach hop $partition_hops {
  lassign $hop partition index iterm latch
  lassign [$latch getLocation] x y
  puts $report [format "%-26s %-28s %7.2f %15s  %s" "[$partition getName]/scan_out\[$index\]" \
    [$latch getName] [hop_length $iterm [$latch findITerm D]] \
    [format "%.2f, %.2f" [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    [[[$latch findITerm CLK] getNet] getName]]
}
close $report
utl::info FLW 976 [format "Top scan stitch: %d chains of %d to %d flops, %d crossing and %d partition lockup latches, %d flops made plain, %d tie cells removed, %.1f s." \
  $chain_count $shortest $longest_chain [dict size $lockups] [llength $partition_hops] $made_plain $removed $runtime]
