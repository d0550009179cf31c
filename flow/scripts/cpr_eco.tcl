# TOP ECO, FIRST PART
# The ECO starts from the global-routed database and repairs with placement
# parasitics, so that the top is routed in detail once. Up to run 18 it
# started from a routed top, took every wire out and routed again, which
# cost a second detailed route of about two hours. This part repairs with
# both corners loaded and legalizes; the second part
# (cpr_eco_register_hold.tcl) repairs the register clocks' hold with the
# fast corner alone and routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set eco_parasitics_placement 1
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl
source $::env(FLOW_SCRIPTS)/sta_pins.tcl

report_eco "before repair"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SYMBOL INPUT BUFFERS
# The tree step's hold repair put chains of up to a dozen buffers between
# the symbol inputs and the partitions, and these paths then missed setup at
# SS by 71 ps (run 14). With the inputs timed from the registers' mean
# arrival, most bits need none of them, so the chains are taken out and hold
# is repaired again.
set chain_buffers {}
foreach port [get_ports in_*] {
  set net [[sta::sta_to_db_port $port] getNet]
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if { ![string match hold* $name] && ![string match input* $name] } {
      break
    }
    if { [string match hold* $name] } {
      lappend chain_buffers $name
    }
    set net [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 970 "Hold buffers taken off the symbol inputs: [llength $chain_buffers]."

# An empty list would make remove_buffers take out every buffer.
if { $chain_buffers != {} } {
  remove_buffers {*}$chain_buffers
}

# LOCKUP LATCH CLOCKS
# The eight lockup latches under each partition hang on the partition's
# clock net and spread along its south edge, and their clock pins reached
# 234 ps of slew at TT against 60 ps (run 14). Each partition's latches get
# a buffer of their own at their centroid.
#
# The latches then clocked 0.37 ns ahead of the registers' mean arrival at
# SS against the 0.2 ns that sign-off allows (run 16), because the partition's
# own tree lies behind its clk pin. Delay buffers ahead of each latch buffer
# bring the latches to within ECO_LOCKUP_LEAD of the mean. With none left
# (run 18), the latches closed after the partitions' earliest scan outputs
# and missed hold on their D pins by 93 ps at SS, which the hold repair
# did not mend.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set mean_arrival [mean_clock_arrival clk slow]

proc slow_arrival { pin } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr { [dict get $times clk slow] * 1e12 }
}

proc pin_driver { iterm } {
  [[$iterm getNet] getFirstOutput] getInst
}

set dbu [$block getDbUnitsPerMicron]
set lockup_clocks {}
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "cpr_tributary" } {
    continue
  }
  set pins {}
  set x 0
  set y 0
  foreach latch [$block getInsts] {
    if { [string match [$partition getName]_scan_lockup_* [$latch getName]] } {
      lappend pins [$latch getName]/CLK
      lassign [$latch getLocation] latch_x latch_y
      set x [expr { $x + $latch_x }]
      set y [expr { $y + $latch_y }]
    }
  }
  if { $pins == {} } {
    continue
  }
  set name [$partition getName]_lockup_clock
  set location [list [expr { double($x) / [llength $pins] / $dbu }] [expr { double($y) / [llength $pins] / $dbu }]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [named_pins $pins] -location $location \
    -buffer_name ${name}_buffer -net_name $name
  lappend lockup_clocks [list $name $location $pins]
}

# Delay buffers go ahead of each latch buffer until its latches are within
# ECO_LOCKUP_LEAD of the mean; the copy balance below moves the mean, and
# this runs again after it.
proc lockup_delays { lockup_clocks mean_arrival } {
  set block [ord::get_db_block]
  foreach entry $lockup_clocks {
    lassign $entry name location pins
    set first [pin_driver [[$block findInst [file dirname [lindex $pins 0]]] findITerm CLK]]
    while { [string match ${name}_* [$first getName]] } {
      set upper [pin_driver [$first findITerm A]]
      if { ![string match ${name}_* [$upper getName]] } {
        break
      }
      set first $upper
    }
    set delays 0
    while { [slow_arrival [lindex $pins 0]] < $mean_arrival - $::env(ECO_LOCKUP_LEAD) && $delays < 30 } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$first getName]/A] -location $location \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
      set first [pin_driver [$first findITerm A]]
      incr delays
    }
    utl::info FLW 971 [format "%s drives %d lockup latches, %d delay buffers added, at %.1f ps against a mean of %.1f ps (SS)." \
      $name [llength $pins] $delays [slow_arrival [lindex $pins 0]] $mean_arrival]
  }
}
lockup_delays $lockup_clocks $mean_arrival

