# COPY BALANCE
# The gap of a partition copy is the mean clock arrival of its flops minus
# the mean arrival of the top's registers on clk, in ps. The timing view
# gives the flops' arrival behind the copy's clk pin as its clock tree path
# (midpoint of min and max). The tree step sets the length of the chain of
# delay buffers ahead of the register tree (partition_latency*) for the
# routed top; the ECO then sizes the top's clock leaves up, and routing
# changes the wires, so the gaps move after the tree step.
#
# copy_balance changes only the Vt of the chain's buffers, so it needs no
# placement and serves on a routed database too. offsets holds, per
# corner, the correction from the session's reading of a gap to the flat
# check's (the caller's calibration).
# The caller has sourced /opt/signoff/sdc.tcl and set the parasitics.

proc copy_balance_view_midpoint { corner } {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *cpr_tributary_* $library] } {
      set file [open $library]
      set text [read $file]
      close $file
      set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;[^v]*values\("([0-9.]+)"\)[^v]*values\("([0-9.]+)"\)} $text]
      set rises {}
      foreach {all rise fall} $values {
        lappend rises $rise
      }
      if { [llength $rises] != 2 } {
        error "COPY BALANCE: $library has [llength $rises] clock tree path arcs, not 2."
      }
      return [expr { ([lindex $rises 0] + [lindex $rises 1]) / 2.0 }]
    }
  }
  error "COPY BALANCE: no partition timing view for corner $corner."
}

proc copy_balance_pin_time { name corner } {
  set pin [get_pins $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr { [dict get $times clk $corner] * 1e12 }
}

# Gaps: copy name to corner to ps, with the offsets added.
proc copy_balance_gaps { copies offsets midpoints } {
  set gaps [dict create]
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival clk $corner]
    foreach copy $copies {
      dict set gaps $copy $corner [expr { [copy_balance_pin_time $copy/clk $corner] + [dict get $midpoints $corner] \
        - $mean + [dict get $offsets $corner] }]
    }
  }
  return $gaps
}

proc copy_balance_worst { gaps } {
  set worst 0.0
  dict for {copy corners} $gaps {
    dict for {corner gap} $corners {
      set worst [expr { max($worst, abs($gap)) }]
    }
  }
  return $worst
}

proc copy_balance_format { gaps } {
  set text {}
  dict for {copy corners} $gaps {
    lappend text "$copy [join [dict values [dict map {corner gap} $corners { format %+.1f $gap }]] /]"
  }
  join $text ", "
}

proc copy_balance_flavor { master } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor] } {
    return $flavor
  }
  return ""
}

proc copy_balance_swap { inst flavor } {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" other
  if { $other != $master } {
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$other] 0]
  }
}

# chain: the chain's buffers in order, all of one size. A count of n > 0
# sets its first n buffers to RVT, a count of -n its first n to SLVT, and
# the rest stay LVT, the tree step's Vt, so the count moves the chain's
# delay one way and the same chain serves both corners. From LVT, an RVT
# buffer adds 6.9 ps at SS and 2.2 ps at FF, and an SLVT buffer takes off
# 3.3 and 0.8 ps (run 39's routed top), so the count moves the SS gaps
# about three times as far as the FF gaps. It is found by reading the gaps,
# not from one buffer's delay: a first reading and one trial set the slope
# of the SS gaps' centre against the count, the count at their zero is
# read, and single steps then follow the worst gap down.
#
# In a session on placement parasitics (copy_balance_placement set), the
# parasitics are estimated again in full after each setting. The
# incremental estimate after a swap read the net ahead of the chain 14 ps
# faster at SS than a full estimate of the same database (run 39's ECO
# database), so readings with and without a swap of the first buffer
# would not compare.
proc copy_balance_set { chain count } {
  set index 0
  foreach inst $chain {
    if { $index < abs($count) } {
      copy_balance_swap $inst [expr { $count > 0 ? "R" : "SL" }]
    } else {
      copy_balance_swap $inst L
    }
    incr index
  }
  if { [info exists ::copy_balance_placement] && $::copy_balance_placement } {
    estimate_parasitics -placement
  }
}

proc copy_balance_count { chain } {
  set count 0
  foreach inst $chain {
    switch [copy_balance_flavor [[$inst getMaster] getName]] {
      R { incr count }
      SL { incr count -1 }
    }
  }
  return $count
}

