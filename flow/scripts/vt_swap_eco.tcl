source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_ECO_SOURCE) $::env(VT_ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set eco_spef $::env(RESULTS_DIR)/5_5_vt_input.spef
set eco_spef_extracted 1
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl

report_eco "before swaps"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Scan flops are on the don't-use list only to keep them out of synthesis,
# which the scan swap follows, so a scan flop may take its own Vt twin.
proc usable { master } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { $pattern != "SDF*" && [string match $pattern $master] } {
      return 0
    }
  }
  return 1
}

# The master one Vt step along STEPS, pairs of from and to flavours
proc vt_step { master steps } {
  foreach {from to} $steps {
    if { [regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" other] && [usable $other] } {
      return $other
    }
  }
  return ""
}

# COPY BALANCE
# The copies' gaps behind the top's registers are read here on the
# extracted wires, and the chain ahead of the register tree takes the Vt
# that brings them nearest zero (copy_balance.tcl). Its buffers keep their
# place, so only the Vt changes. The offsets take the reading to the flat
# check's.
if { [info exists ::env(VT_ECO_COPY_BALANCE)] && $::env(VT_ECO_COPY_BALANCE) } {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_SCRIPTS)/copy_balance.tcl
  copy_balance "Vt ECO" [copy_balance_copies] [copy_balance_chain] $::env(VT_ECO_COPY_GAP_OFFSET)
  # Each copy's own clock buffers then take the Vt that brings its worst
  # gap nearest zero (copy_trim.tcl).
  source $::env(FLOW_SCRIPTS)/copy_trim.tcl
  copy_trim "Vt ECO" [copy_balance_copies] $::env(VT_ECO_COPY_GAP_OFFSET)
  report_eco "after the copy balance"
}