# USEFUL SKEW
# The reset register that feeds the partitions launches at the top
# registers' arrival, and its path to tributary 3's rst_n, 400 um north,
# missed setup by 29.4 ps after routing (run 30). Run 31 moved its clock
# pin onto the net ahead of its leaf buffer, which met setup by 16.0 ps but
# left the pin on a trunk net of 18 loads with 83.8 ps of clock slew at TT
# against 60 ps, and the copy balance below delays the top's registers by
# about 55 ps at SS. Each register in ECO_EARLY_REGISTERS now takes a leaf
# buffer of its own off the net ECO_EARLY_LEVELS tree buffers above its
# leaf net (on run 31's tree, 3 levels reach the register tree's root net,
# 76 ps ahead of the trunk net at SS); the hold repair below covers its
# other paths.
set early_registers {}
foreach prefix $::env(ECO_EARLY_REGISTERS) {
  foreach inst [$block getInsts] {
    if { [string match "${prefix}*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend early_registers $inst
    }
  }
}

foreach inst $early_registers {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set path {}
  for { set level 0 } { $level < $::env(ECO_EARLY_LEVELS) } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
      utl::error FLW 1004 "[$inst getName]: the clock tree ends [llength $path] buffers above the register."
    }
    lappend path [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name early_clock -net_name early_clock_net
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  utl::info FLW 1008 "[$inst getName] clocked by [[$leaf getInst] getName] from [$net getName], ahead of [join $path {, }]."
}

# TEST SIGNALS
source $::env(FLOW_SCRIPTS)/cpr_eco_constraints.tcl

# REPAIR
# With several corners loaded, the register clock's fast-corner latency
# takes the slow corner's delay up to its gate, so its hold paths read up
# to 340 ps worse (captured) or better (launched) than sign-off reads them.
# The exceptions keep this repair off them; the second part repairs them
# with the fast corner alone.
set register_clocks [get_clocks {reg_clk reg_clk_out}]
set_false_path -hold -from $register_clocks
set_false_path -hold -to $register_clocks

# Ports and partition pins that repair_design would leave come first.
source $::env(FLOW_SCRIPTS)/cpr_eco_far_pins.tcl

# Setup is repaired with a margin, because the CORDIC paths lost 57 ps to
# the new routes after a repair to -15.8 ps (run 17).
# Slew and capacitance are repaired with margins, because the detailed
# router detours strip nets around the window memories: run 29 read 231
# pins over the slew limit at SS on its routed wires, where the placement
# parasitics had read none.
source $::env(FLOW_SCRIPTS)/eco_ndr.tcl
source $::env(FLOW_SCRIPTS)/eco_protect.tcl
# The other loads on the reset links get their buffers here, ahead of
# repair_design, which then sizes them; the links stay free for it.
protect_partition_links $early_registers
release_partition_links
ndr_take_off
protect_clock_nets
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
protect_partition_links $early_registers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
release_partition_links
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
release_clock_nets

unset_path_exceptions -hold -from $register_clocks
unset_path_exceptions -hold -to $register_clocks
ndr_put_back

# CLOCK LEAVES
# The setup repair sizes registers up, whose larger clock pins load the
# leaf clock nets: 55 CORDIC registers reached 95.8 ps of clock slew at TT
# against 60 ps (run 18). Routing adds more: a strip leaf of 22 registers
# that no repair had touched reached 116.3 ps at TT (run 29). The leaf
# buffer of every register is sized up until its clock pins stay under
# ECO_CLOCK_SLEW at SS, where slews run about 1.45 times those at TT.
proc leaf_slew { inst } {
  set worst 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

proc size_clock_leaves { } {
  set block [ord::get_db_block]
  set leaf_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set leaf_drivers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if { $driver != "NULL" } {
      dict set leaf_drivers [[$driver getInst] getName] 1
    }
  }
  set upsized 0
  foreach driver [dict keys $leaf_drivers] {
    set inst [$block findInst $driver]
    set size -1
    if { [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> family vt] } {
      set size [lsearch $leaf_sizes $family]
    }
    set before [leaf_slew $inst]
    if { $before <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    if { $size < 0 } {
      utl::warn FLW 973 "Clock leaf $driver is a [[$inst getMaster] getName], not one of the tree's buffers; left alone."
      continue
    }
    while { [leaf_slew $inst] > $::env(ECO_CLOCK_SLEW) && $size < [llength $leaf_sizes] - 1 } {
      incr size
      replace_cell [sta::find_instance $driver] [lindex [get_lib_cells */[lindex $leaf_sizes $size]_ASAP7_75t_$vt] 0]
      incr upsized
    }
    utl::info FLW 974 [format "Clock leaf %s (%s): %.1f ps before, %.1f ps after (SS)." \
      $driver [[$inst getMaster] getName] $before [leaf_slew $inst]]
  }
  utl::info FLW 975 "Clock leaves sized up: $upsized steps on [dict size $leaf_drivers] leaves."
}
# REGISTER DRIVE
# Repairs leave scan registers at their first drive (SDF* are kept from
# the resizer), and run 33's routed wires took four of the window
# memories' read-data nets to 203 to 259 ps of slew at SS, 2.0 to 2.5
# times their placement reading (103 to 108 ps), where most such nets rose
# by 15 to 25%. No repair on the routed database sizes a register. Each
# scan register whose output reads over ECO_REGISTER_SLEW at SS here steps
# up a drive (SDFHx1 to SDFHx4, the same pins) until it does not. Run 34
# sized them after the second repair, so that repair never saw their new
# hold times and clock pins; they now come ahead of the leaf sizing, the
# copy balance and the second repair.
proc output_slew { inst } {
  set worst 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set worst [expr { max($worst, [get_property [lindex [iterm_pins [list $iterm]] 0] slew_max]) }]
    }
  }
  return $worst
}

