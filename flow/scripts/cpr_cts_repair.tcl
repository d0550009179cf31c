source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# The net at the top of a chain of buffers and inverters.
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|INV|CKINV)} [$master getName]] } {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return $net
    }
    set net [$input getNet]
  }
}

# WINDOW MEMORY CLOCKS
# Each memory is clocked with the registers that write and read it: its
# clock pins take a leaf buffer of their own (a BUFx12) beside them, off
# the net that drives the leaf of the nearest register on the tree that
# they were taken from. Each of the memory's clock pins loads 25 fF, as
# much as some 50 scan register clock pins (0.46 fF), and on the
# register's own leaf (run 39) the two took the clock slew at that leaf's
# registers to 62.4 ps at TT against 60 ps.
set window_memory_leaves [dict create]
foreach entry $::window_memory_clocks {
  lassign $entry iterm root_name
  dict lappend window_memory_leaves [[$iterm getInst] getName] $entry
}
dict for {memory entries} $window_memory_leaves {
  set root [$block findNet [lindex $entries 0 1]]
  set iterms [lmap entry $entries { lindex $entry 0 }]
  set here [pin_centre [lindex $iterms 0]]
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    if { $leaf == "NULL" || $leaf == $root || [clock_root $leaf] != $root } {
      continue
    }
    set gap [distance $here [pin_centre $clock]]
    if { $best_distance == {} || $gap < $best_distance } {
      set best $leaf
      set best_distance $gap
    }
  }
  if { $best == {} } {
    utl::error FLW 952 "No register leaf of [lindex $entries 0 1] for $memory."
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  foreach iterm $iterms {
    $iterm connect $parent
  }
  estimate_parasitics -placement
  set pins [get_pins [lmap iterm $iterms { format %s/%s $memory [[$iterm getMTerm] getName] }]]
  set name [lindex [split $memory .] 0]_clock
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr { double([lindex $here 0]) / [$block getDbUnitsPerMicron] }] \
                    [expr { double([lindex $here 1]) / [$block getDbUnitsPerMicron] }]] \
    -buffer_name $name -net_name $name
  set memory_leaf [[[lindex $iterms 0] getNet] getFirstOutput]
  [[lindex $iterms 0] getNet] setSigType CLOCK
  utl::info FLW 953 [format "%s: clock pins on %s (%s) off %s, beside %s, %.1f um from its nearest register" \
    $memory [[$memory_leaf getInst] getName] [[[$memory_leaf getInst] getMaster] getName] [$parent getName] \
    [$leaf_buffer getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# PARTITION LOCKUP LATCHES
# Each latch takes the clock net at its partition's clk pin, a few um away.
foreach entry $::partition_lockups {
  lassign $entry latch partition
  [$latch findITerm CLK] connect [[$partition findITerm clk] getNet]
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built. The SDC is read again here, before
# timing repair, so that repair sees the budgets that sign-off will use.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# PARTITION LATENCY
# The partitions' flops sit behind their clk pins by the clock tree path of
# their timing views, about 300 ps at SS. The tree builder's own delay
# buffers, which it put ahead of the partitions' macro tree, are taken out,
# and a chain of delay buffers ahead of the register tree holds the top's
# registers back by that much instead, so that both sides of every link
# between the strip and a partition see one edge. Each copy is then
# balanced on its own, since the macro tree reaches the four clk pins over
# wires of 0 to 125 um. The chain's buffers are LVT BUFx8s, which slow down
# from FF to SS as the views' clock tree paths do (22.6 and 13.4 ps a
# buffer on run 39's tree, against 291.7 and 173.0 ps for the view), so
# that a gap met at one corner stays met at the other.
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement

proc view_insertion { corner } {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *cpr_tributary_* $library] } {
      set file [open $library]
      set text [read $file]
      close $file
      set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;[^v]*values\("([0-9.]+)"\)[^v]*values\("([0-9.]+)"\)} $text]
      set rises {}
      foreach {all rise fall} $values {
        lappend rises $rise
      }
      return [expr { ([lindex $rises 0] + [lindex $rises 1]) / 2.0 }]
    }
  }
  error "No partition timing view for corner $corner."
}

