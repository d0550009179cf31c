source $::env(FLOW_SCRIPTS)/sta_pins.tcl

# NETS KEPT FROM REPAIR
# Run 32's second setup repair, after the copy balance had swapped clock
# tree cells, put a buffer (rebuffer3202) into the register tree, which
# left 20 registers behind a leaf of 77.5 ps slew and moved the register
# that the port budgets took as their reference 100 ps past the mean. The
# repairs after the balance also swapped its RVT buffers back to SLVT.
# The clock nets and the cells that drive them are therefore dont_touch
# for every repair.
proc protect_clock_nets { } {
  set names {}
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend names [$net getName]
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && ![[[$driver getInst] getMaster] isBlock] } {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  set ::eco_protected_clock_nets $names
  set ::eco_protected_clock_cells [lsort -unique $drivers]
  # One name a call: see sta_pins.tcl for what a list of names can lose.
  foreach name $names {
    set_dont_touch [get_nets $name]
  }
  foreach name $::eco_protected_clock_cells {
    set_dont_touch [get_cells $name]
  }
  utl::info FLW 1009 "Clock nets kept from repair: [llength $names], with [llength $::eco_protected_clock_cells] cells that drive them."
}

proc release_clock_nets { } {
  if { [info exists ::eco_protected_clock_nets] } {
    foreach name $::eco_protected_clock_nets {
      unset_dont_touch [get_nets $name]
    }
  }
  if { [info exists ::eco_protected_clock_cells] } {
    foreach name $::eco_protected_clock_cells {
      unset_dont_touch [get_cells $name]
    }
  }
  set ::eco_protected_clock_nets {}
  set ::eco_protected_clock_cells {}
}

# PARTITION RESET LINKS
# The partitions' reset register launches early (ECO_EARLY_REGISTERS), so
# its paths to the top's own registers need hold delay, and the hold repair
# put it on the register's output, ahead of the links to the partitions:
# in run 32 five buffers there (88 ps at SS) took the early launch back,
# and the link to tributary 3's rst_n missed setup by 30.7 ps while the
# partitions' pins kept 59 ps and more of hold without them. For the hold
# repair, the nets from each early register through buffers and inverters
# to the partition pins are dont_touch, and any other load on them first
# gets a buffer of its own, so that the hold delay goes on the top's
# branches.
proc partition_link_nets { registers } {
  set block [ord::get_db_block]
  set starts {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend starts [$iterm getNet]
      }
    }
  }
  # Walk forward through buffers and inverters, keeping each net's parent.
  set parent [dict create]
  set queue $starts
  foreach net $starts {
    dict set parent [$net getName] {}
  }
  set ends {}
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getName] == "cpr_tributary" } {
        lappend ends [$net getName]
        continue
      }
      if { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set next [$output getNet]
      if { ![dict exists $parent [$next getName]] } {
        dict set parent [$next getName] [$net getName]
        lappend queue $next
      }
    }
  }
  # The nets on the way to a partition pin.
  set link_nets [dict create]
  foreach name $ends {
    while { $name != {} && ![dict exists $link_nets $name] } {
      dict set link_nets $name 1
      set name [dict get $parent $name]
    }
  }
  return [dict keys $link_nets]
}

proc protect_partition_links { registers } {
  set block [ord::get_db_block]
  set names [partition_link_nets $registers]
  set isolated 0
  foreach name $names {
    set net [$block findNet $name]
    set others {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "cpr_tributary" } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getName] in $names } {
        continue
      }
      lappend others $iterm
    }
    if { $others != {} } {
      lassign [[[lindex $others 0] getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      # The net takes a name of its own: insert_buffer numbers both from
      # one count, and in run 33 the net reset_branch3202 shared its name
      # with the buffer reset_branch3202, so that the Vt swap ECO's SPEF
      # reader took its nodes for that buffer's pins (STA-1652) and lost
      # parts of six nets.
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [iterm_pins $others] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name reset_branch -net_name reset_branch_net
      incr isolated [llength $others]
    }
  }
  set ::eco_protected_link_nets $names
  foreach name $names {
    set_dont_touch [get_nets $name]
  }
  utl::info FLW 1010 "Partition reset links kept from hold repair: [llength $names] nets; $isolated other loads on them moved behind buffers."
}

proc release_partition_links { } {
  if { [info exists ::eco_protected_link_nets] } {
    foreach name $::eco_protected_link_nets {
      unset_dont_touch [get_nets $name]
    }
  }
  set ::eco_protected_link_nets {}
}
