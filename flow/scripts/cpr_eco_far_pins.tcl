# FAR PORTS AND PARTITION PINS
# Sourced by the top's ECO before repair_design, with placement parasitics
# estimated and the dictionary masters (instance name to master) in scope.
#
# repair_design left every net whose slow load is a top-level output port
# or a partition pin: run 25 signed off with scan outputs at up to 749 ps
# and tributary 3's ramp_phase pins at 566 ps against 200 ps, and on run
# 22's global-routed top the repair found none of them (placement
# estimate: 1,136 ps at scan_out[33], whose port buffer stood next to
# tributary 3's lockup latch, 400 um from its port). The resizer counts
# the limit only at cell pins. So a port buffer whose port reads over
# ECO_FAR_PIN_SLEW moves to its port, and a partition pin that reads over
# it gets a buffer of its own beside it. The long wire then runs between
# cells, where repair_design buffers it, and the legalizer takes buffers
# that stand over a partition to the nearest rows (cpr_legalize.tcl).
#
# The resizer does not buffer a net that a tie cell drives, so a far
# partition pin on a constant gets a tie cell beside it instead: the tie
# cell itself moves there when the pin is its only load, and otherwise a
# new tie cell of the same kind drives the pin alone. A port buffer that
# is dont_touch (reg_clk_out's, which the tree step balances) stays where
# it is and is listed as left.
proc far_pin_location { box master } {
  # The cell's origin that puts it inside the core as near to the box's
  # centre as the core allows, in DBU.
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  return [list $x $y]
}

set far_limit $::env(ECO_FAR_PIN_SLEW)
set far_block [ord::get_db_block]
set far_dbu [$far_block getDbUnitsPerMicron]
set far_moved 0
set far_buffers 0
set far_ties 0
set far_left {}

foreach bterm [$far_block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set port [get_ports [$bterm getName]]
  if { [get_property $port slew_max] <= $far_limit } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
       [llength [$net getITerms]] != 1 } {
    lappend far_left [$bterm getName]
    continue
  }
  set inst [$driver getInst]
  if { [$inst isDoNotTouch] || [$net isDoNotTouch] } {
    lappend far_left [$bterm getName]
    continue
  }
  lassign [far_pin_location [$bterm getBBox] [$inst getMaster]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # A moved cell is legalized like a new one.
  dict unset masters [$inst getName]
  incr far_moved
}
estimate_parasitics -placement

foreach partition [$far_block getInsts] {
  if { [[$partition getMaster] getName] != "cpr_tributary" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin_name "[$partition getName]/[[$iterm getMTerm] getName]"
    set loads {}
    if { [$iterm isInputSignal] } {
      if { [get_property [get_pins $pin_name] slew_max] > $far_limit } {
        set loads [list $pin_name]
      }
    } elseif { [$iterm isOutputSignal] && [llength [$net getBTerms]] == 0 } {
      set worst 0
      set pins {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
          lappend pins $name
          set worst [expr { max($worst, [get_property [get_pins $name] slew_max]) }]
        }
      }
      if { $worst > $far_limit } {
        set loads $pins
      }
    }
    if { $loads == {} } {
      continue
    }
    set box [$iterm getBBox]
    set driver [$net getFirstOutput]
    if { [$iterm isInputSignal] && $driver != "NULL" &&
         [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      set tie [$driver getInst]
      if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
        # The tie cell serves other loads too: a new one drives this pin.
        set name far_pin_tie_$far_ties
        while { [$far_block findInst $name] != "NULL" || [$far_block findNet ${name}_net] != "NULL" } {
          append name _
        }
        set new_tie [odb::dbInst_create $far_block [$tie getMaster] $name]
        set tie_net [odb::dbNet_create $far_block ${name}_net]
        $iterm disconnect
        $iterm connect $tie_net
        [$new_tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        set tie $new_tie
      }
      lassign [far_pin_location $box [$tie getMaster]] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict unset masters [$tie getName]
      incr far_ties
      continue
    }
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $far_dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $far_dbu }]]
    set load_pins [named_pins $loads]
    if { [catch { insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins -location $location \
                    -buffer_name far_pin_buffer -net_name far_pin_net } message] } {
      utl::warn FLW 977 "No buffer beside $pin_name: $message"
      lappend far_left $pin_name
      continue
    }
    incr far_buffers
  }
}
if { $far_ties > 0 } {
  # New tie cells take their supplies from the block's connection rules.
  global_connect
}
estimate_parasitics -placement
utl::info FLW 976 "Far pins over $far_limit ps: $far_moved port buffers moved to their ports, $far_buffers buffers put beside partition pins, $far_ties tie cells put beside partition pins, [llength $far_left] left ([join $far_left { }])."
