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
# M5 straps crossed each bar only once or twice. Each macro gets its own M5
# straps with five cuts to every bar and to every M6 strap above, and the pin
# edge keeps 0.93 um of M5 free.
source $::env(FLOW_SCRIPTS)/pdn_macro_straps.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    macro_straps $inst delay_line_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  }
}
