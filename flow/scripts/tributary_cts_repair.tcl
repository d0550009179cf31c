# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built. The SDC is read again here, before
# timing repair, so that repair sees the budgets that sign-off will use.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK TREE REPORT
report_cts
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
  puts [format "Mean clock arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