set ::view_delay {}
foreach corner $::env(CORNERS) {
  dict set ::view_delay $corner [view_insertion $corner]
}

# Copy drivers
# Each copy's clk pin gets a driver of its own beside it, which also
# clocks the copy's lockup latches. The tree builder hung tributaries 2 and
# 3 on one net, and the wire from there up to the far pin, loaded with the
# latches, set tributary 3 about 120 ps after tributary 2 (run 22).
set ::partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cpr_tributary" } {
    lappend ::partitions $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach partition $::partitions {
  set name [$partition getName]
  set loads [list $name/clk]
  foreach entry $::partition_lockups {
    lassign $entry latch owner
    if { $owner == $partition } {
      lappend loads [$latch getName]/CLK
    }
  }
  set x [lindex [pin_centre [$partition findITerm clk]] 0]
  set y [expr { [[$partition getBBox] yMin] - round($::env(MACRO_HALO) * $dbu) - [$driver_master getHeight] }]
  insert_buffer -buffer_cell [$driver_master getName] -load_pins [get_pins $loads] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  [[$partition findITerm clk] getNet] setSigType CLOCK
}

# Long wires
# A wire's delay changes little from SS to FF, where a buffer's falls by
# about 40%, so a copy behind more wire than the registers can be balanced
# at one corner only. Every wire longer than 60 um on the way from the
# clock port to a copy's driver is cut into pieces of at most 60 um by
# repeaters in the west side column, where rows run past the partitions.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set column [expr { double([[$block getCoreArea] xMin]) / $dbu }]
foreach partition $::partitions {
  set load [[[[[$partition findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
  while { 1 } {
    set net [$load getNet]
    set source [$net getFirstOutput]
    if { $source == "NULL" } {
      break
    }
    set source_inst [$source getInst]
    lassign [pin_centre $source] x0 y0
    lassign [pin_centre $load] x1 y1
    set length [expr { double([distance [list $x0 $y0] [list $x1 $y1]]) / $dbu }]
    set pieces [expr { int(ceil($length / 60.0)) }]
    for { set piece [expr { $pieces - 1 }] } { $piece > 0 } { incr piece -1 } {
      set y [expr { ($y0 + ($y1 - $y0) * double($piece) / $pieces) / $dbu }]
      insert_buffer -buffer_cell [$repeater_master getName] \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [list $column $y] -buffer_name partition_clock_repeater -net_name partition_clock_wire
      set repeater [[[$load getNet] getFirstOutput] getInst]
      [[$repeater findITerm Y] getNet] setSigType CLOCK
      set load [$repeater findITerm A]
    }
    if { $pieces > 1 } {
      utl::info FLW 949 [format "%s: %.0f um of %s cut by %d repeaters." [$partition getName] $length \
        [$net getName] [expr { $pieces - 1 }]]
    }
    if { ![regexp {^BUF} [[$source_inst getMaster] getName]] } {
      break
    }
    set load [$source_inst findITerm A]
  }
}
estimate_parasitics -placement

# Gaps
# The gap is a copy's flops behind the top's registers, in ps. The
# registers' mean moves with the register tree's root, so it is read in
# full once and then followed at the root, and each trial below refreshes
# only the clock arrivals, which takes 4 s where a full timing update
# takes 17 s.
#
# This reading is taken before routing, on placement parasitics with the
# clock wires at M5's resistance. The copies' clock paths are a dozen
# stages of 60 um wires, which are routed higher and come out about a
# fifth faster a stage, so the routed top clocks the copies earlier than
# this reading says, where the registers' short leaves change little. On
# run 39, with the same chain of LVT buffers, a reading of the routed top
# on its extracted wires, taken to the flat check's by
# VT_ECO_COPY_GAP_OFFSET, put the copies 42 to 59 ps (SS) and 33 to 44 ps
# (FF) earlier than this reading did, with the ECO's changes to the tree in
# between. CTS_COPY_GAP_OFFSET adds the mean of those differences per
# corner, so that the chain's length is set for the routed top.
proc pin_time { name corner } {
  set pin [get_pins $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr { [dict get $times clk $corner] * 1e12 }
}

proc read_register_mean { } {
  set ::register_offset {}
  foreach corner $::env(CORNERS) {
    dict set ::register_offset $corner [expr { [mean_clock_arrival clk $corner] - [pin_time $::root_pin $corner] }]
  }
}

proc copy_gaps { } {
  set gaps {}
  foreach partition $::partitions {
    foreach corner $::env(CORNERS) {
      set mean [expr { [pin_time $::root_pin $corner] + [dict get $::register_offset $corner] }]
      dict set gaps [$partition getName] $corner \
        [expr { [pin_time [$partition getName]/clk $corner] + [dict get $::view_delay $corner] - $mean \
          + [dict get $::env(CTS_COPY_GAP_OFFSET) $corner] }]
    }
  }
  return $gaps
}

proc worst_gap { corners } {
  set worst 0.0
  dict for {corner gap} $corners {
    set worst [expr { max($worst, abs($gap)) }]
  }
  return $worst
}

proc latest_copy { gaps } {
  set latest {}
  dict for {name corners} $gaps {
    set late [tcl::mathfunc::max {*}[dict values $corners]]
    if { $latest == {} || $late > [lindex $latest 1] } {
      set latest [list $name $late]
    }
  }
  lindex $latest 0
}

proc format_gaps { corners } {
  dict map {corner gap} $corners { format %.1f $gap }
}

proc insert_delay { input master name } {
  set block [ord::get_db_block]
  set feed [$input getNet]
  $input disconnect
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $input connect $output
  $buffer setLocation {*}[[$input getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

proc remove_delay { input buffer } {
  set output [$input getNet]
  $input disconnect
  $input connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set register_root {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_regs_0_* [$inst getName]] } {
    set register_root $inst
  }
}
if { $register_root == {} } {
  utl::error FLW 957 "No root buffer of the register tree."
}
set root_input [$register_root findITerm A]
set ::root_pin [$register_root getName]/A
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
read_register_mean

# Register chain
# The chain ends at the length that leaves the latest copy nearest the
# registers at its worse corner. A copy that is then early is delayed on
# its own below.
set count 0
set gaps [copy_gaps]
set latest [latest_copy $gaps]
utl::info FLW 958 "Latest copy $latest minus top registers after 0 delay buffers: [format_gaps [dict get $gaps $latest]] ps"
while { $count < 24 } {
  set buffer [insert_delay $root_input $delay_master partition_latency$count]
  set longer [copy_gaps]
  if { [worst_gap [dict get $longer [latest_copy $longer]]] >= [worst_gap [dict get $gaps $latest]] } {
    remove_delay $root_input $buffer
    break
  }
  incr count
  set gaps $longer
  set latest [latest_copy $gaps]
  utl::info FLW 958 "Latest copy $latest minus top registers after $count delay buffers: [format_gaps [dict get $gaps $latest]] ps"
}

# The chain moves in steps of about 22 ps at SS and 13 ps at FF, so its
# last buffer takes the size and Vt that leave the latest copy nearest.
set delay_sizes {BUFx2 BUFx4 BUFx8 BUFx12}
if { $count > 0 } {
  set buffer [$block findInst partition_latency[expr { $count - 1 }]]
  set best [$buffer getMaster]
  foreach size $delay_sizes {
    foreach vt {L R} {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if { $master == $best } {
        continue
      }
      $buffer swapMaster $master
      estimate_parasitics -placement
      set trial [copy_gaps]
      if { [worst_gap [dict get $trial [latest_copy $trial]]] < [worst_gap [dict get $gaps $latest]] } {
        set best $master
        set gaps $trial
        set latest [latest_copy $gaps]
      }
    }
  }
  $buffer swapMaster $best
  estimate_parasitics -placement
  utl::info FLW 958 "Latest copy $latest minus top registers with the last delay buffer a [$best getName]: [format_gaps [dict get $gaps $latest]] ps"
}

# Copy chains
# Delay buffers go ahead of each copy's driver for as long as its worse
# corner's gap shrinks. Each buffer's size and Vt are then tried in turn:
# an RVT buffer slows down more at SS than at FF, which evens out what
# the copy's wires leave between the two corners.
set driver_sizes {BUFx6f BUFx8 BUFx12 BUFx16f}

# A size that leaves more than 75 ps of slew at SS on the partition's clk
# pin is refused, which is about 53 ps at TT against the 60 ps of sign-off.
set slew_limit 75.0
foreach partition $::partitions {
  set name [$partition getName]
  set driver [[[[$partition findITerm clk] getNet] getFirstOutput] getInst]
  set chain [list $driver]
  set delays 0
  while { $delays < 12 } {
    set input [[lindex $chain 0] findITerm A]
    set buffer [insert_delay $input $delay_master ${name}_clock_delay$delays]
    set longer [copy_gaps]
    if { [worst_gap [dict get $longer $name]] >= [worst_gap [dict get $gaps $name]] } {
      remove_delay $input $buffer
      break
    }
    set chain [linsert $chain 0 $buffer]
    set gaps $longer
    incr delays
  }
  foreach buffer $chain {
    if { [worst_gap [dict get $gaps $name]] < 2.0 } {
      break
    }
    set best [$buffer getMaster]
    set sizes [expr { $buffer == $driver ? $driver_sizes : $delay_sizes }]
    foreach size $sizes {
      foreach vt {L R} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if { $master == "NULL" || $master == $best } {
          continue
        }
        $buffer swapMaster $master
        estimate_parasitics -placement
        set trial [copy_gaps]
        if { [worst_gap [dict get $trial $name]] < [worst_gap [dict get $gaps $name]]
             && [get_property [get_pins $name/clk] slew_max] <= $slew_limit } {
          set best $master
          set gaps $trial
        }
      }
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
  }
  set gaps [copy_gaps]
  utl::info FLW 960 "$name behind $delays delay buffers ([join [lmap buffer $chain { [$buffer getMaster] getName }] {, }]): flops minus top registers [format_gaps [dict get $gaps $name]] ps"
}

# REGISTER CLOCK GATE
# The tree builder takes the divider's clock gate for a macro and hangs it
# on the partitions' tree, which the chain above does not delay, so the
# register file would run about 150 ps ahead of the core registers. The
# gate's clock pin is moved to the register tree's net whose arrival at SS
# is nearest to the core registers' mean less what the gate and its own
# subtree add.
proc pin_arrival { name corner } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  expr { [dict get $times clk $corner] * 1e12 }
}

proc register_clock_mean { corner } {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] reg_clk] {
    set total [expr { $total + [dict get $corners $corner] * 1e12 }]
    incr count
  }
  expr { $total / $count }
}

set gate [$block findInst u_clock_divider.u_clock_gate.u_cell]
set gate_clock [$gate findITerm CLK]
set gate_name [$gate getName]/CLK
set behind [expr { [register_clock_mean slow] - [pin_arrival $gate_name slow] }]
set target [expr { [mean_clock_arrival clk slow] - $behind }]
set best {}
foreach inst [$block getInsts] {
  if { ![regexp {^(clkbuf|partition_latency)} [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { [$output getNet] == "NULL" || [clock_root [$output getNet]] != [clock_root [$gate_clock getNet]] } {
    continue
  }
  set miss [expr { abs([pin_arrival [$inst getName]/Y slow] - $target) }]
  if { $best == {} || $miss < [lindex $best 1] } {
    set best [list [$output getNet] $miss]
  }
}
$gate_clock disconnect
$gate_clock connect [lindex $best 0]
estimate_parasitics -placement
utl::info FLW 959 [format "Register clock gate on %s: register file minus core registers %.1f ps at SS, %.1f ps at FF." \
  [[lindex $best 0] getName] [expr { [register_clock_mean slow] - [mean_clock_arrival clk slow] }] \
  [expr { [register_clock_mean fast] - [mean_clock_arrival clk fast] }]]

# FORWARDED REGISTER CLOCK
# The AXI4-Lite master runs on reg_clk_out, so the port must see its edge
# when the register file's registers do. The tree builder takes the port for
# a plain load of the gate's output. The port's buffer is moved to the
# input net of the leaf buffer nearest to it, and delay buffers go in front
# of it until it is no longer early at the slow corner. The edge is measured
# at the port buffer's output, a few um from the pin.
proc register_clock_gap { driver } {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] reg_clk] {
    dict for {corner time} $corners {
      dict lappend arrivals $corner $time
    }
  }
  set port_times [::clock_arrival::at_vertex [lindex [[get_pins $driver] vertices] 0] rise]
  set gaps {}
  dict for {corner times} $arrivals {
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set port_time [dict get $port_times reg_clk $corner]
    dict set gaps $corner [expr { ($mean - $port_time) * 1e12 }]
  }
  return $gaps
}

set port [$block findBTerm reg_clk_out]
set port_buffer [[[$port getNet] getFirstOutput] getInst]
set port_input [$port_buffer findITerm A]
set leaf_drivers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] reg_clk] {
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  set driver [$leaf getFirstOutput]
  if { $driver != "NULL" } {
    dict set leaf_drivers [[$driver getInst] getName] $driver
  }
}
set port_place [pin_centre $port_input]
set nearest {}
dict for {name driver} $leaf_drivers {
  set gap [distance $port_place [pin_centre $driver]]
  if { $nearest == {} || $gap < [lindex $nearest 1] } {
    set nearest [list $driver $gap]
  }
}
set leaf_buffer [[lindex $nearest 0] getInst]
if { [regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
  $port_input disconnect
  $port_input connect [[$leaf_buffer findITerm A] getNet]
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_dont_touch [get_cells [$port_buffer getName]]

set count 0
while { 1 } {
  estimate_parasitics -placement
  set gaps [register_clock_gap [$port_buffer getName]/Y]
  utl::info FLW 954 "reg_clk_out after $count delay buffers: register mean minus port, [dict map {corner gap} $gaps { format %.1f $gap }] ps"
  if { [dict get $gaps slow] < 10.0 || $count >= 12 } {
    break
  }
  set feed [$port_input getNet]
  $port_input disconnect
  set buffer [odb::dbInst_create $block $delay_master reg_clk_out_delay$count]
  set output [odb::dbNet_create $block reg_clk_out_delay${count}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $port_input connect $output
  $buffer setLocation {*}[$port_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr count
}

# TIMING REPAIR
# With both corners loaded, the register clock's fast-corner latency takes
# the slow corner's delay up to its gate, so paths captured on the register
# clocks read up to 340 ps of hold miss at FF that sign-off, one corner at a
# time, does not see, and paths launched on them read better than they are.
# The repair here inserted 3,079 hold buffers for that (run 20). Hold on
# the register clocks is left to the ECO, which repairs it with the fast
# corner alone (cpr_eco_register_hold.tcl).
set register_clocks [get_clocks {reg_clk reg_clk_out}]
set_false_path -hold -from $register_clocks
set_false_path -hold -to $register_clocks
repair_timing_helper
unset_path_exceptions -hold -from $register_clocks
unset_path_exceptions -hold -to $register_clocks
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK TREE REPORT
report_cts
foreach corner $::env(CORNERS) {
  report_clock_latency -clock clk -scenes $corner -digits 1
  puts [format "Mean clock arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
utl::info FLW 956 "reg_clk_out: register mean minus port, [dict map {corner gap} [register_clock_gap [$port_buffer getName]/Y] { format %.1f $gap }] ps"
read_register_mean
dict for {name corners} [copy_gaps] {
  utl::info FLW 960 "$name flops minus top registers: [format_gaps $corners] ps"
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
