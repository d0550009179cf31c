# SCAN ENABLE TREE
# The functional constraints hold scan_en at a constant, and the resizer
# leaves a constant net alone, so its 8,300 loads would stay on the port.
# The case analysis is lifted for one repair pass, which buffers scan_en for
# the transition limit of shift mode, and then set again.
unset_case_analysis [get_ports scan_en]
set inserted [llength [[ord::get_db_block] getInsts]]
repair_design
set inserted [expr { [llength [[ord::get_db_block] getInsts]] - $inserted }]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 930 "Scan enable tree: $inserted buffers."

source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
