read_db $::env(PIN_SOURCE_ODB)

# SIGNAL PINS
# Supply pins are the grid's own M6 straps and are left to pdngen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1 } {
    utl::error FLW 961 "Pin [$bterm getName] is not a single placed box."
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
  lappend lines [format "place_pin -pin_name %s -layer %s -location {%g %g} -pin_size {%g %g}" \
    [$bterm getName] [[$box getTechLayer] getName] $x $y \
    [expr { double([$box xMax] - [$box xMin]) / $dbu }] [expr { double([$box yMax] - [$box yMin]) / $dbu }]]
}

set output [open $::env(PIN_LIST) w]
puts $output "# Signal pins of $::env(PIN_SOURCE_NAME), written by flow/scripts/tributary_pin_list.tcl."
puts $output [join [lsort -dictionary $lines] \n]
close $output
utl::info FLW 962 "[llength $lines] pins written to $::env(PIN_LIST)."
