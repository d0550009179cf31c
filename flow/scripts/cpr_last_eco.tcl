# LAST MISSES
# The Vt swap ECO keeps the top's registers and clock buffers at their Vt.
# A register whose output net is over the slew limit, and a hold miss
# whose data path is already at the slowest Vt, are left to this stage,
# which changes the Vt of those registers and of the capturing leaf
# buffers alone, so the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAST_ECO_SOURCE) $::env(LAST_ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set eco_spef $::env(RESULTS_DIR)/$::env(LAST_ECO_SPEF)
set eco_spef_extracted 1
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl

report_eco "before the last misses"
set margin $::env(LAST_ECO_HOLD_MARGIN)

proc faster_vt { master } {
  foreach {from to} {R L L SL} {
    if { [regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" other] } {
      return $other
    }
  }
  return ""
}

proc output_pin { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] == "output" } {
      return $pin
    }
  }
  return ""
}

proc slacks { pins kind } {
  set values {}
  foreach pin $pins {
    set slack [get_property $pin $kind]
    lappend values [expr { $slack == "INF" ? 1e9 : $slack }]
  }
  return $values
}

# A step is kept when every hold slack that it touches stays over the
# margin and every setup slack over zero, or over its reading before the
# step where that was already lower.
proc try_step { inst hold_pins setup_pins } {
  global margin
  set master [get_property $inst ref_name]
  set fast [faster_vt $master]
  if { $fast == "" } {
    return 0
  }
  set hold_before [slacks $hold_pins slack_min]
  set setup_before [slacks $setup_pins slack_max]
  replace_cell $inst [lindex [get_lib_cells */$fast] 0]
  set hold_after [slacks $hold_pins slack_min]
  set setup_after [slacks $setup_pins slack_max]
  set kept 1
  foreach before $hold_before after $hold_after {
    if { $after < min($margin, $before) } {
      set kept 0
    }
  }
  foreach before $setup_before after $setup_after {
    if { $after < min(0.0, $before) } {
      set kept 0
    }
  }
  set worst_before [tcl::mathfunc::min {*}$hold_before]
  set worst_after [tcl::mathfunc::min {*}$hold_after]
  if { !$kept } {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    utl::info FLW 1021 [format "Last ECO: %s kept as %s (worst hold %.1f ps before, %.1f ps as %s)." \
      [get_full_name $inst] $master $worst_before $worst_after $fast]
    return 0
  }
  utl::info FLW 1022 [format "Last ECO: %s from %s to %s, worst hold %.1f ps before and %.1f ps after." \
    [get_full_name $inst] $master $fast $worst_before $worst_after]
  return 1
}

proc input_pins { inst } {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] == "input" && ![string match */CLK [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# SLEW FROM REGISTERS
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $text "\n"] {
  if { ![string match "*(VIOLATED)*" $line] } {
    continue
  }
  set pin [sta::find_pin [lindex $line 0]]
  if { $pin == "NULL" || $pin == "" } {
    utl::error FLW 1020 "Last ECO: no timing pin [lindex $line 0]."
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [[[$driver getInst] getMaster] isSequential] } {
    dict set drivers [[$driver getInst] getName] 1
  }
}
set slew_steps 0
foreach name [dict keys $drivers] {
  set inst [sta::find_instance $name]
  incr slew_steps [try_step $inst [list [output_pin $inst]] [input_pins $inst]]
}
utl::info FLW 1023 "Last ECO: [dict size $drivers] registers drive nets over the slew limit, $slew_steps stepped."

# HOLD AT LATE LEAVES
# The capturing register's leaf buffer steps to a faster Vt. Its other
# registers then launch earlier too, so their outputs are watched with
# the endpoint. Only paths from clk to clk are taken, those whose clock
# path starts at the clk port: with both corners loaded, this session
# reads the paths from the register clock at FF with the slow latency to
# its gate, as the ECO before routing does, and those misses are not
# real. The paths' pins are read before any other query, which can make
# the path objects stale.
set hold_ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 \
  -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
foreach path_end $hold_ends {
  set source [lindex [[$path_end path] pins] end]
  if { [$source is_top_level_port] && [get_full_name $source] == "clk" &&
       [get_name [$path_end target_clk]] == "clk" } {
    lappend endpoints [get_full_name [$path_end pin]]
  }
}
set leaf_steps 0
foreach name $endpoints {
  set endpoint [sta::find_pin $name]
  set inst [$endpoint instance]
  if { [$endpoint is_top_level_port] || ![[[sta::sta_to_db_inst $inst] getMaster] isSequential] } {
    continue
  }
  set clock_net [[sta::sta_to_db_inst $inst] findITerm CLK]
  if { $clock_net == "NULL" || [$clock_net getNet] == "NULL" } {
    continue
  }
  set driver [[$clock_net getNet] getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] findITerm Y] == "NULL" } {
    continue
  }
  set leaf [sta::find_instance [[$driver getInst] getName]]
  set hold_pins [list $endpoint]
  set setup_pins {}
  foreach iterm [[[[$driver getInst] findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set register [sta::find_instance [[$iterm getInst] getName]]
      set output [output_pin $register]
      if { $output != "" } {
        lappend hold_pins $output
      }
      lappend setup_pins {*}[input_pins $register]
    }
  }
  while { [get_property $endpoint slack_min] < $margin && [try_step $leaf $hold_pins $setup_pins] } {
    incr leaf_steps
  }
}
utl::info FLW 1024 "Last ECO: [llength $endpoints] hold endpoints under zero, $leaf_steps leaf steps."

report_eco "after the last misses"
write_db $::env(RESULTS_DIR)/$::env(LAST_ECO_RESULT)
