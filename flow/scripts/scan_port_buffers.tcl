# SCAN PORT BUFFERS
# The flow buffers the ports before the chains exist, when scan_in drives
# nothing and scan_out is tied low, so the stitched chains meet the scan
# ports directly. Each scan port without a buffer gets one beside its pin.
proc buffer_scan_ports { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { ![string match scan_in* $port] && ![string match scan_out* $port] } {
      continue
    }
    set inner_net [$bterm getNet]
    set iterms [$inner_net getITerms]
    if { [llength $iterms] == 1 && [llength [$inner_net getBTerms]] == 1 &&
         [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
      continue
    }

    # The port's net keeps the port's name, which the netlist writer gives
    # it anyway; the buffer's inner net takes the new name.
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]
    $inner_net rename ${name}_net
    set port_net [odb::dbNet_create $block $port]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    $bterm connect $port_net
    if { [$bterm getIoType] == "INPUT" } {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  return $added
}
