# COPY BALANCE
# The gap of a partition copy is the mean clock arrival of its flops minus
# the mean arrival of the top's registers on clk, in ps. The timing view
# gives the flops' arrival behind the copy's clk pin as its clock tree path
# (midpoint of min and max). The tree step balances the gaps with the chain
# of delay buffers ahead of the register tree (partition_latency*), on
# placement parasitics; the ECO then sizes the top's clock leaves up, and
# routing changes the wires, so the gaps move after the tree step. On run
# 31 the flat check read the copies 52.5 to 72.4 ps late at SS and 7.0 to
# 14.1 ps late at FF, against 20 ps.
#
# copy_balance changes only the Vt of the chain's buffers, so it needs no
# placement and serves on a routed database too. An RVT buffer adds more
# delay at SS than at FF, which also narrows the gap between the corners.
# offsets holds, per corner, the correction from the session's reading of
# a gap to the flat check's (the caller's calibration).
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

# chain: the chain's buffers in order, all of one size. Its first count
# buffers are set to RVT and the rest to SLVT; an RVT buffer amid RVT
# neighbours adds far more delay at SS than at FF (run 31's repaired top:
# 17 of 19 at RVT moved the gaps by -138 ps at SS and -30 ps at FF, where a
# lone swap read +2.9 ps and -0.2 ps), so the count is found by reading the gaps,
# not from one buffer's delay. A first reading and one trial set the slope
# of the SS gaps' centre against the count, the count at their zero is
# read, and single steps then follow the worst gap down.
proc copy_balance_set { chain count } {
  set index 0
  foreach inst $chain {
    copy_balance_swap $inst [expr { $index < $count ? "R" : "SL" }]
    incr index
  }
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
  set count 0
  foreach inst $chain {
    if { [copy_balance_flavor [[$inst getMaster] getName]] == "R" } {
      incr count
    }
  }
  copy_balance_set $chain $count
  set readings [dict create]
  proc read_at { chain count copies offsets midpoints } {
    copy_balance_set $chain $count
    copy_balance_gaps $copies $offsets $midpoints
  }
  set gaps [read_at $chain $count $copies $offsets $midpoints]
  dict set readings $count $gaps
  utl::info FLW 1005 "$label: copy gaps with $count of $length chain buffers at RVT, [copy_balance_format $gaps] ps (worst [format %.1f [copy_balance_worst $gaps]])."

  # Slope from one trial of four buffers more (or fewer).
  set centre [copy_balance_centre $gaps]
  set trial [expr { $centre > 0 ? min($length, $count + 4) : max(0, $count - 4) }]
  if { $trial != $count } {
    set trial_gaps [read_at $chain $trial $copies $offsets $midpoints]
    dict set readings $trial $trial_gaps
    set slope [expr { ([copy_balance_centre $trial_gaps] - $centre) / double($trial - $count) }]
    utl::info FLW 1006 [format "%s: %d at RVT, %s ps; %.1f ps at SS for each RVT buffer." $label $trial \
      [copy_balance_format $trial_gaps] $slope]
    if { $slope < -0.5 } {
      set guess [expr { int(round($count - $centre / $slope)) }]
      set guess [expr { max(0, min($length, $guess)) }]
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
      if { $next < 0 || $next > $length || [dict exists $readings $next] } {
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
  utl::info FLW 1007 [format "%s: %d of %d chain buffers at RVT (readings at %s), copy gaps %s ps (worst %.1f)." \
    $label $best $length [join [lsort -integer [dict keys $readings]] {, }] [copy_balance_format $gaps] \
    [copy_balance_worst $gaps]]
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
