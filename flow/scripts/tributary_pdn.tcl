# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails carry a copy on M2 to halve the rail resistance. The M5 and M6
# straps keep the stock 5.4 um pitch. The M6 straps are the block's supply
# pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# DELAY LINES
# The macros' supply pins are M4 bars across their full width. The core's M5
# straps cross them, so the macro grid only adds the M4 to M5 vias.
set delay_line_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend delay_line_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name delay_lines -voltage_domains CORE -macro \
  -cells [lsort -unique $delay_line_masters] -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid delay_lines -layers {M4 M5}
