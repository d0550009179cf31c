# PLACED DESIGN CHECK
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "CHECK FAIL $message"
}

# CONSTRAINTS
# The committed SDC is read as written, because the flow's own copy is
# rewritten by the timer and drops every object that matched nothing.
sta::redirect_string_begin
set sdc_error [catch { read_sdc $::env(SDC_FILE) } sdc_message]
set sdc_log [sta::redirect_string_end]
if { $sdc_error } {
  fail "SDC does not read: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR|Warning|Error} $line] } {
    fail "SDC: [string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
if { $setup_log != "" } {
  foreach line [lrange [split $setup_log "\n"] 0 40] {
    fail "check_setup: $line"
  }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
         [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      fail "macro $name stands on row [$row getName]"
      break
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 20 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $open_supplies > 20 } {
  fail "$open_supplies supply pins are unconnected in all"
}

# Cells stand on rows only from detailed placement on. Before that the grid is
# checked with its fixed cells alone.
set grid_args {}
if { [string match {[12]_*} $stage] || [string match {3_[1-4]_*} $stage] } {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_args } message] } {
    fail "supply $net: $message"
  }
}

# Each M4 supply bar of a macro must carry a via from the grid.
foreach inst $macros {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] == "NULL" } {
      continue
    }
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          continue
        }
        set via [$wire getTechVia]
        if { $via == "NULL" } {
          set via [$wire getBlockVia]
        }
        if { [[$via getBottomLayer] getName] == "M4" } {
          lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] != "M4" } {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        switch [$inst getOrient] {
          R0 {}
          MY { lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2 }
          MX { lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2 }
          R180 {
            lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
            lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
          }
          default { fail "macro [$inst getName] has orientation [$inst getOrient]" }
        }
        set x1 [expr { $x1 + [$box xMin] }]
        set x2 [expr { $x2 + [$box xMin] }]
        set y1 [expr { $y1 + [$box yMin] }]
        set y2 [expr { $y2 + [$box yMin] }]
        set fed 0
        foreach via $vias {
          lassign $via via_x1 via_y1 via_x2 via_y2
          if { $via_x1 < $x2 && $x1 < $via_x2 && $via_y1 < $y2 && $y1 < $via_y2 } {
            set fed 1
            break
          }
        }
        if { !$fed } {
          fail "macro [$inst getName] [$mterm getName] bar at [expr { double($y1) / $dbu }] um has no via"
        }
      }
    }
  }
}

if { $failures > 0 } {
  puts "CHECK FAILED: $failures findings on $stage"
  exit 1
}
puts "CHECK PASSED: $stage"
