# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the strip and the channels. As in the
# partition, a second set of M5 straps stands halfway between the first by
# default; a second set of M6 straps can stand there too. M7 straps run over the whole
# block and join the partitions' M6 pins. M8 and M9 carry only power, and the M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# PDN_SECOND_SETS names the layers that get the second set. The second M5
# set takes about 8% of the strip's M5 tracks, the second M6 set about 15%
# of its M6 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
if { "M5" in $::env(PDN_SECOND_SETS) } {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
if { "M6" in $::env(PDN_SECOND_SETS) } {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# The drop analysis feeds a macro's current in at the middle of each of its
# supply pins, so on the partitions' centre line and on each memory's own.
# One more M7 pair stands on the partitions' line and on the east memory's,
# which no strap of the set above comes near (the west memory has a power
# strap 0.4 um from its line). The ground strap of each pair is on the line
# itself, because the ground bumps are 25 um away from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [[$inst getMaster] getName] == "cpr_tributary" } {
    set partition_middle $middle
  }
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" && [$inst getOrient] == "R0" } {
    set memory_middle $middle
  }
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" && [$inst getOrient] == "MY" } {
    set west_memory_middle $middle
  }
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.136 -number_of_straps 2 \
  -offset [expr { double($partition_middle - $core_west) / $dbu }] \
  -pitch [expr { double($memory_middle - $partition_middle) / $dbu }]

# The strap near the west memory's line is a ground strap, and its nearest
# power straps stand 5 um away, so the memory's power read 13.8 mV of drop
# against 9 mV around it (run 29). One power strap goes 0.68 um west of the
# line, as far from it as the east memory's.
add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VDD -number_of_straps 1 -pitch 10.8 \
  -offset [expr { double($west_memory_middle - $core_west) / $dbu - 0.68 }]

# The bumps sit on the M9 straps at x = 20.06 + 50k um (VSS) and
# 45.06 + 50k um (VDD), so M9 keeps those centres at a 10 um pitch, and a
# power bump column runs on the partitions' centre line (x = 95.04 um). M8 has
# two ground straps to every power strap, because the partitions' ground
# current must travel 25 um sideways to the nearest ground bump column, while
# the power bumps stand on the partitions' centre line. The 1.0 um gaps are
# the deck's least spacing for straps this wide, and 2.0 um is its widest M9.
#
# The strip's lower part has no power bump. Its power current climbs to the
# bump row at y = 39.66 um, while a ground bump row runs through it at
# y = 14.66 um. So in the strip's upper two M8 periods (y = 28.9 to 42.9 um
# at a 36.72 um strip, 36.4 to 50.4 um at 45.36 um, which hold that power
# row) two places of three carry power, where the rest of the core gives
# power one. In the flow's drop analysis of run 22's placed top this cut the
# power drop at the window memories by 18%, for 2 to 6% more ground drop at
# tributary 0 and window memory 0. pdngen drops a strap that a separate stripe command puts
# 1.0 um from another, so one place stays empty where two sets meet.
set m8_pitch 7.5
set m8_place [expr { $m8_pitch / 3 }]
set m8_offset 2.5
set strip_periods [expr { int(ceil(($::env(SOUTH_STRIP) - $m8_offset) / $m8_pitch)) }]
set upper_offset [expr { $m8_offset + ($strip_periods - 2) * $m8_pitch + $m8_place }]
add_pdn_stripe -grid core -layer M8 -nets {VSS VSS VDD} -width 1.5 -spacing 1.0 \
  -pitch $m8_pitch -offset $m8_offset -number_of_straps [expr { $strip_periods - 2 }]
add_pdn_stripe -grid core -layer M8 -nets {VDD VDD VSS} -width 1.5 -spacing 1.0 \
  -pitch $m8_pitch -offset $upper_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS VSS} -width 1.5 -spacing 1.0 \
  -pitch $m8_pitch -offset [expr { $upper_offset + 2 * $m8_pitch + $m8_place }]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10 -offset 7.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants 45 nm between V6 cuts and pdngen draws them 34 nm
# apart, and the M8 to M9 arrays fail the GDS wire check at their default
# pitch, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cpr_tributary \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# WINDOW MEMORIES
# As for the partition's delay lines, with about 1 um of the pin edge free.
# The west memory's first strap once ran 4 nm past its bar ends, and since
# pdngen names an array by its cuts alone, the 308 nm arrays drawn there
# served every strap of both memories.
source $::env(FLOW_SCRIPTS)/pdn_macro_straps.tcl
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    macro_straps $inst window_memory_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  }
}
