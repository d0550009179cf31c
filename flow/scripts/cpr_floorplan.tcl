source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# FLOORPLAN SDC
# The swap rebuilds every flop, and an exception that names a flop (the
# register reset's multicycle paths to the AXI4-Lite outputs) loses its
# start point. The timer would write it back with an empty -from, which no
# later stage can read, so the stage hands on a copy of the committed SDC
# instead, to be read against the rebuilt flops.
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(CONSTRAINTS_SDC) $output_file
}
