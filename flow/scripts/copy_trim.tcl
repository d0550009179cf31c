# COPY TRIM
# The copy balance (copy_balance.tcl) sets one chain for the top's
# registers, so it moves every copy's gap alike and leaves their spread:
# run 34's Vt swap ECO read the copies at +0.8 to +17.7 ps at SS and -18.7
# to -11.5 ps at FF after it, and the flat check then read tributary 3's
# symbol port registers 20.7 ps ahead of the reference at FF, against the
# 20 ps that the partition's port budgets leave. Each copy's clock comes
# through a few buffers of its own below the last shared net (its
# repeaters and its clk driver). Their Vt moves that copy alone, and more
# at SS than at FF, so each copy's worst gap over both corners is brought
# down one buffer at a time: each buffer takes in turn each Vt of its
# master that may be used, and keeps the one that reads the smallest worst
# gap. A Vt swap keeps the cell's place and wires, so this serves on a
# routed database. Needs copy_balance.tcl and /opt/signoff/sdc.tcl.

# The buffers that clock one copy alone, from its clk pin's driver up to
# the last net with a single load.
proc copy_trim_branch { copy } {
  set block [ord::get_db_block]
  set net [[[$block findInst $copy] findITerm clk] getNet]
  set branch {}
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    lappend branch $inst
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 || [llength [$net getBTerms]] != 0 } {
      break
    }
  }
  return $branch
}

proc copy_trim_worst { copy means midpoints offsets } {
  set worst 0.0
  set text {}
  foreach corner $::env(CORNERS) {
    set gap [expr { [copy_balance_pin_time $copy/clk $corner] + [dict get $midpoints $corner] \
      - [dict get $means $corner] + [dict get $offsets $corner] }]
    set worst [expr { max($worst, abs($gap)) }]
    lappend text [format %+.1f $gap]
  }
  return [list $worst [join $text /]]
}

proc copy_trim { label copies offsets } {
  set means [dict create]
  set midpoints [dict create]
  foreach corner $::env(CORNERS) {
    dict set means $corner [mean_clock_arrival clk $corner]
    dict set midpoints $corner [copy_balance_view_midpoint $corner]
  }
  foreach copy $copies {
    set branch [copy_trim_branch $copy]
    if { $branch == {} } {
      utl::error FLW 1013 "$label: $copy has no clock buffer of its own."
    }
    lassign [copy_trim_worst $copy $means $midpoints $offsets] before before_text
    set branch_masters {}
    foreach inst $branch {
      set kept [copy_balance_flavor [[$inst getMaster] getName]]
      lassign [copy_trim_worst $copy $means $midpoints $offsets] best
      foreach flavor {SL L R} {
        regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" other
        if { $flavor == $kept || ![usable $other] || [get_lib_cells -quiet */$other] == {} } {
          continue
        }
        copy_balance_swap $inst $flavor
        set worst [lindex [copy_trim_worst $copy $means $midpoints $offsets] 0]
        if { $worst < $best - 0.05 } {
          set best $worst
          set kept $flavor
        } else {
          copy_balance_swap $inst $kept
        }
      }
      lappend branch_masters "[$inst getName] [[$inst getMaster] getName]"
    }
    lassign [copy_trim_worst $copy $means $midpoints $offsets] after after_text
    utl::info FLW 1014 [format "%s: %s gaps %s ps before, %s after (worst %.1f to %.1f), with %s." \
      $label $copy $before_text $after_text $before $after [join $branch_masters {, }]]
  }
}
