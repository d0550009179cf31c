# DELAY LINE CLOCKS
# The tree builder treats both delay lines as one group and drives them from
# a single leaf buffer in the middle of the block, which left their clock
# pins at the west and east edges beyond the 200 ps slew limit (run 9). Each
# macro gets a buffer of its own beside its clock pins, ahead of repair so
# that the new latency is repaired for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }

  # Clock pins by net, since the tree may drive them from different buffers
  set clock_nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      dict lappend clock_nets [$net getName] $iterm
    }
  }
  if { [dict size $clock_nets] == 0 } {
    utl::error FLW 953 "Delay line [$inst getName] has no clock pin on a clock net."
  }

  set index 0
  dict for {net_name iterms} $clock_nets {
    set box [[lindex $iterms 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set x [expr { $x < $core_middle ? $x + 3 * $dbu : $x - 3 * $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set name delay_line_clock_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$index
    set pins {}
    foreach iterm $iterms {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $name -net_name $name
    utl::info FLW 954 "$name drives [join $pins {, }] (from $net_name)"
    incr index
  }
}
estimate_parasitics -placement
report_check_types -max_slew -violators

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built. The SDC is read again here, before
# timing repair, so that repair sees the budgets that sign-off will use.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# SCAN INPUT HOLD
# The functional SDC cuts the scan inputs, but the first scan cell of each
# chain samples them in shift and capture mode, where they missed hold by
# 55 ps (run 9). They are timed here with the shift mode's minimum input
# delay of 0 and no larger maximum, because shift's 1450 ps would not fit the
# functional period and would keep hold repair off them. The SDC that the
# later stages read carries the change.
unset_path_exceptions -from [get_ports scan_in*]
set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_in*]
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 3

# TIMING REPAIR
# Hold repair buffers the net between a scan input and its port buffer, and
# stops with RSZ-3009 when the only load there is dont_touch.
foreach inst [$block getInsts] {
  if { [string match port_buffer_* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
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
