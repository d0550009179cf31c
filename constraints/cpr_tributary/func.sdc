set clk_period 941
set test_mode 0
set scan_enable 0

# The flow reads a copy of this file from its results folder, so the shared
# part is found from the project root.
set root [expr {[file exists constraints/cpr_tributary/common.sdc] ? "." : $::env(PROJECT_ROOT)}]
source $root/constraints/cpr_tributary/common.sdc

# SCAN PORTS
# Chain data moves only while shifting, and nothing samples scan_out in this
# mode, so the scan ports are cut here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
