# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails carry a copy on M2 to halve the rail resistance. The M6 straps are
# the block's supply pins, which the top joins from M7, so they keep the
# positions of the first grid (5.4 um pitch, offset 0.513). A second set of
# M5 straps halfway between the first halves the rail length between via
# stacks, which is where most of the standard cells' drop was.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# DELAY LINES
# The macros' supply pins are M4 bars across their full width, and the core's
# M5 straps crossed each bar only once or twice. Each macro gets its own wide
# M5 straps, a pair every 1.08 um, with five cuts to every bar and to every M6
# strap above. The seven pairs lie wholly over the bars, flush with the bar
# ends away from the signal pins, so that every via array fills its strap and
# the pin edge keeps 0.93 um of M5 free for the pin escapes. A strap that ran
# past a bar end got a narrower array, or none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 0.312
set strap_pitch 1.08
set strap_pairs 7
set span [expr { (2 * $strap_pairs - 1) * $strap_pitch / 2 + $strap_width }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_west [[$inst getBBox] xMin]
  set bar_west [[[$inst findITerm VDD] getBBox] xMin]
  set bar_east [[[$inst findITerm VDD] getBBox] xMax]
  if { [$inst getOrient] == "R0" } {
    set offset [expr { double($bar_east - $macro_west) / $dbu - $span + $strap_width / 2 }]
  } else {
    set offset [expr { double($bar_west - $macro_west) / $dbu + $strap_width / 2 }]
  }
  set offset [format %.3f $offset]
  set name [$inst getName]
  set grid delay_line_[regsub -all {[^A-Za-z0-9]} $name _]
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances "^[string map {. \\.} $name]\$" \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing 0.228 \
    -pitch $strap_pitch -offset $offset -number_of_straps $strap_pairs
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
