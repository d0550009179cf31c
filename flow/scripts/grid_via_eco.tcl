# GRID VIA ECO
# Brings a routed database of either level to the grid vias of pdn_vias.tcl
# without a new floorplan. Only supply vias change: every cut and M5 shape
# stays where it was, and an M4 enclosure only shrinks inside the macro's
# supply bar, where no signal routes on M4. So no signal wire is touched and
# timing does not change, but the GDS must be written again (make
# finish-<level>), and the top's after the partition's. Straps keep their
# routed positions, so the arrays at the strap that overhangs a bar end keep
# their narrower width. Run by hand, for example:
#   make -C $FLOW_HOME -f $FLOW_HOME/Makefile -f flow/orfs.mk \
#     DESIGN_CONFIG=flow/cpr_tributary/config.mk WORK_HOME=build/cpr_tributary \
#     do-eco ECO_TCL=flow/scripts/grid_via_eco.tcl ECO_LOG=5_6_grid_via_eco
set database $::env(RESULTS_DIR)/5_route_vt.odb
file copy -force $database $::env(RESULTS_DIR)/5_route_vt_before_grid_vias.odb
read_db $database
source $::env(FLOW_SCRIPTS)/pdn_vias.tcl

# CHECK
set block [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set wrong 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
        continue
      }
      foreach box [[$sbox getBlockVia] getBoxes] {
        if { [[$box getTechLayer] getName] == "M4" && [$box getDY] % (2 * $m4_width) == 0 } {
          incr wrong
        }
      }
    }
  }
}
if { $wrong > 0 } {
  utl::error FLW 993 "$wrong grid vias still have an M4 enclosure of an even number of widths."
}

write_db $database