proc size_register_drivers { } {
  set stepped 0
  set registers 0
  set worst_after 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^SDF([HL])x([1-4])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge drive vt] } {
      continue
    }
    set before [output_slew $inst]
    if { $before <= $::env(ECO_REGISTER_SLEW) } {
      continue
    }
    incr registers
    while { [output_slew $inst] > $::env(ECO_REGISTER_SLEW) && $drive < 4 } {
      incr drive
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */SDF${edge}x${drive}_ASAP7_75t_$vt] 0]
      incr stepped
    }
    set worst_after [expr { max($worst_after, [output_slew $inst]) }]
  }
  utl::info FLW 1012 [format "Scan registers over %.0f ps of output slew at SS: %d, sized up by %d steps; worst after %.1f ps." \
    $::env(ECO_REGISTER_SLEW) $registers $stepped $worst_after]
}
size_register_drivers

size_clock_leaves

# COPY BALANCE
# The leaf sizing speeds the top's leaves up after the tree step balanced
# the copies against them (copy_balance.tcl). The gaps are read with the
# tree step's clock wire estimate (M5), estimated in full at each setting,
# and ECO_COPY_GAP_OFFSET takes them to the flat check's reading: on run
# 39, this reading of the repaired database put the copies 47 to 64 ps
# (SS) and 32 to 43 ps (FF) later than a reading of the routed top with
# the same chain on its extracted wires, taken to the flat check's by
# VT_ECO_COPY_GAP_OFFSET. The Vt swap ECO sets the chain again on the
# extracted wires.
source $::env(FLOW_SCRIPTS)/copy_balance.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::copy_balance_placement 1
copy_balance "ECO" [copy_balance_copies] [copy_balance_chain] $::env(ECO_COPY_GAP_OFFSET)
set ::copy_balance_placement 0
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
lockup_delays $lockup_clocks [mean_clock_arrival clk slow]

# SECOND REPAIR
# The leaf sizing and the copy balance move clock arrivals after the
# repair above. The balance delays the top's registers, which takes setup
# from the links into the partitions, and run 31 missed hold by 5.9 ps at
# FF on two of the arctangent's scan inputs, whose leaves the sizing had
# changed after the hold repair. Setup and then hold are repaired again on
# the final tree, and leaves that the repair loaded are sized again.
set_false_path -hold -from $register_clocks
set_false_path -hold -to $register_clocks
ndr_take_off
protect_clock_nets
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
protect_partition_links $early_registers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
release_partition_links

