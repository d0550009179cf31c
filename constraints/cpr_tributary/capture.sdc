set clk_period 4000
set test_mode 1
set scan_enable 0

# The flow reads a copy of this file from its results folder, so the shared
# part is found from the project root.
set root [expr {[file exists constraints/cpr_tributary/common.sdc] ? "." : $::env(PROJECT_ROOT)}]
source $root/constraints/cpr_tributary/common.sdc
