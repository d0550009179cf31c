source $::env(FLOW_SCRIPTS)/cpr_legalize.tcl

# CLOCK WIRE ESTIMATE
# The platform takes clock wires at 51 ohm/um, close to three times M5, and
# the tree builder would size its buffers for wires that the top does not
# have.
set_wire_rc -clock -layer M5

# WINDOW MEMORY CLOCKS
# The tree builder puts every block on one macro tree and balances it against
# the registers. The partitions belong there, with the insertion delay of
# their timing views, but a window memory would then be clocked well ahead
# of the registers that feed and read it. Its clock pins are taken off clk
# here, and the repair hook hangs them on the register tree.
set ::window_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::window_memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "Window memory clock pins taken off the tree: [llength $::window_memory_clocks]."

# PARTITION LOCKUP LATCHES
# The lockup latch under each partition scan output stands in a channel, up
# to 400 um above the strip. On the register tree these latches stretched
# its leaves over the whole height and cost 100 ps of skew in the strip, so
# they too are taken off clk here and the repair hook puts each on its own
# partition's clock net.
set ::partition_lockups {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match DLL* [[$inst getMaster] getName]] } {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if { $data == "NULL" } {
    continue
  }
  set driver [$data getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] != "cpr_tributary" } {
    continue
  }
  lappend ::partition_lockups [list $inst [$driver getInst]]
  [$inst findITerm CLK] disconnect
}
utl::info FLW 948 "Partition lockup latches taken off the tree: [llength $::partition_lockups]."
