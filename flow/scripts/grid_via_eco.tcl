# GRID VIA ECO
# Gives a routed database of either level the grid vias of pdn_vias.tcl
# without a new floorplan. Only supply vias over the macros change: each M4
# enclosure shrinks to a track inside its bar, and the cuts and M5 shape
# move 12 nm along their strap. No signal routes on M4 there, so signal
# wires and timing stay as they are. Finish must stream the GDS again, the
# partition's before the top's. Run by hand on both levels, for example:
#   make -C $FLOW_HOME -f $FLOW_HOME/Makefile -f $PWD/flow/orfs.mk \
#     DESIGN_CONFIG=$PWD/flow/cpr_tributary/config.mk \
#     WORK_HOME=$PWD/build/cpr_tributary do-eco ECO_LOG=5_6_grid_via_eco \
#     ECO_TCL=$PWD/flow/scripts/grid_via_eco.tcl \
#     VIA_ECO_DATABASE=$PWD/build/cpr_tributary/5_route_vt.odb
# and then make finish-cpr_tributary finish-cpr.
set database $::env(VIA_ECO_DATABASE)
file copy -force $database [file rootname $database]_before_grid_vias.odb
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
        set height [$box getDY]
        if { [[$box getTechLayer] getName] == "M4" && ($height % $m4_width != 0 || $height / $m4_width % 4 != 1) } {
          incr wrong
        }
      }
    }
  }
}
if { $wrong > 0 } {
  utl::error FLW 993 "$wrong grid vias still have an M4 enclosure of a height that the rules forbid."
}

write_db $database
