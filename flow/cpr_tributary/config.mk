export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = cpr_tributary
export DESIGN_NICKNAME = cpr_tributary

# DESIGN
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/cpr_pkg.sv \
  $(filter-out %/cpr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr_tributary/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map and a single RVT library are too slow for 941 ps on
# ASAP7, so adders go through ABC with all three Vt flavours. LVT comes first,
# which makes the flops and clock buffers LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=

# Multipliers are Booth-recoded and multi-operand sums become carry-save
# trees before ABC, which then maps in a single round (abc_single_round.tcl).
export SYNTH_ARGS = -noabc -booth -arith_tree
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_partition.tcl

# Pipeline arrays are collected as memories before they map to flops. The
# largest, a 16 by 288 bit FIR history, is over the stock 4,096 bit guard.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# Outline for 56% after routing. Run 19's final database holds 11,627.5 um2
# of cells and macros (scripts/check_physical.py), 60.5% of the 19,228 um2
# core of 169.56 by 113.40 um that was sized on the placed area; hold
# buffers and repair add about 690 um2 after placement. A core of 180.36 um
# (3,340 sites) by 115.56 um (428 rows), 20,842 um2, gives 55.8% at that
# area, and 1.56 to 1. The die adds 0.54 um on every side, so it is a whole
# number of 2.16 um steps (84 by 54), the grid shared by rows, sites and M1
# to M5 tracks on which the top places it.
export DIE_AREA = 0 0 181.44 116.64
export CORE_AREA = 0.54 0.54 180.90 116.10
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS
# Halo of 2.16 um (eight rows, 40 sites) around each delay line, so that its
# M4 pin escapes and their first turns onto M5 lie clear of cell pins.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tributary_macros.tcl
export MACRO_HALO = 2.16
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# POWER GRID
# pdngen fills the whole overlap of strap and pin with M4, so a hook after it
# cuts down the via arrays on the delay lines' bars and gives the grid's vias
# the design's name (pdn_vias.tcl).
export PDN_TCL = $(FLOW_SCRIPTS)/tributary_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_vias.tcl

# PLACEMENT
# The top is built on run 9's abstract, so every signal pin stays where run
# 9 placed it. A new netlist gives the pin placer other cell positions and
# so other pins (178 of 301 moved in a trial). The list is written from run
# 9's final database by tributary_pin_list.tcl; tributary_pins.tcl places
# it, and carries the pins of that die's east edge to this die's east edge.
export PIN_LIST = $(PROJECT_ROOT)/flow/cpr_tributary/pin_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tributary_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# The scan enable tree is built after the resizer's own repair. The chains
# are stitched on the legal placement, and the scan ports get their buffers
# after that.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tributary_detail_place.tcl

# ROUTING LAYERS
# M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CORNERS
# Synthesis maps at SS alone. Every later stage times SS and FF together, the
# sign-off corners, so that hold is repaired where it is shortest. The
# delay-line view is typical only and serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# LVT buffers, the flops' own Vt, so the tree adds no SLVT cells. The tree
# builder takes no skew target, so skew and latency are read from the report
# at the end of the stage.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tributary_cts.tcl

# Timing repair after the tree runs in the hook, after the SDC is read again
# with the port budgets counted from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tributary_cts_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold inside a block timed flat with the top reads a few picoseconds worse
# than in the block alone, and sign-off's one-corner FF session read up to
# 4.4 ps of hold below zero where this flow's two-corner session had repaired
# to 10 ps (run 9), so the margin is 15 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# The repair after global routing works to 15% under the 200 ps slew limit,
# since the extracted wires read up to 8.6% over it where that estimate had
# met it (runs 19 and 24: 217.1 ps on one net of seven loads).
export SLEW_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tributary_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ROUTED ECO
# The last misses are repaired on the routed database after the Vt swap
# ECO, timed on its extracted wires, and only the changed nets are routed
# again (routed_eco.tcl). Setup and hold are repaired to margins in ps,
# and the router gets at most this many rule-repair passes. The partition
# repairs only what sign-off misses: every cell changed here sends its
# nets back to the detailed router. The Makefile leaves the stage out of
# the partition's chain unless TRIBUTARY_ROUTED_ECO is set.
export ROUTED_ECO_SETUP_MARGIN = 0
export ROUTED_ECO_HOLD_MARGIN = 0
export ROUTED_ECO_DR_PASSES = 20

# VT SWAP ECO
# Paths under the setup margin go to SLVT on the routed database. Hold
# misses within the window take a slower Vt where the cell has the spare
# setup slack (all in ps). The SLVT share stays under the 32% limit: SLVT
# cells with 50 ps to spare go back to LVT down to 29% before the swaps.
export VT_ECO_SETUP_MARGIN = 10
export VT_ECO_HOLD_WINDOW = 20
export VT_ECO_SETUP_SPARE = 50
export VT_ECO_SLVT_MAX = 31.5
export VT_ECO_SLVT_RECOVER = 29.0
export VT_ECO_RECOVER_SLACK = 50

# FILL
# Filler only. Static drop gains nothing from decap, and decap placed after
# routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# HAND-OFF VIEWS
# Timing views are written from a test-mode SDC (Timing constraints, section
# Drivers, loads and slew).
export VIEW_SDC = $(PROJECT_ROOT)/constraints/cpr_tributary/shift.sdc