# CLOCK LEAVES
# The ECO sizes each register's leaf buffer on placement parasitics
# (ECO_CLOCK_SLEW, 75 ps at SS), and routing adds to the leaf's wires: run
# 34's sign-off read 63.8 ps of clock slew at TT at seven pins of one
# CORDIC leaf (clkbuf_leaf_35_clk_regs, a BUFx8 of 21 registers, 85.0 ps
# at SS on the extracted wires) against 60 ps. A larger buffer would need
# new placement and routing; a faster Vt keeps both. Each leaf buffer
# whose registers' clock pins read over VT_ECO_CLOCK_SLEW at SS steps to a
# faster Vt until they do not, or it is SLVT. Its registers then clock a
# little earlier, which the swaps below see. The step runs where the
# setting is made (the top).
proc leaf_clock_slew { inst } {
  set worst 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

if { [info exists ::env(VT_ECO_CLOCK_SLEW)] } {
  set leaf_drivers [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if { $driver != "NULL" && [[$driver getInst] findITerm Y] != "NULL" } {
      dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set leaf_steps 0
  dict for {name inst} $leaf_drivers {
    set before [leaf_clock_slew $inst]
    if { $before <= $::env(VT_ECO_CLOCK_SLEW) } {
      continue
    }
    set first [[$inst getMaster] getName]
    while { [leaf_clock_slew $inst] > $::env(VT_ECO_CLOCK_SLEW) } {
      set faster [vt_step [[$inst getMaster] getName] {R L L SL}]
      if { $faster == "" } {
        break
      }
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$faster] 0]
      incr leaf_steps
    }
    utl::info FLW 1015 [format "Clock leaf %s: %.1f ps at SS as %s, %.1f ps as %s." $name $before $first \
      [leaf_clock_slew $inst] [[$inst getMaster] getName]]
  }
  utl::info FLW 1016 "Clock leaves over $::env(VT_ECO_CLOCK_SLEW) ps at SS: $leaf_steps Vt steps."
}

# SWAPS
# A cell of another Vt has the same layout but for its implant, so a swap
# needs no legalization and no new routing. The resizer's own Vt move stops
# on a routed database (a crash in the global router's callback), so each
# failing path's cells go to SLVT here, worst path first, until the path
# meets the margin or has no cell left to swap.

proc slvt_master { master } {
  if { [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast] && [usable $fast] } {
    return $fast
  }
  return ""
}


# The pins of each path are taken before any other query, which can make
# the path objects stale. A path's cells are its capturing register and the
# data path back to the launching register, macro or port.
proc data_path_instances { path_ends } {
  set pin_lists {}
  foreach path_end $path_ends {
    lappend pin_lists [[$path_end path] pins]
  }
  set instances [dict create]
  foreach pins $pin_lists {
    set endpoint [lindex $pins 0]
    if { ![$endpoint is_top_level_port] } {
      set inst [$endpoint instance]
      if { [[[sta::sta_to_db_inst $inst] getMaster] isSequential] } {
        dict set instances [get_full_name $inst] $inst
      }
    }
    foreach pin $pins {
      if { [$pin is_top_level_port] } {
        break
      }
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [$pin instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      dict set instances [get_full_name $inst] $inst
      if { [$master isBlock] || [$master isSequential] } {
        break
      }
    }
  }
  return $instances
}

# A cell that drives a clock net keeps its Vt in the swap passes below,
# since a swap would move the tree's arrivals; only the copy balance above
# changes the clock tree.
proc drives_clock { db_inst } {
  foreach iterm [$db_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# SLVT SHARE
# At most 32% of the logic cells may be SLVT, so the swaps stop at the
# flow's cap below that.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  incr logic_cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_cells
  }
}
set slvt_cap [expr { int($logic_cells * $::env(VT_ECO_SLVT_MAX) / 100.0) }]
utl::info FLW 984 "SLVT cells before the swaps: $slvt_cells of $logic_cells, cap $slvt_cap."

# SLVT RECOVERY
# The top's ECO repair had taken the share to 33.9% (run 18). SLVT cells
# with the most setup slack go back to LVT, down to the recovery target,
# which leaves room under the cap for the swaps below. Clock tree cells
# keep their Vt, since a swap would move the tree's arrivals.
set recover_target [expr { int($logic_cells * $::env(VT_ECO_SLVT_RECOVER) / 100.0) }]
set recover_slack $::env(VT_ECO_RECOVER_SLACK)
set spare_cells {}
if { $slvt_cells > $recover_target } {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match *_ASAP7_75t_SL $master] || [drives_clock $inst] } {
      continue
    }
    set worst {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if { $worst == {} || $slack < $worst } {
          set worst $slack
        }
      }
    }
    if { $worst != {} && $worst > $recover_slack && [usable [regsub {_SL$} $master {_L}]] } {
      lappend spare_cells [list $worst $inst [regsub {_SL$} $master {_L}]]
    }
  }
}
set recovered 0
foreach spare [lsort -real -decreasing -index 0 $spare_cells] {
  if { $slvt_cells <= $recover_target } {
    break
  }
  lassign $spare slack inst slower
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$slower] 0]
  incr slvt_cells -1
  incr recovered
}
utl::info FLW 986 "SLVT cells taken back to LVT: $recovered of [llength $spare_cells] with more than $recover_slack ps of setup slack; SLVT cells now $slvt_cells."
report_worst_slack -max -digits 1

# The path ends are collected before any swap, since a swap makes them
# stale. Swaps go through the timer's replace_cell, which keeps its graph up
# to date.
set margin $::env(VT_ECO_SETUP_MARGIN)

# The top's functional SDC holds scan_en at 0, so shift paths go untimed
# here. Swaps of the averaging loop's registers left the scan inputs that
# they drive 5.7 to 23.6 ps short of hold in every test mode (run 29), so
# the top keeps its registers' Vt.
set skip_registers [expr { [info exists ::env(VT_ECO_SKIP_REGISTERS)] && $::env(VT_ECO_SKIP_REGISTERS) }]
for { set pass 1 } { $pass <= 20 } { incr pass } {
  set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack]
  set candidates [data_path_instances $path_ends]
  set changed 0
  foreach inst [dict values $candidates] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if { ($skip_registers && [$master isSequential]) || [drives_clock [sta::sta_to_db_inst $inst]] } {
      continue
    }
    set fast [slvt_master [$master getName]]
    if { $fast != "" && $slvt_cells < $slvt_cap } {
      replace_cell $inst [lindex [get_lib_cells */$fast] 0]
      incr slvt_cells
      incr changed
    }
  }
  utl::info FLW 981 "Vt swap pass $pass: [llength $path_ends] endpoints under the margin, $changed cells swapped."
  report_worst_slack -max -digits 1
  if { $changed == 0 } {
    break
  }
}

