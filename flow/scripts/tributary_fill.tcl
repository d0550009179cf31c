# FILLER
# The routed database, or the ECO's when there is one, is filled and handed
# to the flow's finishing steps under the flow's own name.
read_db $::env(FILL_SOURCE)
if { [info exists ::env(PRE_FILL_TCL)] } {
  source $::env(PRE_FILL_TCL)
}

# NET NAMES
# insert_buffer can give a buffer and its output net the same name (the
# top's lockup latch clock buffers, run 17), which no Verilog reader accepts,
# so such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    utl::warn FLW 985 "Net $name renamed to ${name}_net, since an instance has its name."
  }
}

# A port's net must carry the port's name. The scan port buffers of
# commit c0eeadc moved each scan port onto a new net and left the port's
# name on the buffer's inner net, and the netlist then read as the port
# driven by its own buffer, with the chain's first buffer undriven (run 19's
# partition, sign-off checks undriven and drivers). The two names are
# swapped.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set port_net [$bterm getNet]
  if { $port_net == "NULL" || [$port_net getName] == $port } {
    continue
  }
  set old_name [$port_net getName]
  set other [$block findNet $port]
  if { $other != "NULL" } {
    $other rename ${old_name}_swap
  }
  $port_net rename $port
  if { $other != "NULL" } {
    $other rename $old_name
  }
  utl::warn FLW 986 "Port $port's net $old_name renamed to $port."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_route.odb
