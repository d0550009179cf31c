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

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_route.odb