# SLEW
# Strip nets that the detailed router detoured reached up to 345 ps of slew
# at SS against 200 ps, behind drivers of RVT and LVT (run 29). Each pin
# over the limit gives its net's driver the next faster Vt, SLVT only under
# the cap, for as long as the misses keep falling. Cells that the hold
# swaps below slowed are left alone.
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc slew_pass { exclude } {
  global slvt_cap slvt_cells skip_registers
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set pins [slew_violators]
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if { $pin == {} } {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin == "NULL" || [$db_pin getNet] == "NULL" || [[$db_pin getNet] getSigType] == "CLOCK" } {
        continue
      }
      set driver [[$db_pin getNet] getFirstOutput]
      if { $driver != "NULL" } {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] || [dict exists $exclude $name] ||
           ($skip_registers && [[$inst getMaster] isSequential]) } {
        continue
      }
      set fast [vt_step $master {R L L SL}]
      if { $fast == "" || ([string match *_SL $fast] && $slvt_cells >= $slvt_cap) } {
        continue
      }
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$fast] 0]
      if { [string match *_SL $fast] } {
        incr slvt_cells
      }
      incr changed
    }
    utl::info FLW 987 "Slew pass $pass: [llength $pins] pins over the limit, $changed drivers made faster."
    if { $changed == 0 } {
      break
    }
  }
}

slew_pass [dict create]

# HOLD
# A swap that makes a hold path fail is taken back, since a hold repair
# would need new cells and new routing. With both corners loaded the
# register clock's hold reads up to 250 ps worse than sign-off reads it, so
# only misses within the hold window count, here and below.
set hold_window $::env(VT_ECO_HOLD_WINDOW)
set hold_ends [find_timing_paths -path_delay min -slack_max 0 -slack_min -$hold_window \
  -group_path_count 5000 -endpoint_path_count 1]
set reverted [dict create]
dict for {name inst} [data_path_instances $hold_ends] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [lindex [dict get $masters [$db_inst getName]] 0]
  if { [[$db_inst getMaster] getName] != $master } {
    dict set reverted $name [list $inst $master]
  }
}
dict for {name change} $reverted {
  lassign $change inst master
  if { [string match *_SL [[[sta::sta_to_db_inst $inst] getMaster] getName]] && ![string match *_SL $master] } {
    incr slvt_cells -1
  }
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
utl::info FLW 982 "Swaps taken back for hold: [dict size $reverted]."

# HOLD SWAPS
# A path that misses hold within the window takes a slower Vt on the cell
# nearest its endpoint whose own setup slack can spare the delay. A real
# miss beyond the window needs buffers.
set spare $::env(VT_ECO_SETUP_SPARE)
set slowed [dict create]
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set hold_ends [find_timing_paths -path_delay min -slack_max 0 -slack_min -$hold_window \
    -group_path_count 5000 -endpoint_path_count 1]
  set pin_lists {}
  foreach path_end $hold_ends {
    lappend pin_lists [[$path_end path] pins]
  }
  set changed 0
  foreach pins $pin_lists {
    foreach pin $pins {
      if { [$pin is_top_level_port] } {
        break
      }
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      set slow [vt_step [[$db_inst getMaster] getName] {SL L L R}]
      if { $slow != "" && [get_property $pin slack_max] > $spare && ![drives_clock $db_inst] } {
        replace_cell [$pin instance] [lindex [get_lib_cells */$slow] 0]
        dict set slowed [$db_inst getName] 1
        incr changed
        break
      }
      if { [[$db_inst getMaster] isSequential] } {
        break
      }
    }
  }
  utl::info FLW 983 "Hold swap pass $pass: [llength $hold_ends] endpoints, $changed cells slowed."
  if { $changed == 0 } {
    break
  }
}

slew_pass $slowed
utl::info FLW 988 "Pins over the slew limit after the swaps: [llength [slew_violators]]."

# Any change but a Vt swap in place stops the stage.
proc cell_family { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "VT ECO: $name was added."
  }
  lassign [dict get $masters $name] master location
  set new_master [[$inst getMaster] getName]
  if { [$inst getLocation] != $location } {
    error "VT ECO: $name moved."
  }
  if { $new_master != $master } {
    if { [cell_family $new_master] != [cell_family $master] } {
      error "VT ECO: $name changed from $master to $new_master."
    }
    incr swapped
  }
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  error "VT ECO: cells were removed."
}
utl::info FLW 980 "Cells swapped to another Vt: $swapped. SLVT cells: $slvt_cells of $logic_cells (counted before the hold swaps)."

report_eco "after swaps"

write_db $::env(RESULTS_DIR)/5_route_vt.odb