# PARTITION LAUNCH HOLD
# The Vt swap ECO balances the copies again on extracted wires. In run 33
# it left them up to 20.0 ps earlier at FF than this ECO had read them
# (tributary 3: +4.3 ps here, -15.7 ps there), and two paths from
# tributary 0's outputs to the combiner's registers, which are wire alone,
# missed hold at FF at sign-off by 4.7 and 0.6 ps. The paths that the
# partitions launch are repaired again here to ECO_PARTITION_HOLD_MARGIN,
# with every other startpoint cut for hold.
set other_starts [all_inputs]
foreach cell [all_registers -cells] {
  if { [get_property $cell ref_name] != "cpr_tributary" } {
    lappend other_starts $cell
  }
}
set_false_path -hold -from $other_starts
repair_timing -hold -hold_margin $::env(ECO_PARTITION_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
unset_path_exceptions -hold -from $other_starts

# INPUT LAUNCH HOLD
# The paths that input ports launch are repaired again to
# ECO_INPUT_HOLD_MARGIN, with every register and partition cut for hold.
set register_starts [all_registers -cells]
set_false_path -hold -from $register_starts
repair_timing -hold -hold_margin $::env(ECO_INPUT_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
unset_path_exceptions -hold -from $register_starts

release_clock_nets
ndr_put_back
unset_path_exceptions -hold -from $register_clocks
unset_path_exceptions -hold -to $register_clocks

size_clock_leaves

# CHANNEL CELLS UNDER THE CENTRE STRAPS
# Over the partitions only M7 carries the top's vertical links, and on the
# partitions' centre line three M7 power straps stand within 2.2 um. The
# cfg_taps links whose channel repeaters stood under them found no M7 track
# above and went round the partition through a side column on M3 (310 um
# for 124, run 31's 7 slew pins). A global route of run 31's repaired top
# with those repeaters moved 3.24 um west took each link straight over on
# M7 (120 um). Each channel gets a placement blockage under every group of
# M7 power straps with gaps under ECO_STRAP_GAP um that is wider than
# ECO_STRAP_GROUP um, and the cells in it are legalized out of it.
set strap_edges {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M7" } {
        continue
      }
      if { [$wire yMax] - [$wire yMin] > [[$block getDieArea] dy] / 2 } {
        lappend strap_edges [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set groups {}
foreach edge [lsort -integer -index 0 [lsort -unique $strap_edges]] {
  lassign $edge x0 x1
  if { $groups != {} && $x0 - [lindex $groups end 1] < $::env(ECO_STRAP_GAP) * $dbu } {
    lset groups end 1 [expr { max([lindex $groups end 1], $x1) }]
  } else {
    lappend groups [list $x0 $x1]
  }
}
set wide_groups {}
foreach group $groups {
  if { [lindex $group 1] - [lindex $group 0] > $::env(ECO_STRAP_GROUP) * $dbu } {
    lappend wide_groups $group
  }
}
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cpr_tributary" } {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box yMin] [$box yMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set channels {}
foreach lower [lrange $partition_boxes 0 end-1] upper [lrange $partition_boxes 1 end] {
  lappend channels [list [lindex $lower 1] [lindex $upper 0]]
}
set moved_out 0
foreach group $wide_groups {
  lassign $group x0 x1
  foreach channel $channels {
    lassign $channel y0 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$inst getPlacementStatus] != "PLACED" || [[$inst getMaster] isBlock] ||
           [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
        continue
      }
      dict unset masters [$inst getName]
      incr moved_out
    }
  }
}
utl::info FLW 1003 [format "M7 strap groups wider than %.2f um: %s; %d channel cells legalized out from under them." \
  $::env(ECO_STRAP_GROUP) [join [lmap group $wide_groups { format "%.3f-%.3f" \
  [expr { double([lindex $group 0]) / $dbu }] [expr { double([lindex $group 1]) / $dbu }] }] {, }] $moved_out]

report_eco "after repair, before routing"

# LEGALIZATION
source $::env(FLOW_SCRIPTS)/eco_legalize.tcl
legalize_changed $masters

write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
