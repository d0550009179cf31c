export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr

# DESIGN
# The partition is hardened on its own, and the top reads its abstract from
# the partition's run.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/cpr_pkg.sv \
  $(filter-out %/cpr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr/func.sdc
export SYNTH_BLACKBOXES = cpr_tributary
export PARTITION_BUILD = $(PROJECT_ROOT)/build/cpr_tributary
export PARTITION_ABSTRACT ?= abstract
export PARTITION_VIEWS = $(PARTITION_BUILD)/$(PARTITION_ABSTRACT)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PARTITION_VIEWS)/cpr_tributary.lef
# The delay-line wrapper is elaborated here too, though only the partition
# places it, so its macro's view is read as well. The partition's timing model
# stays out of synthesis, where its cell would clash with the black box that
# the RTL front end makes of cpr_tributary.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The partition's routed layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(PARTITION_BUILD)/6_final.gds

# SYNTHESIS
# As for the partition.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_top.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc -booth -arith_tree
export ADDER_MAP_FILE :=
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The core is one partition wide (181.44 um) plus a column of rows 2.16 um
# wide on the west and east sides, where the buffers of the symbol ports
# stand between each port and its partition pin. Its height is the south
# strip (45.36 um), four partitions of 116.64 um and three channels of
# 6.48 um, 531.36 um in all. The die adds 2.16 um on every side, so every
# partition corner lands on the 2.16 um grid of rows, sites and M1 to M5
# tracks.
export DIE_AREA = 0 0 190.08 535.68
export CORE_AREA = 2.16 2.16 187.92 533.52
export SIDE_COLUMN = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/cpr_floorplan.tcl

# MACROS
# The strip was set by the window memories, 33.6 um tall with a 2.16 um
# keep-out, rounded up to the grid (36.72 um). With the CORDIC at one
# micro-rotation a stage, an early top at that height overflowed 2,169 nets
# at global route and detoured short strip nets, clock nets among them, up
# to 650 um through the die margin and the first channel (-2,591.6 ps).
# Four more grid steps (45.36 um) give the strip's horizontal layers 24%
# more tracks and free M4 above the memories: 1,245 nets overflowed, none of
# them a clock net, and -369.6 ps before the ECO (runs 28a and 28b).
# A channel is two 2.16 um keep-outs and eight rows (2.16 um) between them,
# which is room for the repeaters and lockup latches of one partition's
# south pins. The window gap gives 17 um of rows between the memories' pin
# edges for the window logic.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/cpr_macros.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# Rows run up to the partitions' west and east edges, so that the side
# columns keep their rows. The window memories get their side keep-outs as
# placement blockages instead (cpr_macros.tcl).
export MACRO_ROWS_HALO_X = 0
export SOUTH_STRIP = 45.36
export PARTITION_CHANNEL = 6.48
export WINDOW_GAP = 21.60

# The automatic macro placer runs only to confirm the fixed macros, and
# refuses a partition whose halo reaches beyond the core. The keep-outs above
# are cut by tapcell instead.
export MACRO_PLACE_HALO = 0 0

# POWER GRID
# Of the strip's second strap sets only M5's stays: the second M6 set, over
# the whole strip or only at its ends, sent the CORDIC's nets on detours of
# up to 700 um at global route (runs 20 and 21).
export PDN_TCL = $(FLOW_SCRIPTS)/cpr_pdn.tcl
export PDN_SECOND_SETS ?= M5

# Via arrays as in the partition (pdn_vias.tcl).
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_vias.tcl

# CORNERS
# Synthesis maps at SS alone, with the partition as a black box. Every later
# stage times SS and FF together with the partition's own timing views, so
# that hold is repaired where it is shortest. The window memories have a
# typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/cpr_tributary_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/cpr_tributary_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/cpr_tributary_typical.lib

# Metrics reports time every path from each port, which takes long here
# and gives nothing that the hooks do not print.
export SKIP_REPORT_METRICS = 1