proc copy_balance_describe { count length } {
  if { $count > 0 } {
    return "$count of $length chain buffers at RVT, the rest LVT"
  } elseif { $count < 0 } {
    return "[expr { -$count }] of $length chain buffers at SLVT, the rest LVT"
  }
  return "all $length chain buffers LVT"
}

proc copy_balance_centre { gaps } {
  set values {}
  dict for {copy corners} $gaps {
    lappend values [dict get $corners slow]
  }
  expr { ([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0 }
}

proc copy_balance { label copies chain offsets } {
  set midpoints [dict create]
  foreach corner $::env(CORNERS) {
    dict set midpoints $corner [copy_balance_view_midpoint $corner]
  }
  if { ![dict exists $midpoints slow] } {
    error "COPY BALANCE: the slow corner is not loaded."
  }
  set length [llength $chain]
  set count [copy_balance_count $chain]
  copy_balance_set $chain $count
  set readings [dict create]
  proc read_at { chain count copies offsets midpoints } {
    copy_balance_set $chain $count
    copy_balance_gaps $copies $offsets $midpoints
  }
  set gaps [read_at $chain $count $copies $offsets $midpoints]
  dict set readings $count $gaps
  utl::info FLW 1005 "$label: copy gaps at count $count ([copy_balance_describe $count $length]), [copy_balance_format $gaps] ps (worst [format %.1f [copy_balance_worst $gaps]])."

  # Slope from one trial of four buffers more (or fewer).
  set centre [copy_balance_centre $gaps]
  set trial [expr { $centre > 0 ? min($length, $count + 4) : max(-$length, $count - 4) }]
  if { $trial != $count } {
    set trial_gaps [read_at $chain $trial $copies $offsets $midpoints]
    dict set readings $trial $trial_gaps
    set slope [expr { ([copy_balance_centre $trial_gaps] - $centre) / double($trial - $count) }]
    utl::info FLW 1006 [format "%s: count %d, %s ps; %.1f ps at SS a step of the count." $label $trial \
      [copy_balance_format $trial_gaps] $slope]
    if { $slope < -0.5 } {
      set guess [expr { int(round($count - $centre / $slope)) }]
      set guess [expr { max(-$length, min($length, $guess)) }]
      if { ![dict exists $readings $guess] } {
        dict set readings $guess [read_at $chain $guess $copies $offsets $midpoints]
      }
    }
  }

  # Single steps from the best reading while the worst gap falls.
  for { set step 0 } { $step < 8 } { incr step } {
    set best {}
    dict for {number reading} $readings {
      if { $best == {} || [copy_balance_worst $reading] < [copy_balance_worst [dict get $readings $best]] } {
        set best $number
      }
    }
    set moved 0
    foreach next [list [expr { $best - 1 }] [expr { $best + 1 }]] {
      if { $next < -$length || $next > $length || [dict exists $readings $next] } {
        continue
      }
      dict set readings $next [read_at $chain $next $copies $offsets $midpoints]
      set moved 1
    }
    if { !$moved } {
      break
    }
  }
  set best {}
  dict for {number reading} $readings {
    if { $best == {} || [copy_balance_worst $reading] < [copy_balance_worst [dict get $readings $best]] } {
      set best $number
    }
  }
  set gaps [read_at $chain $best $copies $offsets $midpoints]
  utl::info FLW 1007 [format "%s: count %d, %s (readings at %s), copy gaps %s ps (worst %.1f)." \
    $label $best [copy_balance_describe $best $length] [join [lsort -integer [dict keys $readings]] {, }] \
    [copy_balance_format $gaps] [copy_balance_worst $gaps]]
}

# The chain ahead of the register tree, in order from the clock port, but
# for its last buffer, which the tree step sized on its own.
proc copy_balance_chain { } {
  set block [ord::get_db_block]
  set chain {}
  for { set i 0 } { $i < 64 } { incr i } {
    set inst [$block findInst partition_latency$i]
    if { $inst != "NULL" } {
      lappend chain $inst
    }
  }
  if { [llength $chain] < 2 } {
    error "COPY BALANCE: the register tree has [llength $chain] delay buffers ahead of it."
  }
  set master [[lindex $chain 0] getMaster]
  set body {}
  foreach inst [lrange $chain 0 end-1] {
    if { [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} family] &&
         $family == [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}] } {
      lappend body $inst
    }
  }
  return $body
}

proc copy_balance_copies { } {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "cpr_tributary" } {
      lappend copies [$inst getName]
    }
  }
  return $copies
}
