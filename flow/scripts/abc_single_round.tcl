# ABC SCRIPT
# The flow's speed script repeats five rounds of restructuring and mapping.
# Each round relaxes every path up to the longest one in the design, so most
# adders come out as ripple carry and fail after placement. One round of
# choices and delay mapping keeps the prefix adders of the adder map.
proc abc { args } {
  set index [lsearch -exact $args -script]
  if { $index >= 0 } {
    lset args [expr { $index + 1 }] $::env(FLOW_SCRIPTS)/abc_single_round.script
  }
  yosys abc {*}$args
}