# PLACEMENT
# The synthesized logic is held to the south strip, so the channels take
# only the buffers and lockup latches that come later.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/cpr_pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/cpr_strip_region.tcl

# The placer's congestion estimate counts the partitions, which block M1 to
# M6, and found 87% of the core's tiles overflowed, so its routability
# passes only inflated the strip's cells.
export GPL_ROUTABILITY_DRIVEN = 0

# The strip is 43% used after placement, and the window logic gathers
# around the memories. A low target density leaves the repeaters, the tree
# and the hold buffers room near their drivers.
export PLACE_DENSITY = 0.45

# Timing-driven placement buffers the long links to the upper partitions
# inside the placer, where those buffers have no rows under them, and the
# placer then diverged (GPL-0307). The resizer buffers them after
# placement instead, and legalization moves the buffers into the channels.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# The scan enable tree is built after the resizer's own repair, as in the
# partition. Buffers that the resizer left over a partition are moved to
# the nearest rows before every legalization (cpr_legalize.tcl), and the
# chains are stitched on the legal placement.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/cpr_resize.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/cpr_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/cpr_scan_stitch.tcl

# ROUTING LAYERS
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# LVT buffers, the flops' own Vt. The tree builder puts the partitions on a
# macro tree of their own and the registers on another. Balancing them by
# the insertion delay of the partition views, it clocked the partition pins
# 300 ps after the registers instead of before them (21 delay buffers ahead
# of the macro tree, run 11). The repair hook takes those buffers out,
# holds the register tree back instead, and gives each partition a clock
# driver and delay buffers of its own. The window memories and the
# partitions' lockup latches are kept off the tree (cpr_cts.tcl). The
# memories join the register tree afterwards and each latch its partition's
# clock net.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cpr_cts.tcl

# Timing repair after the tree runs in the hook, after the SDC is read again
# with the port budgets counted from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cpr_cts_repair.tcl
# The tree step's reading of each copy's gap on placement parasitics plus
# this offset is the flat check's reading on the routed top, for the same
# chain of LVT delay buffers (run 39), in ps per corner
# (cpr_cts_repair.tcl).
export CTS_COPY_GAP_OFFSET = slow -48.4 fast -37.3
export CONSTRAINTS_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold is repaired to 15 ps at both corners, the partition's margin, because
# hold timed flat across the hierarchy reads a few picoseconds worse than
# the flow's two-corner session does.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# The stock global router takes no route over a partition on any layer once
# the partition blocks M4 or M5, not with the power grid removed and not
# with M8 and M9 allowed, and sent every link up the side columns and die
# margins (102,156 gcells overflowed after the tree, run 11). CUGR routes
# them straight over on M7 (1,877 left on the same database). Repair at
# global route is left out, because its incremental routing uses the stock
# router. Timing is repaired by the ECO on the routed database.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/cpr_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/cpr_global_route_report.tcl

# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
export ECO_TCL = $(FLOW_SCRIPTS)/cpr_eco.tcl
export ECO_SETUP_MARGIN = 40
export ECO_LOCKUP_LEAD = 120
# Registers clocked early by a leaf buffer of their own, off the net this
# many tree buffers above their leaf net (cpr_eco.tcl)
export ECO_EARLY_REGISTERS = u_reset_control.core_reset_n
export ECO_EARLY_LEVELS = 3
# Copy balance (copy_balance.tcl): the ECO's reading of each copy's gap,
# estimated in full, plus this offset is the flat check's reading on the
# routed top for the same chain (run 39), in ps per corner.
export ECO_COPY_GAP_OFFSET = slow -53.5 fast -36.6
# Channel placement blockages under groups of M7 power straps (um)
export ECO_STRAP_GAP = 0.5
export ECO_STRAP_GROUP = 1.5
# Hold margin of the paths that the partitions launch, in ps: the 10 ps of
# HOLD_SLACK_MARGIN, the 20 ps by which the Vt swap ECO's copy balance
# moved the copies earlier at FF in run 33, and the 8 ps or more by which
# run 34's flat check read tributary 0's freq_q[17] link worse than
# sign-off's views did (-7.1 ps, against no view reading under +0.9 ps),
# with 7 ps to spare (cpr_eco.tcl).
export ECO_PARTITION_HOLD_MARGIN = 45
# Hold margin of the paths that input ports launch, in ps: the flat check
# times them from another reference register than the flow's SDC does and
# read in_valid to u_ramp.accepted 14.6 ps worse in shift at FF than the
# flow had repaired it in the functional mode (run 37), so 15 ps for that
# and 15 ps of the hold margin (cpr_eco.tcl).
export ECO_INPUT_HOLD_MARGIN = 30
# Scan registers whose output slew reads over this at SS with placement
# parasitics step up a drive; run 33's routed wires read up to 2.5 times
# the placement slew on read-data nets (cpr_eco.tcl).
export ECO_REGISTER_SLEW = 80
# Ports and partition pins whose slew reads over this at SS with placement
# parasitics get their port buffer moved to them or a buffer beside them
# (cpr_eco_far_pins.tcl).
export ECO_FAR_PIN_SLEW = 160
# Margins of the ECO's slew and capacitance repair, in percent of the limits
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
# Clock slew at every register's clock pin that the leaf sizing aims for,
# in ps at SS (60 ps at TT reads about 87 ps at SS).
export ECO_CLOCK_SLEW = 75

# ROUTED ECO
# The last misses are repaired on the routed database after the Vt swap
# ECO, timed on its extracted wires, and only the changed nets are routed
# again (routed_eco.tcl). Setup and hold are repaired to margins in ps,
# and the router gets at most this many rule-repair passes. The Makefile
# leaves the stage out of the chain unless TOP_ROUTED_ECO is set.
export ROUTED_ECO_SETUP_MARGIN = 20
export ROUTED_ECO_HOLD_MARGIN = 10
export ROUTED_ECO_DR_PASSES = 20

# VT SWAP ECO
# Paths under the setup margin go to SLVT on the routed database. Hold
# misses within the window take a slower Vt where the cell has the spare
# setup slack (all in ps). The SLVT share stays under the 32% limit: SLVT
# cells with 50 ps to spare go back to LVT down to 29% before the swaps.
export VT_ECO_SETUP_MARGIN = 10
export VT_ECO_SKIP_REGISTERS = 1
export VT_ECO_HOLD_WINDOW = 20
export VT_ECO_SETUP_SPARE = 50
export VT_ECO_SLVT_MAX = 31.5
export VT_ECO_SLVT_RECOVER = 29.0
export VT_ECO_RECOVER_SLACK = 50
# Clock leaves whose registers' clock pins read over this at SS on the
# extracted wires step to a faster Vt (run 34: 85.0 ps at SS read 63.8 ps
# at TT, against 60 ps).
export VT_ECO_CLOCK_SLEW = 72
# Copy balance on the extracted wires, by Vt alone (copy_balance.tcl): the
# flops' mean in the flat check stood this far behind the clk pin plus the
# view's midpoint on run 39, in ps per corner.
export VT_ECO_COPY_BALANCE = 1
export VT_ECO_COPY_GAP_OFFSET = slow 7.1 fast 3.2

# FILL
# Filler only, of each Vt, since the filler placer wants one for every Vt
# that stands in a row (DPL-0050). The platform appends its decap cells to
# this list, so the list is held with override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export PRE_FILL_TCL = $(FLOW_SCRIPTS)/cpr_fill_blockages.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis on the M8 and M9 straps (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/cpr_layer_rc.tcl

# HAND-OFF VIEWS
# Timing views are written from the shift SDC with test mode and scan_en
# left free, so that they hold the scan arcs and those of every mode
# (cpr_views.tcl).
export VIEW_SDC = $(PROJECT_ROOT)/constraints/cpr/shift.sdc
