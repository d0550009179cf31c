# PIN PLAN
# Symbols enter on the west edge and leave on the east edge, each bus in bit
# order. The top link, BIST and scan pins share the south edge.
set symbol_inputs [get_ports {in_data[*] in_valid}]
set symbol_outputs [get_ports {out_data[*] out_valid}]
set south_pins [get_ports {clk rst_n freq_* ramp_* cfg_* bist_* scan_en test_mode}]

set_io_pin_constraint -pin_names $symbol_inputs -region left:* -group -order
set_io_pin_constraint -pin_names $symbol_outputs -region right:* -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# MACRO SHADOWS
# The delay lines block M1 to M4 right up to the core edge, so no M4 pin may
# face them. Each shadow is the macro plus its halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set low [expr { double([$box yMin]) / $dbu - $halo }]
  set high [expr { double([$box yMax]) / $dbu + $halo }]
  set side [expr { [$box xMax] < $middle ? "left" : "right" }]
  exclude_io_pin_region -region $side:$low-$high
}

# SCAN PINS
# Chain i is stitched from the i-th eighth of the scan flops counted from the
# west, so its two pins stay under that slice.
set flop_x {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flop_x [lindex [$inst getLocation] 0]
  }
}
set flop_x [lsort -integer $flop_x]
set flop_count [llength $flop_x]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set low [expr { double([lindex $flop_x [expr { $chain * $flop_count / 8 }]]) / $dbu }]
  set high [expr { double([lindex $flop_x [expr { ($chain + 1) * $flop_count / 8 - 1 }]]) / $dbu }]
  set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"] -region bottom:$low-$high
}
