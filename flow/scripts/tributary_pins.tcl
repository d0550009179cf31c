# PARTITION PINS
# Places the signal pins of the list in PIN_LIST (flow/cpr_tributary/
# pin_placement.tcl, written by tributary_pin_list.tcl from run 9's final
# database). That die was 170.64 um wide, so a pin of the list on its east
# edge (x = 170.598 um, half a pin inside it) goes to the same height on the
# east edge of this die, and every other pin stays where the list puts it.
# A pin that would then lie outside the die stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set die_height [expr { double([$die yMax] - [$die yMin]) / $dbu }]
set list_east 170.598

set input [open $::env(PIN_LIST) r]
set text [read $input]
close $input

set placed 0
set moved 0
foreach line [split $text \n] {
  if { [string trim $line] eq "" || [string match "#*" [string trim $line]] } {
    continue
  }
  if { [lindex $line 0] ne "place_pin" || [llength $line] % 2 != 1 } {
    utl::error FLW 963 "Unparsed pin list line: $line"
  }
  set options [lrange $line 1 end]
  foreach key {-pin_name -layer -location -pin_size} {
    if { ![dict exists $options $key] } {
      utl::error FLW 964 "Pin list line without $key: $line"
    }
  }
  lassign [dict get $options -location] x y
  if { abs($x - $list_east) < 0.001 } {
    set x [expr { $die_width - (170.64 - $list_east) }]
    dict set options -location [list [format %.3f $x] $y]
    incr moved
  }
  if { $x <= 0 || $x >= $die_width || $y <= 0 || $y >= $die_height } {
    utl::error FLW 965 "Pin [dict get $options -pin_name] at ($x $y) lies outside the die."
  }
  place_pin {*}$options
  incr placed
}
utl::info FLW 966 "$placed pins placed from $::env(PIN_LIST), $moved of them moved to the east edge at [format %.3f [expr { $die_width - (170.64 - $list_east) }]] um."
