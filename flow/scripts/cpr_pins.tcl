# SYMBOL PINS
# Each symbol pin stands on the die edge level with the partition pin on its
# net, so symbols run straight across on M4. A pin shared by several
# partitions (in_valid) goes beside the lowest one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc partition_pin_height { bterm } {
  set lowest {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] != "cpr_tributary" } {
      continue
    }
    set box [$iterm getBBox]
    set height [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $lowest == {} || $height < $lowest } {
      set lowest $height
    }
  }
  return $lowest
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match in_* $name] } {
    set edge [$die xMin]
  } elseif { [string match out_* $name] } {
    set edge [$die xMax]
  } else {
    continue
  }
  set height [partition_pin_height $bterm]
  if { $height == {} } {
    utl::error FLW 931 "Symbol pin $name reaches no partition."
  }
  place_pin -pin_name $name -layer M4 -pin_size {0.084 0.024} -force_to_die_boundary \
    -location [list [expr { double($edge) / $dbu }] [expr { double($height) / $dbu }]]
}

# SOUTH PINS
# AXI4-Lite, TAP, clock, reset and scan pins share the south edge, clear of
# the window memories between them. The flow's pin placer then places them
# among these constraints, and leaves the symbol pins where they are.
set south_pins [get_ports {clk rst_n reg_* axil_* tck tms tdi tdo trst_n scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set box [$inst getBBox]
    exclude_io_pin_region -region bottom:[expr { double([$box xMin]) / $dbu - $halo }]-[expr { double([$box xMax]) / $dbu + $halo }]
  }
}
