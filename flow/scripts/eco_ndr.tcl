# CLOCK NON-DEFAULT RULES
# The tree's root nets carry non-default rules. Setup repair on the top's
# global-routed database stopped with ODB-0445 (no undo for the rule field,
# run 22e), so the rules are taken off for the repair and put back before
# routing.
proc ndr_take_off { } {
  set ::eco_ndr_saved {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend ::eco_ndr_saved [list [$net getName] [$rule getName]]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 990 "Non-default rules taken off [llength $::eco_ndr_saved] nets for repair."
}

proc ndr_put_back { } {
  set block [ord::get_db_block]
  set restored 0
  foreach entry $::eco_ndr_saved {
    lassign $entry net_name rule_name
    set net [$block findNet $net_name]
    set rule [$block findNonDefaultRule $rule_name]
    if { $rule == "NULL" } {
      set rule [[[ord::get_db] getTech] findNonDefaultRule $rule_name]
    }
    if { $net != "NULL" && $rule != "NULL" } {
      $net setNonDefaultRule $rule
      incr restored
    }
  }
  utl::info FLW 991 "Non-default rules put back on $restored of [llength $::eco_ndr_saved] nets."
}
